// APB register file

module kvs_apb_regs
  import kvs_pkg::*;
(
  input  logic                     pclk,
  input  logic                     rst_n,

  // APB slave
  input  logic [11:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // Interrupt
  output logic                     irq,

  // Error bits of the core
  input  logic [ERROR_WIDTH-1:0]   core_error,

  // Core access through the bridge
  output logic                     access_start,
  output logic [COMMAND_WIDTH-1:0] access_command,
  output logic [SEQ_WIDTH-1:0]     access_sequence,
  output logic [ERROR_WIDTH-1:0]   access_data,
  input  logic                     access_done,
  input  logic [31:0]              access_rdata,
  input  logic                     access_error
);
  localparam logic [31:0] ID_VALUE = 32'h4B56_5303;

  logic [ERROR_WIDTH-1:0]   error_copy;
  logic [ERROR_WIDTH-1:0]   irq_enable;
  logic                     ready_reg;
  logic [31:0]              rdata_reg;
  logic                     error_reg;
  logic                     start;
  logic                     busy;
  logic                     open_before_reset;
  logic                     held_access;
  logic                     new_access;
  logic [1:0]               clear_wait;
  logic                     clear_error;
  logic                     is_id;
  logic                     is_irq_enable;
  logic                     is_error;
  logic                     is_status;
  logic                     is_release;
  logic                     is_length;
  logic                     local_read;
  logic                     local_write;
  logic                     core_access;
  logic [31:0]              local_rdata;
  logic [COMMAND_WIDTH-1:0] command;
  logic [SEQ_WIDTH-1:0]     sequence_index;

  // Synchronize core error bits
  kvs_sync #(
    .WIDTH (ERROR_WIDTH)
  ) u_error_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .data_in  (core_error),
    .data_out (error_copy)
  );

  // Decode address
  assign is_id         = (paddr == 12'h000);
  assign is_irq_enable = (paddr == 12'h004);
  assign is_error      = (paddr == 12'h008);
  assign is_status     = (paddr == 12'h00C);
  assign is_release    = (paddr == 12'h010);
  assign is_length     = (paddr[11:6] == 6'b000100) && (paddr[1:0] == 2'b00);

  // Classify the access
  assign local_read  = !pwrite && (is_id || is_irq_enable || is_error);
  assign local_write = pwrite && is_irq_enable;
  assign core_access = (pwrite && (is_error || is_release)) || (!pwrite && (is_status || is_length));

  // Select local read data
  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end
    if (is_irq_enable) begin
      local_rdata[ERROR_WIDTH-1:0] = irq_enable;
    end
    if (is_error) begin
      local_rdata[ERROR_WIDTH-1:0] = error_copy;
    end
  end

  // Select bridge command
  always_comb begin
    command        = COMMAND_LENGTH;
    sequence_index = paddr[5:2];
    if (is_error) begin
      command = COMMAND_CLEAR;
    end
    if (is_status) begin
      command = COMMAND_STATUS;
    end
    if (is_release) begin
      command        = COMMAND_RELEASE;
      sequence_index = pwdata[SEQ_WIDTH-1:0];
    end
  end

  // Open an access in its first cycle
  // That is the setup phase, or the access phase when the setup fell in the APB reset.
  assign start = psel && !busy;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (ready_reg) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  // Remember an access opened before an APB reset
  // This flop has no reset value, because it must outlive the reset. In reset it falls at a setup phase or when
  // psel falls, so it stays set only for an access that the master keeps in its access phase across the reset,
  // which is then ended without effect and never executed twice. After power-up the first setup phase or idle
  // cycle in the reset clears it.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      open_before_reset <= open_before_reset && psel && penable;
    end else if (ready_reg) begin
      open_before_reset <= 1'b0;
    end else if (start) begin
      open_before_reset <= 1'b1;
    end
  end

  assign held_access = start && open_before_reset;
  assign new_access  = start && !open_before_reset;

  // Hold a cleared ERROR bit until the copy has followed it
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      clear_wait  <= '0;
      clear_error <= 1'b0;
    end else if (access_done && access_command == COMMAND_CLEAR) begin
      clear_wait  <= 2'd3;
      clear_error <= access_error;
    end else if (clear_wait != 2'd0) begin
      clear_wait <= clear_wait - 1'b1;
    end
  end

  // Answer the access
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      rdata_reg <= '0;
      error_reg <= 1'b0;
    end else if (ready_reg) begin
      ready_reg <= 1'b0;
      rdata_reg <= '0;
      error_reg <= 1'b0;
    end else if (held_access) begin
      ready_reg <= 1'b1;
    end else if (new_access && !core_access) begin
      ready_reg <= 1'b1;
      rdata_reg <= local_read ? local_rdata : '0;
      error_reg <= !(local_read || local_write);
    end else if (access_done && access_command != COMMAND_CLEAR) begin
      ready_reg <= 1'b1;
      rdata_reg <= access_rdata;
      error_reg <= access_error;
    end else if (clear_wait == 2'd1) begin
      ready_reg <= 1'b1;
      error_reg <= clear_error;
    end
  end

  // Write interrupt enables
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (new_access && local_write) begin
      irq_enable <= pwdata[ERROR_WIDTH-1:0];
    end
  end

  // Start core access
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
    end else begin
      access_start <= new_access && core_access;
    end
  end

  // Pass the command fields, which the APB holds until the access ends
  assign access_command  = command;
  assign access_sequence = sequence_index;
  assign access_data     = pwdata[ERROR_WIDTH-1:0];

  // Register interrupt
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_copy & irq_enable);
    end
  end

  // Gate ready with the domain reset so that no transfer completes at a reset edge
  assign pready  = ready_reg && rst_n;
  assign prdata  = rdata_reg;
  assign pslverr = error_reg;

endmodule
