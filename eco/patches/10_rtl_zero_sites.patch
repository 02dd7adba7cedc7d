--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [9:0] ADDR_DROPPED_RECORDS = 10'h024;
   localparam logic [9:0] ADDR_DROPPED_FRAMES = 10'h025;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C56, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C56, 8'h03, 8'(LANES)};
 
   // Commit limits that follow from the lane count (10.6 for MIN_STEP)
   localparam logic [15:0] MIN_STEP = LANES == 1 ? 16'd512 : LANES == 2 ? 16'd256 : 16'd171;
--- a/rtl/rank_unit.sv
+++ b/rtl/rank_unit.sv
@@ -93,7 +93,8 @@
     refs_q2 <= refs_q1;
     slot_q2 <= slot_q1;
     value_q2 <= value_q1;
-    invalid_q2 <= invalid_q1;
+    // Zero value: a blanked site, left unclassified
+    invalid_q2 <= invalid_q1 || value_q1 == '0;
     if (!rst_n) begin
       slot_q2.valid <= 1'b0;
       slot_q2.frame_start <= 1'b0;
