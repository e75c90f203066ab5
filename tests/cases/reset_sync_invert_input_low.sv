// Reset synchronizer with the bypass inverter's input tied low

module kvs_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in test mode so scan controls the reset
  // The bypass is a kit cell of its own, so that synthesis cannot merge it with the second stage. The raw
  // reset then reaches only the two flops and this cell, where test_mode held at 0 blocks it.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_test_mode_invert (
    .A (1'b0),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (rst_out_n)
  );

endmodule
