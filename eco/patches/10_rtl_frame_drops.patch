diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [9:0] ADDR_DROPPED_RECORDS = 10'h024;
   localparam logic [9:0] ADDR_DROPPED_FRAMES = 10'h025;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C56, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C56, 8'h02, 8'(LANES)};
 
   // Commit limits that follow from the lane count (10.6 for MIN_STEP)
   localparam logic [15:0] MIN_STEP = LANES == 1 ? 16'd512 : LANES == 2 ? 16'd256 : 16'd171;
diff -ru a/rtl/record_fifo.sv b/rtl/record_fifo.sv
--- a/rtl/record_fifo.sv
+++ b/rtl/record_fifo.sv
@@ -2,7 +2,9 @@
 // falls through to the output register when the FIFO is empty. While the FIFO
 // is full, record beats are dropped, and a frame-end beat waits in a holding
 // register that enters the FIFO ahead of any later beat. A second frame-end
-// beat that comes while one waits is dropped with its frame.
+// beat that comes while one waits is dropped with its frame. We count the
+// record beats dropped since the last frame-end beat arrived, and each
+// frame-end beat carries that count in bits 63:56 as it arrives.
 module record_fifo (
   input  logic clk,
   input  logic rst_n,
@@ -38,14 +40,26 @@
   logic push;
   logic [63:0] push_data;
   logic push_last;
+  logic [7:0] frame_drops;
+  logic [63:0] arrival_data;
 
   assign drop_record = beat_valid && !beat_last && (full || hold_valid);
   assign drop_frame = beat_valid && beat_last && hold_valid;
   assign hold_load = beat_valid && beat_last && full && !hold_valid;
   assign push = hold_valid ? !full : beat_valid && !full;
-  assign push_data = hold_valid ? hold_data : beat_data;
+  assign push_data = hold_valid ? hold_data : arrival_data;
   assign push_last = hold_valid || beat_last;
 
+  // Record beats dropped in the current frame, saturating
+  always_ff @(posedge clk) begin
+    if (!rst_n || (beat_valid && beat_last))
+      frame_drops <= '0;
+    else if (drop_record && frame_drops != 8'hFF)
+      frame_drops <= frame_drops + 8'd1;
+  end
+
+  assign arrival_data = beat_last ? {frame_drops, beat_data[55:0]} : beat_data;
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       hold_valid <= 1'b0;
@@ -65,7 +79,7 @@
   );
 
   always_ff @(posedge hold_clk) begin
-    hold_data <= beat_data;
+    hold_data <= arrival_data;
   end
 
   // Output register side
