// Key-value cache scratchpad

module kvs
  import kvs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Read request
  input  logic         rreq_valid,
  input  logic [3:0]   rreq_seq,
  input  logic [5:0]   rreq_token,
  input  logic [5:0]   rreq_count,
  output logic         rreq_credit,

  // Append and fill
  input  logic         wr_valid,
  input  logic         wr_op,
  input  logic [3:0]   wr_seq,
  input  logic [2:0]   wr_page,
  input  logic         wr_last,
  input  logic [255:0] wr_data,
  output logic         wr_ready,

  // Read data
  output logic         rdat_valid,
  output logic         rdat_last,
  output logic         rdat_error,
  output logic [511:0] rdat_data,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Resets
  logic                                   core_rst_n;
  logic                                   apb_rst_n;
  logic [BANK_COUNT-1:0]                  bank_rst_n;

  // Ingress and page table
  logic                                   ingress_ready;
  logic [SEQ_COUNT-1:0]                   current_mapped;
  logic [SEQ_COUNT-1:0][PAGE_WIDTH-1:0]   current_physical_page;
  logic                                   table_write;
  logic [SEQ_WIDTH-1:0]                   table_write_seq;
  logic [LOGICAL_PAGE_WIDTH-1:0]          table_write_page;
  logic [PAGE_WIDTH-1:0]                  table_write_physical_page;
  logic [PAGE_WIDTH-1:0]                  next_free_page;
  logic                                   free_available;
  logic [PAGE_WIDTH:0]                    free_count;
  logic [SEQ_COUNT-1:0][SEQ_PAGES-1:0]    mapped;

  // Lengths
  logic                                   accept_valid;
  logic [SEQ_WIDTH-1:0]                   accept_seq;
  logic                                   accept_fill;
  logic                                   commit_valid;
  logic [SEQ_WIDTH-1:0]                   commit_seq;
  logic                                   commit_fill;
  logic [SEQ_COUNT-1:0][LENGTH_WIDTH-1:0] accepted_length;
  logic [SEQ_COUNT-1:0][LENGTH_WIDTH-1:0] committed_length;
  logic [SEQ_COUNT-1:0][1:0]              last_pending;
  logic                                   last_decided;
  logic [SEQ_WIDTH-1:0]                   last_decided_seq;

  // Write issue
  logic                                   w1_valid;
  logic [BANK_WIDTH-1:0]                  w1_bank;
  logic [ROW_WIDTH-1:0]                   w1_row;
  logic                                   w1_half;
  logic [BEAT_WIDTH-1:0]                  w1_data;
  logic [SEQ_WIDTH-1:0]                   w1_seq;
  logic                                   w1_last;
  logic                                   w1_fill;
  logic                                   w1_issue;
  logic [SEQ_COUNT-1:0]                   issue_busy;
  logic [SEQ_COUNT-1:0]                   write_busy;
  logic [BANK_COUNT-1:0]                  write_wait;
  logic [WRITE_ERROR_WIDTH-1:0]           write_error;
  logic [ERROR_WIDTH-1:0]                 error_event;

  // Partition commands and returns
  logic [BANK_COUNT-1:0]                  rc_valid;
  logic [BANK_COUNT-1:0][ROW_WIDTH-1:0]   rc_row;
  logic [BANK_COUNT-1:0]                  wc_valid;
  logic [ROW_WIDTH-1:0]                   wc_row;
  logic                                   wc_half;
  logic [BEAT_WIDTH-1:0]                  wc_data;
  logic [BANK_COUNT-1:0][RETURN_WIDTH-1:0] wc_credit;
  logic [BANK_COUNT-1:0]                  rd_valid;
  logic [BANK_COUNT-1:0][ROW_DATA_WIDTH-1:0] rd_data;

  // Read sequencer
  logic [SEQ_WIDTH-1:0]                   read_seq;
  logic [LOGICAL_PAGE_WIDTH-1:0]          read_page;
  logic                                   read_mapped;
  logic [PAGE_WIDTH-1:0]                  read_physical_page;
  logic                                   beat_valid;
  logic                                   beat_error;
  logic                                   beat_last;
  logic [SEQ_COUNT-1:0]                   read_busy;
  logic                                   read_overrun;

  // Registers and release
  logic                                   access_start;
  logic [COMMAND_WIDTH-1:0]               access_command;
  logic [SEQ_WIDTH-1:0]                   access_sequence;
  logic [ERROR_WIDTH-1:0]                 access_data;
  logic                                   access_done;
  logic [31:0]                            access_rdata;
  logic                                   access_error;
  logic [ERROR_WIDTH-1:0]                 error_flags;
  logic                                   release_valid;
  logic [SEQ_WIDTH-1:0]                   release_seq;

  // Partition scan chains
  logic [BANK_COUNT-1:0][3:0]             bank_scan_in;
  logic [BANK_COUNT-1:0][3:0]             bank_scan_out;

  // Synchronize resets
  kvs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  kvs_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .test_mode (test_mode),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // Register the partition resets
  always_ff @(posedge clk) begin
    bank_rst_n <= {BANK_COUNT{core_rst_n}};
  end

  // Append and fill ingress
  kvs_wr_ingress u_wr_ingress (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .wr_valid                  (wr_valid),
    .wr_op                     (wr_op),
    .wr_seq                    (wr_seq),
    .wr_page                   (wr_page),
    .wr_last                   (wr_last),
    .wr_data                   (wr_data),
    .wr_ready                  (ingress_ready),
    .accepted_length           (accepted_length),
    .current_mapped            (current_mapped),
    .current_physical_page     (current_physical_page),
    .next_free_page            (next_free_page),
    .free_available            (free_available),
    .release_valid             (release_valid),
    .table_write               (table_write),
    .table_write_seq           (table_write_seq),
    .table_write_page          (table_write_page),
    .table_write_physical_page (table_write_physical_page),
    .accept_valid              (accept_valid),
    .accept_seq                (accept_seq),
    .accept_fill               (accept_fill),
    .w1_valid                  (w1_valid),
    .w1_bank                   (w1_bank),
    .w1_row                    (w1_row),
    .w1_half                   (w1_half),
    .w1_data                   (w1_data),
    .w1_seq                    (w1_seq),
    .w1_last                   (w1_last),
    .w1_fill                   (w1_fill),
    .w1_issue                  (w1_issue),
    .issue_busy                (issue_busy),
    .write_busy                (write_busy),
    .last_pending              (last_pending),
    .last_decided              (last_decided),
    .last_decided_seq          (last_decided_seq),
    .error_event               (write_error)
  );

  // Gate ready with the core reset so that no beat is taken at a reset edge
  assign wr_ready = ingress_ready && core_rst_n;

  // Page table
  kvs_page_table u_page_table (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .read_seq                  (read_seq),
    .read_page                 (read_page),
    .read_mapped               (read_mapped),
    .read_physical_page        (read_physical_page),
    .accepted_length           (accepted_length),
    .accept_valid              (accept_valid),
    .accept_seq                (accept_seq),
    .accept_fill               (accept_fill),
    .current_mapped            (current_mapped),
    .current_physical_page     (current_physical_page),
    .table_write               (table_write),
    .table_write_seq           (table_write_seq),
    .table_write_page          (table_write_page),
    .table_write_physical_page (table_write_physical_page),
    .release_valid             (release_valid),
    .release_seq               (release_seq),
    .mapped                    (mapped)
  );

  // Free page list
  kvs_free_list u_free_list (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .allocate       (table_write),
    .allocate_seq   (table_write_seq),
    .allocate_page  (table_write_physical_page),
    .next_free_page (next_free_page),
    .free_available (free_available),
    .release_valid  (release_valid),
    .release_seq    (release_seq),
    .free_count     (free_count)
  );

  // Sequence lengths
  kvs_seq_state u_seq_state (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .accept_valid     (accept_valid),
    .accept_seq       (accept_seq),
    .accept_fill      (accept_fill),
    .commit_valid     (commit_valid),
    .commit_seq       (commit_seq),
    .commit_fill      (commit_fill),
    .release_valid    (release_valid),
    .release_seq      (release_seq),
    .accepted_length  (accepted_length),
    .committed_length (committed_length)
  );

  // Write issue to the partitions
  kvs_wr_issue #(
    .WBUF_DEPTH (WBUF_DEPTH)
  ) u_wr_issue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .w1_valid     (w1_valid),
    .w1_bank      (w1_bank),
    .w1_row       (w1_row),
    .w1_half      (w1_half),
    .w1_data      (w1_data),
    .w1_seq       (w1_seq),
    .w1_last      (w1_last),
    .w1_fill      (w1_fill),
    .w1_issue     (w1_issue),
    .commit_valid (commit_valid),
    .commit_seq   (commit_seq),
    .commit_fill  (commit_fill),
    .issue_busy   (issue_busy),
    .write_wait   (write_wait),
    .wc_valid     (wc_valid),
    .wc_row       (wc_row),
    .wc_half      (wc_half),
    .wc_data      (wc_data),
    .wc_credit    (wc_credit),
    .read_command (rc_valid)
  );

  // Read sequencer
  kvs_read_seq u_read_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rreq_valid         (rreq_valid),
    .rreq_seq           (rreq_seq),
    .rreq_token         (rreq_token),
    .rreq_count         (rreq_count),
    .rreq_credit        (rreq_credit),
    .accepted_length    (accepted_length),
    .committed_length   (committed_length),
    .last_pending       (last_pending),
    .last_decided       (last_decided),
    .last_decided_seq   (last_decided_seq),
    .read_seq           (read_seq),
    .read_page          (read_page),
    .read_mapped        (read_mapped),
    .read_physical_page (read_physical_page),
    .write_wait         (write_wait),
    .rc_valid           (rc_valid),
    .rc_row             (rc_row),
    .beat_valid         (beat_valid),
    .beat_error         (beat_error),
    .beat_last          (beat_last),
    .read_busy          (read_busy),
    .overrun            (read_overrun)
  );

  // Partitions
  kvs_bank u_bank0 (
    .clk       (clk),
    .rst_n     (bank_rst_n[0]),
    .rc_valid  (rc_valid[0]),
    .rc_row    (rc_row[0]),
    .wc_valid  (wc_valid[0]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[0]),
    .rd_valid  (rd_valid[0]),
    .rd_data   (rd_data[0]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[0]),
    .scan_out  (bank_scan_out[0])
  );

  kvs_bank u_bank1 (
    .clk       (clk),
    .rst_n     (bank_rst_n[1]),
    .rc_valid  (rc_valid[1]),
    .rc_row    (rc_row[1]),
    .wc_valid  (wc_valid[1]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[1]),
    .rd_valid  (rd_valid[1]),
    .rd_data   (rd_data[1]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[1]),
    .scan_out  (bank_scan_out[1])
  );

  kvs_bank u_bank2 (
    .clk       (clk),
    .rst_n     (bank_rst_n[2]),
    .rc_valid  (rc_valid[2]),
    .rc_row    (rc_row[2]),
    .wc_valid  (wc_valid[2]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[2]),
    .rd_valid  (rd_valid[2]),
    .rd_data   (rd_data[2]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[2]),
    .scan_out  (bank_scan_out[2])
  );

  kvs_bank u_bank3 (
    .clk       (clk),
    .rst_n     (bank_rst_n[3]),
    .rc_valid  (rc_valid[3]),
    .rc_row    (rc_row[3]),
    .wc_valid  (wc_valid[3]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[3]),
    .rd_valid  (rd_valid[3]),
    .rd_data   (rd_data[3]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[3]),
    .scan_out  (bank_scan_out[3])
  );

  kvs_bank u_bank4 (
    .clk       (clk),
    .rst_n     (bank_rst_n[4]),
    .rc_valid  (rc_valid[4]),
    .rc_row    (rc_row[4]),
    .wc_valid  (wc_valid[4]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[4]),
    .rd_valid  (rd_valid[4]),
    .rd_data   (rd_data[4]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[4]),
    .scan_out  (bank_scan_out[4])
  );

  kvs_bank u_bank5 (
    .clk       (clk),
    .rst_n     (bank_rst_n[5]),
    .rc_valid  (rc_valid[5]),
    .rc_row    (rc_row[5]),
    .wc_valid  (wc_valid[5]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[5]),
    .rd_valid  (rd_valid[5]),
    .rd_data   (rd_data[5]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[5]),
    .scan_out  (bank_scan_out[5])
  );

  kvs_bank u_bank6 (
    .clk       (clk),
    .rst_n     (bank_rst_n[6]),
    .rc_valid  (rc_valid[6]),
    .rc_row    (rc_row[6]),
    .wc_valid  (wc_valid[6]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[6]),
    .rd_valid  (rd_valid[6]),
    .rd_data   (rd_data[6]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[6]),
    .scan_out  (bank_scan_out[6])
  );

  kvs_bank u_bank7 (
    .clk       (clk),
    .rst_n     (bank_rst_n[7]),
    .rc_valid  (rc_valid[7]),
    .rc_row    (rc_row[7]),
    .wc_valid  (wc_valid[7]),
    .wc_row    (wc_row),
    .wc_half   (wc_half),
    .wc_data   (wc_data),
    .wc_credit (wc_credit[7]),
    .rd_valid  (rd_valid[7]),
    .rd_data   (rd_data[7]),
    .scan_en   (scan_en),
    .scan_in   (bank_scan_in[7]),
    .scan_out  (bank_scan_out[7])
  );

  // Read return to the east edge
  kvs_return_mux u_return_mux (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .beat_valid (beat_valid),
    .beat_error (beat_error),
    .beat_last  (beat_last),
    .rdat_valid (rdat_valid),
    .rdat_last  (rdat_last),
    .rdat_error (rdat_error),
    .rdat_data  (rdat_data)
  );

  // APB registers
  kvs_apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .irq             (irq),
    .core_error      (error_flags),
    .access_start    (access_start),
    .access_command  (access_command),
    .access_sequence (access_sequence),
    .access_data     (access_data),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // Collect error events
  assign error_event[WRITE_ERROR_WIDTH-1:0] = write_error;
  assign error_event[ERROR_READ_OVERRUN]    = read_overrun;
  assign error_event[ERROR_BEAT]            = rdat_error;
  assign error_event[ERROR_RELEASE_DONE]    = release_valid;

  // Core register access and release
  kvs_apb_bridge u_apb_bridge (
    .pclk             (pclk),
    .prst_n           (apb_rst_n),
    .access_start     (access_start),
    .access_command   (access_command),
    .access_sequence  (access_sequence),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .error_event      (error_event),
    .error_flags      (error_flags),
    .free_count       (free_count),
    .accepted_length  (accepted_length),
    .committed_length (committed_length),
    .read_busy        (read_busy),
    .write_busy       (write_busy),
    .release_valid    (release_valid),
    .release_sequence (release_seq)
  );

  // Wire partition chains as the stitch will use them
  // Top chain 2b+h enters partition b at its chain 2h and leaves it from chain 2h+1.
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int half = 0; half < 2; half++) begin
        bank_scan_in[bank][2*half]   = scan_in[2*bank+half];
        bank_scan_in[bank][2*half+1] = bank_scan_out[bank][2*half];
      end
    end
  end

  assign scan_out = '0;

  // Check that free pages and mapped entries add up to all pages
  pages_conserved: assert property (@(posedge clk) disable iff (!core_rst_n) 32'(free_count) + $countones(mapped) == 64);

endmodule
