diff -ru a/tb/lampasas_vcc_tb.sv b/tb/lampasas_vcc_tb.sv
--- a/tb/lampasas_vcc_tb.sv
+++ b/tb/lampasas_vcc_tb.sv
@@ -1,10 +1,11 @@
 `timescale 1ns / 1ps
 
 // Self-checking testbench of lampasas_vcc. Each run replays one case from
-// tests/cases/NAME (+test=NAME): a pixel command list on clk, an APB command
-// list on pclk, the pixel words, and the record beats expected in order. The
-// two lists meet only at numbered events, so a run is the same at any clock
-// period or pclk phase.
+// build/v1_1/tests/cases/NAME (+test=NAME): a pixel command list on clk, an
+// APB command list on pclk, the pixel words, and the record beats expected in
+// order. The two lists meet only at numbered events, so a run is the same at
+// any clock period or pclk phase. +then=NAME,NAME,... replays more cases in
+// the same run, each from both resets as at power-up.
 module lampasas_vcc_tb;
 
   // Case files
@@ -36,6 +37,7 @@
   localparam logic [7:0] APB_IDLE = 8'h06;
   localparam logic [7:0] APB_RESET = 8'h07;
   localparam logic [7:0] APB_READ_DROPS = 8'h08;
+  localparam logic [7:0] APB_RETRY = 8'h09;
   localparam logic [7:0] APB_END = 8'hFF;
 
   // Expected beats: data 63:0, completing beat + 1 87:64, tlast 88, last
@@ -114,6 +116,7 @@
   // Run settings
   string test_name;
   string case_dir;
+  string case_names[$];
   int seed;
   real period_ns;
   realtime clk_high;
@@ -141,6 +144,8 @@
   endtask
 
   initial begin
+    string chain;
+    int start;
     clk = 1'b0;
     pclk = 1'b0;
     rst_n = 1'b0;
@@ -162,11 +167,18 @@
     finished = 1'b0;
     cycle = 0;
     pcycle = 0;
-    lossy = 1'b0;
-    measure_rate = 1'b0;
-    watchdog_cycles = 2_000_000;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    case_names.push_back(test_name);
+    if ($value$plusargs("then=%s", chain)) begin
+      start = 0;
+      for (int i = 0; i <= chain.len(); i++) begin
+        if (i == chain.len() || chain[i] == ",") begin
+          if (i > start) case_names.push_back(chain.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    end
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     trace = $test$plusargs("trace");
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
@@ -175,15 +187,6 @@
     clk_high = period_ns / 2.0;
     clk_low = period_ns - clk_high;
     pclk_phase = 0.1 + ((seed * 37) % 97) * 0.1;
-    case_dir = {"tests/cases/", test_name};
-    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-
-    $readmemh({case_dir, "/stream.mem"}, stream_mem);
-    $readmemh({case_dir, "/pixels.mem"}, pixel_mem);
-    $readmemh({case_dir, "/apb.mem"}, apb_mem);
-    $readmemh({case_dir, "/expect.mem"}, expect_mem);
-    if (stream_mem[0][63:56] !== PIX_MODE || $isunknown(apb_mem[0]) || $isunknown(expect_mem[0]))
-      fail({"case files missing or empty in ", case_dir});
 
     fork
       forever begin
@@ -196,23 +199,17 @@
       end
     join_none
 
-    // Both resets from time zero. At power-up the core leaves reset only once
-    // the APB side is in reset (Lampasas-VCC interface, Resets); the pins are
-    // then released apart, on their own clocks.
-    repeat (4) @(negedge pclk);
-    repeat (2) @(negedge clk);
-    rst_n = 1'b1;
-    repeat (3) @(negedge pclk);
-    presetn = 1'b1;
-    repeat (4) @(negedge pclk);
-    started = 1'b1;
+    for (int i = 0; i < case_names.size(); i++) run_case(case_names[i], i == 0);
+    finished = 1'b1;
+    $display("BENCH PASS");
+    $finish;
   end
 
   always @(posedge clk) cycle <= cycle + 1;
   always @(posedge pclk) pcycle <= pcycle + 1;
 
   always @(posedge clk) begin
-    if (started && cycle > watchdog_cycles) fail("watchdog: run did not finish");
+    if (started && cycle > watchdog_cycles) fail("watchdog: case did not finish");
   end
 
   // Events between the two command lists
@@ -235,6 +232,7 @@
   string dead_reason[2];
   int lossy_pos;
   bit lossy_frame_seen;
+  int frame_drops;
   int dropped_records_seen;
   int dropped_frames_seen;
   int beats_taken;
@@ -252,40 +250,6 @@
   real best_run_rate;
   longint last_take_cycle;
 
-  initial begin
-    for (int i = 0; i < EVENTS; i++) begin
-      pix_event[i] = 1'b0;
-      apb_event[i] = 1'b0;
-    end
-    pix_done = 1'b0;
-    apb_done = 1'b0;
-    core_in_reset = 1'b0;
-    core_reset_fall = 0;
-    core_reset_rise = 0;
-    expect_pos[0] = 0;
-    expect_pos[1] = 0;
-    alive[0] = 1'b1;
-    alive[1] = 1'b1;
-    dead_reason[0] = "";
-    dead_reason[1] = "";
-    lossy_pos = 0;
-    lossy_frame_seen = 1'b0;
-    dropped_records_seen = 0;
-    dropped_frames_seen = 0;
-    beats_taken = 0;
-    frames_taken = 0;
-    latency_max = -1;
-    latency_group = -1;
-    latency_last_site = -1;
-    run_length = 0;
-    run_sites = 0;
-    run_first_sites = 0;
-    run_last_sites = 0;
-    best_run_length = 0;
-    best_run_rate = 0.0;
-    last_take_cycle = -10;
-  end
-
   function automatic string pick(bit condition, string yes, string no);
     if (condition) return yes;
     return no;
@@ -396,21 +360,36 @@
     end
   endtask
 
+  // Bits 63:56 of a frame-end beat must count the record beats skipped in the
+  // list since the frame-end beat before it, whether that one arrived or was
+  // lost with its frame
   task automatic take_lossy(logic [63:0] data, logic last);
+    int count;
     forever begin
       if (expect_flag(lossy_pos, E_END)) fail($sformatf("extra beat %016h%s", data, pick(last, " tlast", "")));
-      if (beat_matches(lossy_pos, data, last)) begin
+      if (expect_flag(lossy_pos, E_MARKER))
+        fail($sformatf("beat %016h%s where a core reset was due", data, pick(last, " tlast", "")));
+      if (beat_matches(lossy_pos, last ? {8'h00, data[55:0]} : data, last)) begin
+        if (last) begin
+          count = frame_drops > 255 ? 255 : frame_drops;
+          if (data[63:56] !== 8'(count))
+            fail($sformatf("frame-end beat %016h gives %0d dropped record beats in bits 63:56, but %0d of its frame were lost",
+                           data, data[63:56], frame_drops));
+          frame_drops = 0;
+        end
         lossy_frame_seen = !last;
         lossy_pos++;
         return;
       end
       if (!expect_flag(lossy_pos, E_LAST)) begin
         dropped_records_seen++;
+        frame_drops++;
       end else if (lossy_frame_seen) begin
         fail($sformatf("beat %016h%s where the frame's own frame-end beat was due, %s", data,
                        pick(last, " tlast", ""), describe(lossy_pos)));
       end else begin
         dropped_frames_seen++;
+        frame_drops = 0;
       end
       lossy_pos++;
     end
@@ -455,9 +434,20 @@
   endtask
 
   // A core reset loses the rest of the frame in flight: once rst_n is high
-  // again, matching goes on after the marker that closes that frame's beats
+  // again, matching goes on after the marker that closes that frame's beats.
+  // Beats lost to the reset are not drops, and the drop counts start again.
   task automatic skip_to_marker();
     int position;
+    if (lossy) begin
+      while (!expect_flag(lossy_pos, E_END) && !expect_flag(lossy_pos, E_MARKER)) lossy_pos++;
+      if (expect_flag(lossy_pos, E_END)) fail("core reset with no marker in the expected list");
+      lossy_pos++;
+      lossy_frame_seen = 1'b0;
+      frame_drops = 0;
+      dropped_records_seen = 0;
+      dropped_frames_seen = 0;
+      return;
+    end
     position = alive[0] ? expect_pos[0] : expect_pos[1];
     while (!expect_flag(position, E_END) && !expect_flag(position, E_MARKER)) position++;
     if (expect_flag(position, E_END)) fail("core reset with no marker in the expected list");
@@ -489,16 +479,6 @@
   int tready_mode;
   int tready_percent;
 
-  initial begin
-    previous_stalled = 1'b0;
-    previous_data = '0;
-    previous_last = 1'b0;
-    valid_since = 0;
-    quiet_cycles = 0;
-    tready_mode = 1;
-    tready_percent = 50;
-  end
-
   function automatic bit random_percent(int percent);
     random_state ^= random_state << 13;
     random_state ^= random_state >> 17;
@@ -633,11 +613,15 @@
         PIX_MODE: begin
           lossy = flags[0];
           measure_rate = flags[1];
-          watchdog_cycles = longint'(argument) * 1024;
+          watchdog_cycles = cycle + longint'(argument) * 1024;
         end
         PIX_END: begin
           pix_done = 1'b1;
-          break;
+          wait (!started);
+          wait (started);
+          position = 0;
+          beat_count = 0;
+          @(negedge clk);
         end
         default: fail($sformatf("stream command %0d has unknown op %02h", position - 1, op));
       endcase
@@ -648,11 +632,6 @@
   longint apb_reset_rise;
   int alternative;
 
-  initial begin
-    apb_reset_rise = -100;
-    alternative = 0;
-  end
-
   // Setup and access phases start on falling edges; pready is sampled on rising ones
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output logic error);
@@ -704,7 +683,6 @@
     logic [31:0] want;
     int polls;
     position = 0;
-    presetn_fall = 0;
     wait (started);
     forever begin
       command = apb_mem[position];
@@ -715,7 +693,8 @@
       address = command[75:64];
       data = command[63:32];
       data2 = command[31:0];
-      if (op != APB_WRITE && op != APB_READ && op != APB_POLL && op != APB_READ_DROPS) apb_release_bus();
+      if (op != APB_WRITE && op != APB_READ && op != APB_POLL && op != APB_READ_DROPS && op != APB_RETRY)
+        apb_release_bus();
       case (op)
         APB_WRITE: begin
           apb_transfer(1'b1, address, data, rdata, error);
@@ -725,6 +704,8 @@
         APB_READ: begin
           apb_transfer(1'b0, address, 32'h0, rdata, error);
           if (error !== 1'b0) fail($sformatf("read 0x%03h: pslverr", address));
+          if (address[11:2] == 10'd0 && rdata[31:8] !== 24'h4C5602)
+            fail($sformatf("ID reads %08h, expected version 2 (4c5602xx)", rdata));
           if (flags[1]) begin
             if (rdata === data) alternative = 0;
             else if (rdata === data2) alternative = 1;
@@ -743,6 +724,15 @@
               fail($sformatf("poll of 0x%03h: %08h never matched %08h under %08h", address, rdata, data, data2));
           end while ((rdata & data2) !== (data & data2));
         end
+        // Back-to-back writes until one completes without pslverr
+        APB_RETRY: begin
+          polls = 0;
+          do begin
+            apb_transfer(1'b1, address, data, rdata, error);
+            polls++;
+            if (polls > POLL_LIMIT) fail($sformatf("write 0x%03h = %08h refused %0d times", address, data, polls));
+          end while (error === 1'b1);
+        end
         APB_SIGNAL: apb_event[data[7:0]] = 1'b1;
         APB_WAIT: begin
           while (!pix_event[data[7:0]]) @(negedge pclk);
@@ -767,17 +757,96 @@
         APB_END: begin
           apb_release_bus();
           apb_done = 1'b1;
-          break;
+          wait (!started);
+          wait (started);
+          position = 0;
         end
         default: fail($sformatf("APB command %0d has unknown op %02h", position - 1, op));
       endcase
     end
   end
 
-  // Closing checks
-  initial begin : closing
+  // Bench state at the start of a case
+  task automatic clear_case_state();
+    for (int i = 0; i < EVENTS; i++) begin
+      pix_event[i] = 1'b0;
+      apb_event[i] = 1'b0;
+    end
+    pix_done = 1'b0;
+    apb_done = 1'b0;
+    lossy = 1'b0;
+    measure_rate = 1'b0;
+    watchdog_cycles = cycle + 2_000_000;
+    core_in_reset = 1'b0;
+    core_reset_fall = 0;
+    core_reset_rise = 0;
+    expect_pos[0] = 0;
+    expect_pos[1] = 0;
+    alive[0] = 1'b1;
+    alive[1] = 1'b1;
+    dead_reason[0] = "";
+    dead_reason[1] = "";
+    lossy_pos = 0;
+    lossy_frame_seen = 1'b0;
+    frame_drops = 0;
+    dropped_records_seen = 0;
+    dropped_frames_seen = 0;
+    beats_taken = 0;
+    frames_taken = 0;
+    latency_max = -1;
+    latency_group = -1;
+    latency_last_site = -1;
+    run_length = 0;
+    run_sites = 0;
+    run_first_sites = 0;
+    run_last_sites = 0;
+    best_run_length = 0;
+    best_run_rate = 0.0;
+    last_take_cycle = -10;
+    previous_stalled = 1'b0;
+    previous_data = '0;
+    previous_last = 1'b0;
+    valid_since = 0;
+    quiet_cycles = 0;
+    tready_mode = 1;
+    tready_percent = 50;
+    apb_reset_rise = -100;
+    presetn_fall = 0;
+    alternative = 0;
+  endtask
+
+  // One case: its files, both resets, the two command lists, then the closing checks
+  task automatic run_case(string name, bit first);
     longint drain_start;
-    wait (started);
+    test_name = name;
+    case_dir = {"build/v1_1/tests/cases/", name};
+    $display("run %s, seed %0d, clk period %0.3f ns", name, seed, period_ns);
+
+    // A missing file would leave the last case's words in place
+    stream_mem[0] = '0;
+    apb_mem[0] = '0;
+    expect_mem[0] = '0;
+    $readmemh({case_dir, "/stream.mem"}, stream_mem);
+    $readmemh({case_dir, "/pixels.mem"}, pixel_mem);
+    $readmemh({case_dir, "/apb.mem"}, apb_mem);
+    $readmemh({case_dir, "/expect.mem"}, expect_mem);
+    if (stream_mem[0][63:56] !== PIX_MODE || $isunknown(apb_mem[0]) || $isunknown(expect_mem[0]))
+      fail({"case files missing or empty in ", case_dir});
+    clear_case_state();
+
+    // Both resets, released as at power-up: the core leaves reset only once
+    // the APB side is in reset (Lampasas-VCC interface, Resets), and the pins
+    // are then released apart, on their own clocks
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    repeat (4) @(negedge pclk);
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge pclk);
+    presetn = 1'b1;
+    repeat (4) @(negedge pclk);
+    started = 1'b1;
+
     wait (pix_done && apb_done);
     @(posedge clk);
     drain_start = cycle;
@@ -789,15 +858,16 @@
     if (lossy) $display("%0d beats taken, %0d record beats and %0d frames lost", beats_taken,
                         dropped_records_seen, dropped_frames_seen);
     else $display("%0d beats taken, %0d frames", beats_taken, frames_taken);
-    $display("FIGURE cycles %0d", cycle);
-    if (!lossy && latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
-    if (measure_rate) begin
-      if (best_run_length < 3) fail("no run of back-to-back record beats to measure");
-      $display("FIGURE sites_per_cycle %0.3f", best_run_rate);
+    if (measure_rate && best_run_length < 3) fail("no run of back-to-back record beats to measure");
+
+    // Figures come from the run's first case alone
+    if (first) begin
+      $display("FIGURE cycles %0d", cycle);
+      if (!lossy && latency_max >= 0) $display("FIGURE latency_cycles %0d", latency_max);
+      if (measure_rate) $display("FIGURE sites_per_cycle %0.3f", best_run_rate);
     end
-    finished = 1'b1;
-    $display("BENCH PASS");
-    $finish;
-  end
+    $display("case %s passed", name);
+    started = 1'b0;
+  endtask
 
 endmodule
