// APB to core bridge

module kvs_apb_bridge
  import kvs_pkg::*;
(
  // APB side
  input  logic                                   pclk,
  input  logic                                   prst_n,
  input  logic                                   access_start,
  input  logic [COMMAND_WIDTH-1:0]               access_command,
  input  logic [SEQ_WIDTH-1:0]                   access_sequence,
  input  logic [ERROR_WIDTH-1:0]                 access_data,
  output logic                                   access_done,
  output logic [31:0]                            access_rdata,
  output logic                                   access_error,

  // Core side
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [ERROR_WIDTH-1:0]                 error_event,
  output logic [ERROR_WIDTH-1:0]                 error_flags,
  input  logic [PAGE_WIDTH:0]                    free_count,
  input  logic [SEQ_COUNT-1:0][LENGTH_WIDTH-1:0] accepted_length,
  input  logic [SEQ_COUNT-1:0][LENGTH_WIDTH-1:0] committed_length,
  input  logic [SEQ_COUNT-1:0]                   read_busy,
  input  logic [SEQ_COUNT-1:0]                   write_busy,
  output logic                                   release_valid,
  output logic [SEQ_WIDTH-1:0]                   release_sequence
);
  // APB side state
  logic                     core_running;
  logic                     ack_seen;
  logic [1:0]               ack_settle;
  logic                     pending;
  logic                     active;
  logic                     request;
  logic [COMMAND_WIDTH-1:0] held_command;
  logic [SEQ_WIDTH-1:0]     held_sequence;
  logic [ERROR_WIDTH-1:0]   held_data;

  // Core side state
  logic                     request_seen;
  logic [1:0]               request_settle;
  logic                     armed;
  logic                     ack;
  logic [31:0]              response_data;
  logic                     response_error;
  logic                     execute;
  logic [31:0]              execute_data;
  logic                     execute_error;
  logic                     release_pending;
  logic [ERROR_WIDTH-1:0]   error_clear;
  logic                     status_busy;
  logic [PAGE_WIDTH:0]      status_free_count;

  // Synchronize core reset and acknowledge into pclk
  kvs_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  kvs_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // Wait for real acknowledge samples after reset
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      ack_settle <= '0;
    end else begin
      ack_settle <= {ack_settle[0], 1'b1};
    end
  end

  // Run the access on the APB side
  assign active = access_start || pending;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      pending      <= 1'b0;
      request      <= 1'b0;
      access_done  <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      access_done  <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
      if (active && ack_settle[1] && !core_running) begin
        pending      <= 1'b0;
        request      <= 1'b0;
        access_done  <= 1'b1;
        access_error <= 1'b1;
      end else if (pending && request && ack_seen) begin
        pending      <= 1'b0;
        request      <= 1'b0;
        access_done  <= 1'b1;
        access_rdata <= response_data;
        access_error <= response_error;
      end else if (active && ack_settle[1] && !request && !ack_seen) begin
        pending <= 1'b1;
        request <= 1'b1;
      end else if (access_start) begin
        pending <= 1'b1;
      end
    end
  end

  // Hold the command while the request is up
  // It has no reset, because the core side may still be taking it when the APB reset starts.
  always_ff @(posedge pclk) begin
    if (access_start) begin
      held_command  <= access_command;
      held_sequence <= access_sequence;
      held_data     <= access_data;
    end
  end

  // Synchronize request into clk
  kvs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Wait for real request samples after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_settle <= '0;
    end else begin
      request_settle <= {request_settle[0], 1'b1};
    end
  end

  // Arm only after the request was seen low, so a request from before the reset never runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (request_settle[1] && !request_seen) begin
      armed <= 1'b1;
    end
  end

  assign execute = armed && request_seen && !ack;

  // Register the status fields
  // The free page count is a long popcount, so it is registered before the answer mux. The busy bit is registered
  // with it, so a read never shows a release done without its pages counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy       <= 1'b0;
      status_free_count <= (PAGE_WIDTH+1)'(PAGE_COUNT);
    end else begin
      status_busy       <= release_pending;
      status_free_count <= free_count;
    end
  end

  // Answer the command
  always_comb begin
    execute_data  = '0;
    execute_error = 1'b0;
    case (held_command)
      COMMAND_STATUS: begin
        execute_data[14:8] = status_free_count;
        execute_data[0]    = status_busy;
      end
      COMMAND_RELEASE: begin
        execute_error = release_pending;
      end
      COMMAND_LENGTH: begin
        execute_data[6:0]   = accepted_length[held_sequence];
        execute_data[22:16] = committed_length[held_sequence];
      end
      COMMAND_CLEAR: begin
        execute_error = 1'b0;
      end
    endcase
  end

  // Acknowledge the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (execute) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  // Hold the response
  // It has no reset, because the APB side may still be taking it when the core reset starts.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_data  <= execute_data;
      response_error <= execute_error;
    end
  end

  // Clear error bits, new events win
  // An accepted release clears the done bit of the release before it. No release takes effect at that edge,
  // because a release is accepted only while none is pending.
  always_comb begin
    error_clear = (execute && held_command == COMMAND_CLEAR) ? held_data : '0;
    if (execute && held_command == COMMAND_RELEASE && !release_pending) begin
      error_clear[ERROR_RELEASE_DONE] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_event;
    end
  end

  // Hold a pending release until its sequence is idle
  assign release_valid = release_pending && !read_busy[release_sequence] && !write_busy[release_sequence];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending  <= 1'b0;
      release_sequence <= '0;
    end else if (execute && held_command == COMMAND_RELEASE && !release_pending) begin
      release_pending  <= 1'b1;
      release_sequence <= held_sequence;
    end else if (release_valid) begin
      release_pending <= 1'b0;
    end
  end

endmodule
