`timescale 1ns / 1ps

// Working-tree RTL beside the release 4.0 copy, port by port on every cycle
module cosim_tb;

  localparam int STREAM_DEPTH = 1 << 12;
  localparam int PIXEL_DEPTH = 1 << 17;
  localparam int APB_DEPTH = 1 << 12;
  localparam int EVENTS = 64;
  localparam int POLL_LIMIT = 4000;
  localparam int LINE_BEATS = 128;
  localparam int LONG_STALL = 64;
  localparam int TRAFFIC_WINDOW = 512;
  localparam longint CYCLE_LIMIT = 400_000;

  // Pixel commands: op 63:56, flags 55:48, argument 47:24, count 23:0
  localparam logic [7:0] PIX_LINE = 8'h01;
  localparam logic [7:0] PIX_IDLE = 8'h02;
  localparam logic [7:0] PIX_SIGNAL = 8'h03;
  localparam logic [7:0] PIX_WAIT = 8'h04;
  localparam logic [7:0] PIX_TREADY = 8'h05;
  localparam logic [7:0] PIX_CORE_RESET = 8'h06;
  localparam logic [7:0] PIX_WAIT_QUIET = 8'h07;
  localparam logic [7:0] PIX_END = 8'hFF;

  // APB commands: op 95:88, flags 87:80, address 79:64, data 63:32, data2 31:0
  localparam logic [7:0] APB_WRITE = 8'h01;
  localparam logic [7:0] APB_READ = 8'h02;
  localparam logic [7:0] APB_POLL = 8'h03;
  localparam logic [7:0] APB_SIGNAL = 8'h04;
  localparam logic [7:0] APB_WAIT = 8'h05;
  localparam logic [7:0] APB_IDLE = 8'h06;
  localparam logic [7:0] APB_RESET = 8'h07;
  localparam logic [7:0] APB_END = 8'hFF;

  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_PITCH = 12'h014;
  localparam logic [11:0] ADDR_SITES = 12'h01C;
  localparam logic [11:0] ADDR_DROPPED_RECORDS = 12'h090;
  localparam logic [11:0] ADDR_DROPPED_FRAMES = 12'h094;

  logic [63:0] stream_mem[STREAM_DEPTH];
  logic [63:0] pixel_mem[PIXEL_DEPTH];
  logic [95:0] apb_mem[APB_DEPTH];

  // Inputs, shared by both designs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic m_axis_rec_tready = 1'b0;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs of the working tree (rtl_) and of release 4.0 (ref_)
  logic [63:0] rtl_tdata, ref_tdata;
  logic rtl_tvalid, ref_tvalid;
  logic rtl_tlast, ref_tlast;
  logic [31:0] rtl_prdata, ref_prdata;
  logic rtl_pready, ref_pready;
  logic rtl_pslverr, ref_pslverr;
  logic [7:0] rtl_scan_out, ref_scan_out;

  lampasas_vcc dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_rec_tdata(rtl_tdata),
    .m_axis_rec_tvalid(rtl_tvalid),
    .m_axis_rec_tlast(rtl_tlast),
    .m_axis_rec_tready(m_axis_rec_tready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(rtl_prdata),
    .pready(rtl_pready),
    .pslverr(rtl_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(rtl_scan_out)
  );

  r40_lampasas_vcc reference (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_rec_tdata(ref_tdata),
    .m_axis_rec_tvalid(ref_tvalid),
    .m_axis_rec_tlast(ref_tlast),
    .m_axis_rec_tready(m_axis_rec_tready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(ref_prdata),
    .pready(ref_pready),
    .pslverr(ref_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  // Run settings
  string stream_dir;
  int seed;
  real period_ns;
  realtime clk_half;
  realtime pclk_phase;
  bit started;
  bit finished;
  int unsigned tready_state;
  int unsigned junk_state;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("FAIL cosim: %s", reason);
      $fatal(1, "co-simulation failed");
    end
  endtask

  // Clocks as the bench runs them: clk at 0.889 ns, pclk at 10 ns with a
  // phase taken from the seed
  initial begin
    if (!$value$plusargs("stream=%s", stream_dir)) stream_dir = "stream";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_half = period_ns / 2.0;
    pclk_phase = 0.1 + ((seed * 37) % 97) * 0.1;
    tready_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    junk_state = 32'h7F4A_7C15 ^ (seed * 32'h0001_0003 + 1);
    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(pclk_phase);
        forever #5.0 pclk = ~pclk;
      end
    join_none
  end

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) fail($sformatf("no end within %0d clk cycles", CYCLE_LIMIT));
  end

  // Comparison
  //
  // Each side is sampled a quarter period after the falling edge of its own
  // clock, where the inputs driven on that edge have settled. Inputs of the
  // other domain can change at that instant, but no output of one domain
  // depends on the other domain's inputs without a register between.
  longint compared_clk = 0;
  longint compared_pclk = 0;

  function automatic string show(logic [63:0] value, int width);
    return $sformatf("%0d'h%0h", width, value);
  endfunction

  task automatic differ(string port, string clock_name, longint at, logic [63:0] ours, logic [63:0] theirs, int width);
    fail($sformatf("%s differs at %s cycle %0d (%0t): rtl %s, release 4.0 %s", port, clock_name, at, $realtime,
                   show(ours, width), show(theirs, width)));
  endtask

  task automatic unknown_both(string port, string clock_name, longint at, logic [63:0] value, int width);
    fail($sformatf("%s unknown on both sides at %s cycle %0d (%0t): %s", port, clock_name, at, $realtime,
                   show(value, width)));
  endtask

  always @(negedge clk) begin
    #(clk_half / 2.0);
    if (!finished) begin
      compared_clk++;
      if (rtl_tvalid !== ref_tvalid) differ("m_axis_rec_tvalid", "clk", cycle, rtl_tvalid, ref_tvalid, 1);
      if (rtl_tlast !== ref_tlast) differ("m_axis_rec_tlast", "clk", cycle, rtl_tlast, ref_tlast, 1);
      if (rtl_tdata !== ref_tdata) differ("m_axis_rec_tdata", "clk", cycle, rtl_tdata, ref_tdata, 64);
      if (rtl_scan_out[6:0] !== ref_scan_out[6:0])
        differ("scan_out[6:0]", "clk", cycle, rtl_scan_out[6:0], ref_scan_out[6:0], 7);
      if (started) begin
        if ($isunknown({rtl_tvalid, rtl_tlast})) unknown_both("m_axis_rec_tvalid/tlast", "clk", cycle, {rtl_tvalid, rtl_tlast}, 2);
        if (rtl_tvalid && $isunknown(rtl_tdata)) unknown_both("m_axis_rec_tdata", "clk", cycle, rtl_tdata, 64);
      end
      note_clk_side();
    end
  end

  always @(negedge pclk) begin
    #(2.5ns);
    if (!finished) begin
      compared_pclk++;
      if (rtl_pready !== ref_pready) differ("pready", "pclk", pcycle, rtl_pready, ref_pready, 1);
      if (rtl_pslverr !== ref_pslverr) differ("pslverr", "pclk", pcycle, rtl_pslverr, ref_pslverr, 1);
      if (rtl_prdata !== ref_prdata) differ("prdata", "pclk", pcycle, rtl_prdata, ref_prdata, 32);
      if (rtl_scan_out[7] !== ref_scan_out[7]) differ("scan_out[7]", "pclk", pcycle, rtl_scan_out[7], ref_scan_out[7], 1);
      if (started) begin
        if ($isunknown({rtl_pready, rtl_pslverr})) unknown_both("pready/pslverr", "pclk", pcycle, {rtl_pready, rtl_pslverr}, 2);
        if (psel && penable && rtl_pready && $isunknown(rtl_prdata)) unknown_both("prdata", "pclk", pcycle, rtl_prdata, 32);
      end
      note_pclk_side();
    end
  end

  // Stream properties, counted as the designs see them
  int pixel_beats = 0;
  int line_beats = 0;
  int full_lines = 0;
  int frames_started = 0;
  int mid_line_tusers = 0;
  int core_resets = 0;
  int long_line_resets = 0;
  bit reset_frame_pending = 1'b0;
  bit reset_frame_started = 1'b0;
  int frames_after_reset = 0;
  int record_beats = 0;
  int frame_end_beats = 0;
  int frame_end_drops = 0;
  int stall_cycles = 0;
  int stall_run = 0;
  int long_stalls = 0;
  int apb_writes = 0;
  int traffic_writes = 0;
  int commits = 0;
  int traffic_commits = 0;
  int wide_commits = 0;
  int apb_resets = 0;
  int traffic_apb_resets = 0;
  int refused_transfers = 0;
  int dropped_records_read = 0;
  int dropped_frames_read = 0;
  longint last_beat_cycle = -100_000;
  logic previous_rst_n = 1'b0;
  logic previous_presetn = 1'b0;
  logic [8:0] shadow_sites = 9'd64;
  logic [15:0] shadow_pitch = 16'h0200;

  function automatic bit traffic();
    return cycle - last_beat_cycle < TRAFFIC_WINDOW;
  endfunction

  task automatic note_clk_side();
    if (previous_rst_n && !rst_n) begin
      core_resets++;
      if (line_beats > 64) long_line_resets++;
      reset_frame_pending = 1'b1;
      reset_frame_started = 1'b0;
    end
    previous_rst_n = rst_n;

    if (s_axis_pix_tvalid) begin
      pixel_beats++;
      last_beat_cycle = cycle;
      if (s_axis_pix_tuser) begin
        frames_started++;
        if (line_beats != 0) mid_line_tusers++;
        line_beats = 0;
        if (reset_frame_pending && rst_n) reset_frame_started = 1'b1;
      end
      line_beats++;
      if (s_axis_pix_tlast) begin
        if (line_beats == LINE_BEATS) full_lines++;
        line_beats = 0;
      end
    end

    if (rtl_tvalid === 1'b1 && m_axis_rec_tready) begin
      if (rtl_tlast) begin
        frame_end_beats++;
        frame_end_drops += int'(rtl_tdata[63:56]);
        if (reset_frame_started) begin
          frames_after_reset++;
          reset_frame_pending = 1'b0;
          reset_frame_started = 1'b0;
        end
      end else begin
        record_beats++;
      end
    end

    if (rtl_tvalid === 1'b1 && !m_axis_rec_tready) begin
      stall_cycles++;
      stall_run++;
      if (stall_run == LONG_STALL) long_stalls++;
    end else begin
      stall_run = 0;
    end
  endtask

  task automatic note_pclk_side();
    if (previous_presetn && !presetn) begin
      apb_resets++;
      if (traffic()) traffic_apb_resets++;
      shadow_sites = 9'd64;
      shadow_pitch = 16'h0200;
    end
    previous_presetn = presetn;

    if (psel && penable && rtl_pready === 1'b1) begin
      if (rtl_pslverr === 1'b1) refused_transfers++;
      if (pwrite) begin
        apb_writes++;
        if (traffic()) traffic_writes++;
        if (rtl_pslverr === 1'b0) begin
          if (paddr == ADDR_SITES) shadow_sites = pwdata[8:0];
          if (paddr == ADDR_PITCH) shadow_pitch = pwdata[15:0];
          if (paddr == ADDR_COMMIT && pwdata[0]) begin
            commits++;
            if (traffic()) traffic_commits++;
            if (shadow_sites == 9'd384 && shadow_pitch == 16'h00AB) wide_commits++;
          end
        end
      end else begin
        if (paddr == ADDR_DROPPED_RECORDS && int'(rtl_prdata[15:0]) > dropped_records_read)
          dropped_records_read = int'(rtl_prdata[15:0]);
        if (paddr == ADDR_DROPPED_FRAMES && int'(rtl_prdata[15:0]) > dropped_frames_read)
          dropped_frames_read = int'(rtl_prdata[15:0]);
      end
    end
  endtask

  // Record port backpressure
  int tready_mode = 1;
  int tready_percent = 100;

  function automatic bit random_percent(int percent);
    tready_state ^= tready_state << 13;
    tready_state ^= tready_state >> 17;
    tready_state ^= tready_state << 5;
    return (tready_state % 100) < percent;
  endfunction

  always @(negedge clk) begin
    case (tready_mode)
      0: m_axis_rec_tready = 1'b0;
      1: m_axis_rec_tready = 1'b1;
      default: m_axis_rec_tready = random_percent(tready_percent);
    endcase
  end

  // Pixel driver. Between beats tdata, tuser and tlast carry junk.
  function automatic logic [31:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  task automatic pixel_idle();
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tdata = {junk(), junk()};
    s_axis_pix_tuser = junk() % 5 == 0;
    s_axis_pix_tlast = junk() % 5 == 0;
    @(negedge clk);
  endtask

  bit pix_event[EVENTS];
  bit apb_event[EVENTS];
  bit pix_done = 1'b0;
  bit apb_done = 1'b0;

  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic quiet_wait(int length);
    int quiet;
    quiet = 0;
    while (quiet < length) begin
      quiet = rtl_tvalid === 1'b1 ? 0 : quiet + 1;
      pixel_idle();
    end
  endtask

  initial begin : pixel_driver
    int position;
    logic [63:0] command;
    logic [7:0] op;
    logic [7:0] flags;
    int argument;
    int count;
    position = 0;
    wait (started);
    @(negedge clk);
    while (!pix_done) begin
      command = stream_mem[position];
      if ($isunknown(command)) fail($sformatf("pixel command %0d unknown", position));
      position++;
      op = command[63:56];
      flags = command[55:48];
      argument = int'(command[47:24]);
      count = int'(command[23:0]);
      case (op)
        PIX_LINE: begin
          for (int b = 0; b < count; b++) begin
            s_axis_pix_tdata = pixel_mem[argument + b];
            s_axis_pix_tvalid = 1'b1;
            s_axis_pix_tuser = flags[0] && b == 0;
            s_axis_pix_tlast = flags[1] && b == count - 1;
            @(negedge clk);
          end
          s_axis_pix_tvalid = 1'b0;
          s_axis_pix_tuser = 1'b0;
          s_axis_pix_tlast = 1'b0;
        end
        PIX_IDLE: repeat (count) pixel_idle();
        PIX_SIGNAL: pix_event[count] = 1'b1;
        PIX_WAIT: while (!apb_event[count]) pixel_idle();
        PIX_TREADY: begin
          tready_mode = count & 3;
          tready_percent = argument;
        end
        PIX_CORE_RESET: begin
          fork
            core_reset_pulse(count);
          join_none
        end
        PIX_WAIT_QUIET: quiet_wait(count);
        PIX_END: pix_done = 1'b1;
        default: fail($sformatf("pixel command %0d has unknown op %02h", position - 1, op));
      endcase
    end
  end

  // APB requester: setup and access phases start on falling edges of pclk
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    for (int waited = 0; rtl_pready !== 1'b1; waited++) begin
      if (waited == 16) fail($sformatf("pready %b for 16 cycles at 0x%03h", rtl_pready, address));
      @(posedge pclk);
    end
    rdata = rtl_prdata;
    error = rtl_pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin : apb_driver
    int position;
    logic [95:0] command;
    logic [7:0] op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] data2;
    logic [31:0] rdata;
    logic error;
    int polls;
    position = 0;
    wait (started);
    while (!apb_done) begin
      command = apb_mem[position];
      if ($isunknown(command)) fail($sformatf("APB command %0d unknown", position));
      position++;
      op = command[95:88];
      address = command[75:64];
      data = command[63:32];
      data2 = command[31:0];
      case (op)
        APB_WRITE: apb_transfer(1'b1, address, data, rdata, error);
        APB_READ: apb_transfer(1'b0, address, 32'h0, rdata, error);
        APB_POLL: begin
          polls = 0;
          do begin
            apb_transfer(1'b0, address, 32'h0, rdata, error);
            polls++;
            if (polls > POLL_LIMIT)
              fail($sformatf("poll of 0x%03h: %08h never matched %08h under %08h", address, rdata, data, data2));
          end while ((rdata & data2) !== (data & data2));
        end
        APB_SIGNAL: apb_event[data[5:0]] = 1'b1;
        APB_WAIT: while (!pix_event[data[5:0]]) @(negedge pclk);
        APB_IDLE: repeat (data) @(negedge pclk);
        APB_RESET: begin
          @(negedge pclk);
          presetn = 1'b0;
          repeat (data) @(negedge pclk);
          presetn = 1'b1;
        end
        APB_END: apb_done = 1'b1;
        default: fail($sformatf("APB command %0d has unknown op %02h", position - 1, op));
      endcase
    end
  end

  // Power-up: both resets low from time 0 and released as the bench releases
  // them, the core first while the APB side is still in reset
  initial begin
    $timeformat(-9, 3, " ns", 0);
    stream_mem[0] = 'x;
    apb_mem[0] = 'x;
    $readmemh({stream_dir, "/stream.mem"}, stream_mem);
    $readmemh({stream_dir, "/pixels.mem"}, pixel_mem);
    $readmemh({stream_dir, "/apb.mem"}, apb_mem);
    if ($isunknown(stream_mem[0]) || $isunknown(apb_mem[0])) fail({"stream files missing or empty in ", stream_dir});

    repeat (4) @(negedge pclk);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    started = 1'b1;

    wait (pix_done && apb_done);
    repeat (8) @(negedge pclk);
    finished = 1'b1;

    $display("COUNT clk_cycles %0d", compared_clk);
    $display("COUNT pclk_cycles %0d", compared_pclk);
    $display("COUNT record_beats %0d", record_beats);
    $display("COUNT frame_end_beats %0d", frame_end_beats);
    $display("COUNT pixel_beats %0d", pixel_beats);
    $display("COUNT frames_started %0d", frames_started);
    $display("COUNT full_lines %0d", full_lines);
    $display("COUNT wide_commits %0d", wide_commits);
    $display("COUNT stall_cycles %0d", stall_cycles);
    $display("COUNT long_stalls %0d", long_stalls);
    $display("COUNT frame_end_drops %0d", frame_end_drops);
    $display("COUNT dropped_records_read %0d", dropped_records_read);
    $display("COUNT dropped_frames_read %0d", dropped_frames_read);
    $display("COUNT core_resets %0d", core_resets);
    $display("COUNT long_line_resets %0d", long_line_resets);
    $display("COUNT frames_after_reset %0d", frames_after_reset);
    $display("COUNT mid_line_tusers %0d", mid_line_tusers);
    $display("COUNT apb_writes %0d", apb_writes);
    $display("COUNT traffic_writes %0d", traffic_writes);
    $display("COUNT commits %0d", commits);
    $display("COUNT traffic_commits %0d", traffic_commits);
    $display("COUNT apb_resets %0d", apb_resets);
    $display("COUNT traffic_apb_resets %0d", traffic_apb_resets);
    $display("COUNT refused_transfers %0d", refused_transfers);
    $display("PASSED: every output equal on %0d clk and %0d pclk cycles", compared_clk, compared_pclk);
    $finish;
  end

endmodule
