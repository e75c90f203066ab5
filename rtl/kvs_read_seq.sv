// Read sequencer

module kvs_read_seq
  import kvs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Read request port
  input  logic                                   rreq_valid,
  input  logic [SEQ_WIDTH-1:0]                   rreq_seq,
  input  logic [TOKEN_WIDTH-1:0]                 rreq_token,
  input  logic [TOKEN_WIDTH-1:0]                 rreq_count,
  output logic                                   rreq_credit,

  // Sequence lengths and ingress state
  input  logic [SEQ_COUNT-1:0][LENGTH_WIDTH-1:0] accepted_length,
  input  logic [SEQ_COUNT-1:0][LENGTH_WIDTH-1:0] committed_length,
  input  logic [SEQ_COUNT-1:0][1:0]              last_pending,
  input  logic                                   last_decided,
  input  logic [SEQ_WIDTH-1:0]                   last_decided_seq,

  // Page table read port
  output logic [SEQ_WIDTH-1:0]                   read_seq,
  output logic [LOGICAL_PAGE_WIDTH-1:0]          read_page,
  input  logic                                   read_mapped,
  input  logic [PAGE_WIDTH-1:0]                  read_physical_page,

  // Banks whose write beat waits for a credit
  input  logic [BANK_COUNT-1:0]                  write_wait,

  // Row commands to the partitions
  output logic [BANK_COUNT-1:0]                  rc_valid,
  output logic [BANK_COUNT-1:0][ROW_WIDTH-1:0]   rc_row,

  // Beat slots to the return mux
  output logic                                   beat_valid,
  output logic                                   beat_error,
  output logic                                   beat_last,

  // Release and error status
  output logic [SEQ_COUNT-1:0]                   read_busy,
  output logic                                   overrun
);

  localparam int QUEUE_DEPTH = 4;
  localparam int STARTUP_WIDTH = 5;
  localparam int FIRST_CREDIT_CYCLE = 14;
  localparam int LAST_CREDIT_CYCLE = FIRST_CREDIT_CYCLE + QUEUE_DEPTH - 1;

  // Request queue, a ring with the active request at its head
  logic [QUEUE_DEPTH-1:0]                        entry_valid;
  logic [QUEUE_DEPTH-1:0][SEQ_WIDTH-1:0]         entry_seq;
  logic [QUEUE_DEPTH-1:0][LENGTH_WIDTH-1:0]      entry_token;
  logic [QUEUE_DEPTH-1:0][TOKEN_WIDTH-1:0]       entry_count;
  logic [QUEUE_DEPTH-1:0]                        entry_fresh;
  logic [QUEUE_DEPTH-1:0]                        entry_ready;
  logic [QUEUE_DEPTH-1:0][1:0]                   entry_pending;
  logic [QUEUE_DEPTH-1:0][LENGTH_WIDTH-1:0]      entry_limit;
  logic [QUEUE_DEPTH-1:0][LENGTH_WIDTH-1:0]      entry_committed;
  logic [QUEUE_DEPTH-1:0]                        head;
  logic [QUEUE_DEPTH-1:0]                        tail;
  logic [1:0]                                    token_row;

  // Ordering snapshot of each entry
  logic [QUEUE_DEPTH-1:0][1:0]                   pending_now;
  logic [QUEUE_DEPTH-1:0]                        capture;
  logic [QUEUE_DEPTH-1:0]                        decided;
  logic [QUEUE_DEPTH-1:0][LENGTH_WIDTH-1:0]      limit_now;

  // Row checks of each entry, selected by the head
  logic [QUEUE_DEPTH-1:0]                        entry_known;
  logic [QUEUE_DEPTH-1:0]                        entry_error;
  logic [QUEUE_DEPTH-1:0]                        entry_wait;

  // Lookup stage
  logic [SEQ_WIDTH-1:0]                          head_seq;
  logic [TOKEN_WIDTH-1:0]                        head_token;
  logic [TOKEN_WIDTH-1:0]                        head_count;
  logic                                          lookup_known;
  logic                                          lookup_error;
  logic                                          lookup_wait;
  logic                                          lookup_last;
  logic                                          issue;
  logic                                          pop;
  logic                                          push;
  logic                                          full;

  // Row stage (E1)
  logic                                          row_valid;
  logic                                          row_error;
  logic                                          row_last;
  logic [BANK_WIDTH-1:0]                         row_bank;
  logic [ROW_WIDTH-1:0]                          row_address;
  logic                                          row_hold;
  logic                                          row_move;

  // Credits and release mask
  logic [STARTUP_WIDTH-1:0]                      startup_count;
  logic                                          startup_credit;
  logic                                          credit_owed;
  logic [SEQ_COUNT-1:0]                          busy_before;

  // Take the ordering snapshot
  // A new entry reads the ingress in the cycle after its request edge, so a last beat accepted at that same edge
  // counts. The decision pulse seen in that cycle is already in the accepted length, and the push has cleared the
  // pending count, so the pulse is not taken twice.
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      pending_now[e] = entry_fresh[e] ? last_pending[entry_seq[e]] : entry_pending[e];
      capture[e]     = entry_valid[e] && !entry_ready[e] && pending_now[e] == 2'd0;
      decided[e]     = last_decided && last_decided_seq == entry_seq[e] && entry_pending[e] != 2'd0;
      limit_now[e]   = entry_ready[e] ? entry_limit[e] : accepted_length[entry_seq[e]];
    end
  end

  // Check the next row of every entry
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_known[e] = entry_ready[e] || capture[e];
      entry_error[e] = entry_token[e] >= limit_now[e];
      entry_wait[e]  = entry_token[e] >= entry_committed[e];
    end
  end

  // Select the head
  always_comb begin
    head_seq     = '0;
    head_token   = '0;
    head_count   = '0;
    lookup_known = 1'b0;
    lookup_error = 1'b0;
    lookup_wait  = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (head[e]) begin
        head_seq     = entry_seq[e];
        head_token   = entry_token[e][TOKEN_WIDTH-1:0];
        head_count   = entry_count[e];
        lookup_known = entry_valid[e] && entry_known[e];
        lookup_error = entry_error[e];
        lookup_wait  = !entry_error[e] && entry_wait[e];
      end
    end
  end

  // Decide the row of this cycle
  assign read_seq    = head_seq;
  assign read_page   = head_token[LOGICAL_PAGE_WIDTH+2:3];
  assign lookup_last = token_row == 2'd3 && head_count == '0;
  assign issue       = lookup_known && !lookup_wait && !row_hold;
  assign pop         = issue && lookup_last;

  // Accept a request unless four are queued
  assign full = entry_valid == '1;
  assign push = rreq_valid && !full;

  // Write a new request at the tail
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_seq[e]   <= '0;
        entry_token[e] <= '0;
        entry_count[e] <= '0;
        entry_fresh[e] <= 1'b0;
      end else if (push && tail[e]) begin
        entry_valid[e] <= 1'b1;
        entry_seq[e]   <= rreq_seq;
        entry_token[e] <= LENGTH_WIDTH'(rreq_token);
        entry_count[e] <= rreq_count;
        entry_fresh[e] <= 1'b1;
      end else begin
        entry_fresh[e] <= 1'b0;
        if (pop && head[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (issue && head[e] && token_row == 2'd3) begin
          entry_token[e] <= entry_token[e] + 1'b1;
          entry_count[e] <= entry_count[e] - 1'b1;
        end
      end
    end
  end

  // Resolve the snapshot in place
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (!rst_n) begin
        entry_ready[e]   <= 1'b0;
        entry_pending[e] <= '0;
        entry_limit[e]   <= '0;
      end else if (push && tail[e]) begin
        entry_ready[e]   <= 1'b0;
        entry_pending[e] <= '0;
      end else begin
        entry_pending[e] <= pending_now[e] - 2'(decided[e]);
        if (capture[e]) begin
          entry_ready[e] <= 1'b1;
          entry_limit[e] <= limit_now[e];
        end
      end
    end
  end

  // Copy the committed length of each entry's sequence
  // The copy is a cycle old, which can only delay a row, because a queued sequence's committed length never falls.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (!rst_n) begin
        entry_committed[e] <= '0;
      end else if (push && tail[e]) begin
        entry_committed[e] <= committed_length[rreq_seq];
      end else begin
        entry_committed[e] <= committed_length[entry_seq[e]];
      end
    end
  end

  // Move the ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
    end else begin
      if (pop) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
      end
    end
  end

  // Step through the four rows of a token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_row <= '0;
    end else if (issue) begin
      token_row <= token_row + 1'b1;
    end
  end

  // Hold the row at E1 while the write beat of its bank waits for a credit
  // The command register then carries no row to that bank in the next cycle, so the bank gets an idle SRAM cycle.
  assign row_hold = row_valid && !row_error && write_wait[row_bank];
  assign row_move = row_valid && !row_hold;

  // Register the row (E1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      row_error   <= 1'b0;
      row_last    <= 1'b0;
      row_bank    <= '0;
      row_address <= '0;
    end else if (!row_hold) begin
      row_valid   <= issue;
      row_error   <= lookup_error;
      row_last    <= lookup_last;
      row_bank    <= read_physical_page[BANK_WIDTH-1:0];
      row_address <= {read_physical_page[PAGE_WIDTH-1:BANK_WIDTH], head_token[2:0], token_row};
    end
  end

  // Register the command of one bank (E2)
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      if (!rst_n) begin
        rc_valid[b] <= 1'b0;
        rc_row[b]   <= '0;
      end else begin
        rc_valid[b] <= row_move && !row_error && row_bank == BANK_WIDTH'(b);
        if (row_move && !row_error && row_bank == BANK_WIDTH'(b)) begin
          rc_row[b] <= row_address;
        end
      end
    end
  end

  // Register the beat slot (E2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_error <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= row_move;
      beat_error <= row_move && row_error;
      beat_last  <= row_move && row_last;
    end
  end

  // Count cycles after reset for the initial credits
  // The first of the four is high in the 16th cycle after the synchronized reset rises, when the requester, which
  // shares rst_n, is out of reset as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (startup_count != STARTUP_WIDTH'(LAST_CREDIT_CYCLE + 1)) begin
      startup_count <= startup_count + 1'b1;
    end
  end

  // Return a credit per finished request and four after reset
  // A request's credit that falls due in a cycle of the initial credits waits in credit_owed for the next cycle
  // without one, so that every credit gives a pulse of its own. A request has at least four rows, so at most one
  // falls due in the four cycles, and one flop holds it.
  assign startup_credit = startup_count >= STARTUP_WIDTH'(FIRST_CREDIT_CYCLE)
                          && startup_count <= STARTUP_WIDTH'(LAST_CREDIT_CYCLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_credit <= 1'b0;
      credit_owed <= 1'b0;
    end else begin
      rreq_credit <= pop || startup_credit || credit_owed;
      credit_owed <= (pop && startup_credit) || (credit_owed && (pop || startup_credit));
    end
  end

  // Flag a request that meets a full queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= rreq_valid && full;
    end
  end

  // Mark sequences named by queued requests
  // The mask is registered from the entries before the edge and the request taken at it, so it may keep a popped
  // sequence one cycle longer but never misses a new one, and the release condition starts from flops.
  always_comb begin
    busy_before = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (entry_valid[e]) begin
        busy_before[entry_seq[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= '0;
    end else begin
      for (int s = 0; s < SEQ_COUNT; s++) begin
        read_busy[s] <= busy_before[s] || (push && rreq_seq == SEQ_WIDTH'(s));
      end
    end
  end

  // Never more than one credit waits
  single_owed_credit: assert property (@(posedge clk) disable iff (!rst_n) !(credit_owed && pop && startup_credit));

  // Rows below the limit lie in mapped pages, so the lookup does not wait for the mapped bit
  issued_row_mapped: assert property (@(posedge clk) disable iff (!rst_n) (issue && !lookup_error) |-> read_mapped);

endmodule
