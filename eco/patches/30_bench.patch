--- a/tb/lampasas_vcc_tb.sv
+++ b/tb/lampasas_vcc_tb.sv
@@ -1,7 +1,7 @@
 `timescale 1ns / 1ps
 
 // Self-checking testbench of lampasas_vcc. Each run replays one case from
-// build/v1_1/tests/cases/NAME (+test=NAME): a pixel command list on clk, an
+// build/v1_3/tests/cases/NAME (+test=NAME): a pixel command list on clk, an
 // APB command list on pclk, the pixel words, and the record beats expected in
 // order. The two lists meet only at numbered events, so a run is the same at
 // any clock period or pclk phase. +then=NAME,NAME,... replays more cases in
@@ -704,8 +704,8 @@
         APB_READ: begin
           apb_transfer(1'b0, address, 32'h0, rdata, error);
           if (error !== 1'b0) fail($sformatf("read 0x%03h: pslverr", address));
-          if (address[11:2] == 10'd0 && rdata[31:8] !== 24'h4C5602)
-            fail($sformatf("ID reads %08h, expected version 2 (4c5602xx)", rdata));
+          if (address[11:2] == 10'd0 && rdata[31:8] !== 24'h4C5603)
+            fail($sformatf("ID reads %08h, expected version 3 (4c5603xx)", rdata));
           if (flags[1]) begin
             if (rdata === data) alternative = 0;
             else if (rdata === data2) alternative = 1;
@@ -819,7 +819,7 @@
   task automatic run_case(string name, bit first);
     longint drain_start;
     test_name = name;
-    case_dir = {"build/v1_1/tests/cases/", name};
+    case_dir = {"build/v1_3/tests/cases/", name};
     $display("run %s, seed %0d, clk period %0.3f ns", name, seed, period_ns);
 
     // A missing file would leave the last case's words in place
