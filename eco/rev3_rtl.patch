--- a/rtl/kvs.sv
+++ b/rtl/kvs.sv
@@ -486,6 +486,7 @@
   assign error_event[WRITE_ERROR_WIDTH-1:0] = write_error;
   assign error_event[ERROR_READ_OVERRUN]    = read_overrun;
   assign error_event[ERROR_BEAT]            = rdat_error;
+  assign error_event[ERROR_RELEASE_DONE]    = release_valid;
 
   // Core register access and release
   kvs_apb_bridge u_apb_bridge (
--- a/rtl/kvs_apb_bridge.sv
+++ b/rtl/kvs_apb_bridge.sv
@@ -211,7 +211,14 @@
   end
 
   // Clear error bits, new events win
-  assign error_clear = (execute && held_command == COMMAND_CLEAR) ? held_data : '0;
+  // An accepted release clears the done bit of the release before it. No release takes effect at that edge,
+  // because a release is accepted only while none is pending.
+  always_comb begin
+    error_clear = (execute && held_command == COMMAND_CLEAR) ? held_data : '0;
+    if (execute && held_command == COMMAND_RELEASE && !release_pending) begin
+      error_clear[ERROR_RELEASE_DONE] = 1'b1;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/kvs_apb_regs.sv
+++ b/rtl/kvs_apb_regs.sv
@@ -36,7 +36,7 @@
   input  logic [31:0]              access_rdata,
   input  logic                     access_error
 );
-  localparam logic [31:0] ID_VALUE = 32'h4B56_5302;
+  localparam logic [31:0] ID_VALUE = 32'h4B56_5303;
 
   logic [ERROR_WIDTH-1:0]   error_copy;
   logic [ERROR_WIDTH-1:0]   irq_enable;
--- a/rtl/kvs_pkg.sv
+++ b/rtl/kvs_pkg.sv
@@ -40,7 +40,8 @@
   localparam int ERROR_NO_PAGE = 3;
   localparam int ERROR_READ_OVERRUN = 4;
   localparam int ERROR_BEAT = 5;
-  localparam int ERROR_WIDTH = 6;
+  localparam int ERROR_RELEASE_DONE = 6;
+  localparam int ERROR_WIDTH = 7;
   localparam int WRITE_ERROR_WIDTH = 4;
 
   // Append/fill operation
