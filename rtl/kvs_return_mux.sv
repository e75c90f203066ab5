// Read return mux

module kvs_return_mux (
  input  logic               clk,
  input  logic               rst_n,

  // Partition read data
  input  logic [7:0]         rd_valid,
  input  logic [7:0][511:0]  rd_data,

  // Beat slots from the sequencer
  input  logic               beat_valid,
  input  logic               beat_error,
  input  logic               beat_last,

  // Read data port
  output logic               rdat_valid,
  output logic               rdat_last,
  output logic               rdat_error,
  output logic [511:0]       rdat_data
);

  logic [3:0][511:0] column_data;
  (* keep *) logic [3:0][511:0] eastward_data;
  logic [2:0]        slot_valid;
  logic [2:0]        slot_error;
  logic [2:0]        slot_last;

  // Merge the two partitions of each column, bank c below and bank c+4 above
  // A partition holds its read data at zero while its rd_valid is low, so the merge needs no qualification by
  // rd_valid, which would load each rd_valid with 512 gates at the far end of the spine.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_data[column] = rd_data[column] | rd_data[column+4];
    end
  end

  // Merge columns from west to east
  assign eastward_data[0] = column_data[0];
  assign eastward_data[1] = eastward_data[0] | column_data[1];
  assign eastward_data[2] = eastward_data[1] | column_data[2];
  assign eastward_data[3] = eastward_data[2] | column_data[3];

  // Delay beat slots to the partition read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_error <= '0;
      slot_last  <= '0;
    end else begin
      slot_valid <= {slot_valid[1:0], beat_valid};
      slot_error <= {slot_error[1:0], beat_error};
      slot_last  <= {slot_last[1:0], beat_last};
    end
  end

  // Register the return at the east edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdat_valid <= 1'b0;
      rdat_error <= 1'b0;
      rdat_last  <= 1'b0;
      rdat_data  <= '0;
    end else begin
      rdat_valid <= slot_valid[2];
      rdat_error <= slot_error[2];
      rdat_last  <= slot_last[2];
      rdat_data  <= eastward_data[3];
    end
  end

  // Check that every data slot meets exactly one partition beat
  data_slot_matches_partition: assert property (@(posedge clk) disable iff (!rst_n) (slot_valid[2] && !slot_error[2]) == (rd_valid != 8'h00));
  one_partition_returns: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(rd_valid));
  for (genvar bank = 0; bank < 8; bank++) begin : gen_idle_check
    idle_partition_returns_zero: assert property (@(posedge clk) disable iff (!rst_n) !rd_valid[bank] |-> rd_data[bank] == '0);
  end

endmodule
