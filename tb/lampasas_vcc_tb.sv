`timescale 1ns / 1ps

// Self-checking testbench of lampasas_vcc. Each run replays one case from
// build/v1_3/tests/cases/NAME (+test=NAME): a pixel command list on clk, an
// APB command list on pclk, the pixel words, and the record beats expected in
// order. The two lists meet only at numbered events, so a run is the same at
// any clock period or pclk phase. +then=NAME,NAME,... replays more cases in
// the same run, each from both resets as at power-up.
module lampasas_vcc_tb;

  // Case files
  localparam int STREAM_DEPTH = 1 << 16;
  localparam int PIXEL_DEPTH = 1 << 17;
  localparam int APB_DEPTH = 1 << 12;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int BEAT_DEPTH = 1 << 17;
  localparam int EVENTS = 256;

  // Pixel commands: op 63:56, flags 55:48, argument 47:24, count 23:0
  localparam logic [7:0] PIX_LINE = 8'h01;
  localparam logic [7:0] PIX_IDLE = 8'h02;
  localparam logic [7:0] PIX_SIGNAL = 8'h03;
  localparam logic [7:0] PIX_WAIT = 8'h04;
  localparam logic [7:0] PIX_TREADY = 8'h05;
  localparam logic [7:0] PIX_CORE_RESET = 8'h06;
  localparam logic [7:0] PIX_WAIT_QUIET = 8'h07;
  localparam logic [7:0] PIX_MODE = 8'h08;
  localparam logic [7:0] PIX_WAIT_FRAMES = 8'h09;
  localparam logic [7:0] PIX_END = 8'hFF;

  // APB commands: op 95:88, flags 87:80, address 79:64, data 63:32, data2 31:0
  localparam logic [7:0] APB_WRITE = 8'h01;
  localparam logic [7:0] APB_READ = 8'h02;
  localparam logic [7:0] APB_POLL = 8'h03;
  localparam logic [7:0] APB_SIGNAL = 8'h04;
  localparam logic [7:0] APB_WAIT = 8'h05;
  localparam logic [7:0] APB_IDLE = 8'h06;
  localparam logic [7:0] APB_RESET = 8'h07;
  localparam logic [7:0] APB_READ_DROPS = 8'h08;
  localparam logic [7:0] APB_RETRY = 8'h09;
  localparam logic [7:0] APB_END = 8'hFF;

  // Expected beats: data 63:0, completing beat + 1 87:64, tlast 88, last
  // site of a row 89, core reset marker 90, world 92:91, end of list 93,
  // don't-care bits 159:96
  localparam int E_LAST = 88;
  localparam int E_LAST_SITE = 89;
  localparam int E_MARKER = 90;
  localparam int E_END = 93;
  localparam int E_LATE = 94;

  localparam int MAX_LATENCY = 24;
  localparam int POLL_LIMIT = 4000;
  localparam longint DRAIN_LIMIT = 50000;
  localparam int QUIET_END = 500;

  logic [63:0] stream_mem[STREAM_DEPTH];
  logic [63:0] pixel_mem[PIXEL_DEPTH];
  logic [95:0] apb_mem[APB_DEPTH];
  logic [159:0] expect_mem[EXPECT_DEPTH];
  longint beat_cycle[BEAT_DEPTH];

  // Device under test
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [63:0] s_axis_pix_tdata;
  logic s_axis_pix_tvalid;
  logic s_axis_pix_tuser;
  logic s_axis_pix_tlast;
  logic [63:0] m_axis_rec_tdata;
  logic m_axis_rec_tvalid;
  logic m_axis_rec_tlast;
  logic m_axis_rec_tready;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lampasas_vcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_rec_tdata(m_axis_rec_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tlast(m_axis_rec_tlast),
    .m_axis_rec_tready(m_axis_rec_tready),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  string case_names[$];
  int seed;
  real period_ns;
  realtime clk_high;
  realtime clk_low;
  realtime pclk_phase;
  bit started;
  bit finished;
  longint cycle;
  longint pcycle;
  longint watchdog_cycles;
  bit lossy;
  bit measure_rate;
  bit trace;
  int unsigned random_state;
  int unsigned junk_state;

  // Never returns, so that no caller loops on after a failure
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $realtime);
      $finish;
    end
    forever #1000;
  endtask

  initial begin
    string chain;
    int start;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_pix_tdata = '0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
    m_axis_rec_tready = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    started = 1'b0;
    finished = 1'b0;
    cycle = 0;
    pcycle = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_names.push_back(test_name);
    if ($value$plusargs("then=%s", chain)) begin
      start = 0;
      for (int i = 0; i <= chain.len(); i++) begin
        if (i == chain.len() || chain[i] == ",") begin
          if (i > start) case_names.push_back(chain.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    junk_state = 32'h7F4A_7C15 ^ (seed * 32'h0001_0003 + 1);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high = period_ns / 2.0;
    clk_low = period_ns - clk_high;
    pclk_phase = 0.1 + ((seed * 37) % 97) * 0.1;

    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(pclk_phase);
        forever #5.0 pclk = ~pclk;
      end
    join_none

    run_latency_max = -1;
    for (int i = 0; i < case_names.size(); i++) run_case(case_names[i], i == 0);

    // Latency over every case of the run that had no backpressure
    if (run_latency_max >= 0) $display("FIGURE latency_cycles %0d", run_latency_max);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  always @(posedge clk) begin
    if (started && cycle > watchdog_cycles) fail("watchdog: case did not finish");
  end

  // Events between the two command lists
  bit pix_event[EVENTS];
  bit apb_event[EVENTS];
  bit pix_done;
  bit apb_done;

  // Core reset pulses
  bit core_in_reset;
  longint core_reset_fall;
  longint core_reset_rise;

  // Record matching. An APB reset may drop a pending commit, so a case can
  // list both outcomes of one stretch, as world 1 (old settings) and world 2
  // (committed ones). Both are followed until one of them mismatches, and
  // both come back at the next entry they share.
  int expect_pos[2];
  bit alive[2];
  string dead_reason[2];
  int lossy_pos;
  bit lossy_frame_seen;
  int frame_drops;
  int dropped_records_seen;
  int dropped_frames_seen;
  int beats_taken;
  int frames_taken;

  // Latency and rate
  int run_latency_max;
  int latency_max;
  int latency_group;
  int latency_last_site;
  int run_length;
  int run_sites;
  int run_first_sites;
  int run_last_sites;
  int best_run_length;
  real best_run_rate;
  longint last_take_cycle;

  function automatic string pick(bit condition, string yes, string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic logic [63:0] expect_data(int index);
    return expect_mem[index][63:0];
  endfunction

  function automatic logic [63:0] expect_dontcare(int index);
    return expect_mem[index][159:96];
  endfunction

  function automatic int expect_world(int index);
    return int'(expect_mem[index][92:91]);
  endfunction

  function automatic bit expect_flag(int index, int bit_number);
    return expect_mem[index][bit_number];
  endfunction

  function automatic bit beat_matches(int index, logic [63:0] data, logic last);
    logic [63:0] difference;
    difference = (data ^ expect_data(index)) & ~expect_dontcare(index);
    return (difference === 64'd0) && (last === expect_flag(index, E_LAST));
  endfunction

  function automatic string describe(int index);
    return $sformatf("entry %0d: %016h%s (don't care %016h)", index, expect_data(index),
                     pick(expect_flag(index, E_LAST), " tlast", ""), expect_dontcare(index));
  endfunction

  // Skips the other world's entries
  function automatic int normalize(int position, int world);
    while (!expect_flag(position, E_END) && expect_world(position) != 0 && expect_world(position) != world + 1)
      position++;
    return position;
  endfunction

  // Worlds that agree again at a shared entry come back to life
  task automatic revive();
    int position;
    bit agree;
    agree = 1'b1;
    position = -1;
    for (int w = 0; w < 2; w++) begin
      if (alive[w]) begin
        expect_pos[w] = normalize(expect_pos[w], w);
        if (position < 0) position = expect_pos[w];
        else if (position != expect_pos[w]) agree = 1'b0;
      end
    end
    if (agree && position >= 0 && (expect_flag(position, E_END) || expect_world(position) == 0)) begin
      for (int w = 0; w < 2; w++) begin
        alive[w] = 1'b1;
        expect_pos[w] = position;
      end
    end
  endtask

  task automatic note_latency(int index, longint first_valid);
    int latency;
    longint completing;
    completing = longint'(expect_mem[index][87:64]);
    if (lossy || completing == 0) return;
    latency = int'(first_valid - beat_cycle[int'(completing) - 1]);
    if (latency > MAX_LATENCY) fail($sformatf("latency %0d cycles above %0d for %s", latency, MAX_LATENCY, describe(index)));
    if (latency > latency_max) latency_max = latency;
    if (latency > run_latency_max) run_latency_max = latency;

    // A record whose completing site was placed a cycle after its beat leaves
    // exactly one cycle later than the others
    if (expect_flag(index, E_LATE)) latency--;
    if (expect_flag(index, E_LAST_SITE)) begin
      if (latency_last_site < 0) latency_last_site = latency;
      else if (latency != latency_last_site)
        fail($sformatf("last-site latency %0d cycles, earlier %0d, for %s", latency, latency_last_site, describe(index)));
    end else begin
      if (latency_group < 0) latency_group = latency;
      else if (latency != latency_group)
        fail($sformatf("latency %0d cycles, earlier %0d, for %s", latency, latency_group, describe(index)));
    end
  endtask

  // A record beat has no count: its sites fill slots 0 upward, and an absent
  // slot reads all zero, which a present site never does
  function automatic int record_sites(logic [63:0] data);
    if (data[44:30] != 15'd0) return 3;
    if (data[29:15] != 15'd0) return 2;
    return 1;
  endfunction

  // Runs of back-to-back record beats that pixel beats complete, so not the flush row's
  task automatic note_rate(logic [63:0] data, logic last, bit from_line);
    int sites;
    real rate;
    sites = last ? 0 : record_sites(data);
    if (!from_line) begin
      run_length = 0;
      return;
    end
    if (!last && run_length > 0 && cycle == last_take_cycle + 1) begin
      run_length++;
      run_sites += sites;
      run_last_sites = sites;
    end else begin
      run_length = last ? 0 : 1;
      run_sites = sites;
      run_first_sites = sites;
      run_last_sites = sites;
    end
    last_take_cycle = cycle;
    if (run_length >= 3 && run_length > best_run_length) begin
      rate = real'(run_sites - run_first_sites - run_last_sites) / real'(run_length - 2);
      best_run_length = run_length;
      best_run_rate = rate;
    end
  endtask

  // Bits 63:56 of a frame-end beat must count the record beats skipped in the
  // list since the frame-end beat before it, whether that one arrived or was
  // lost with its frame
  task automatic take_lossy(logic [63:0] data, logic last);
    int count;
    forever begin
      if (expect_flag(lossy_pos, E_END)) fail($sformatf("extra beat %016h%s", data, pick(last, " tlast", "")));
      if (expect_flag(lossy_pos, E_MARKER))
        fail($sformatf("beat %016h%s where a core reset was due", data, pick(last, " tlast", "")));
      if (beat_matches(lossy_pos, last ? {8'h00, data[55:0]} : data, last)) begin
        if (last) begin
          count = frame_drops > 255 ? 255 : frame_drops;
          if (data[63:56] !== 8'(count))
            fail($sformatf("frame-end beat %016h gives %0d dropped record beats in bits 63:56, but %0d of its frame were lost",
                           data, data[63:56], frame_drops));
          frame_drops = 0;
        end
        lossy_frame_seen = !last;
        lossy_pos++;
        return;
      end
      if (!expect_flag(lossy_pos, E_LAST)) begin
        dropped_records_seen++;
        frame_drops++;
      end else if (lossy_frame_seen) begin
        fail($sformatf("beat %016h%s where the frame's own frame-end beat was due, %s", data,
                       pick(last, " tlast", ""), describe(lossy_pos)));
      end else begin
        dropped_frames_seen++;
        frame_drops = 0;
      end
      lossy_pos++;
    end
  endtask

  task automatic take_beat(logic [63:0] data, logic last, longint first_valid);
    int matched;
    matched = -1;
    beats_taken++;
    if (trace) $display("beat %0d %016h %0d cycle %0d", beats_taken, data, last, first_valid);
    if (last) frames_taken++;
    if (lossy) begin
      take_lossy(data, last);
      return;
    end
    for (int w = 0; w < 2; w++) begin
      if (alive[w]) begin
        expect_pos[w] = normalize(expect_pos[w], w);
        if (expect_flag(expect_pos[w], E_END)) begin
          alive[w] = 1'b0;
          dead_reason[w] = "no more beats expected";
        end else if (expect_flag(expect_pos[w], E_MARKER)) begin
          alive[w] = 1'b0;
          dead_reason[w] = "a core reset was due before this beat";
        end else if (beat_matches(expect_pos[w], data, last)) begin
          if (matched < 0) matched = expect_pos[w];
          expect_pos[w]++;
        end else begin
          alive[w] = 1'b0;
          dead_reason[w] = describe(expect_pos[w]);
          if (trace) $display("world %0d left at beat %0d", w + 1, beats_taken);
        end
      end
    end
    if (matched < 0) begin
      fail($sformatf("beat %0d %016h%s unexpected; expected %s%s", beats_taken, data, pick(last, " tlast", ""),
                     dead_reason[0], pick(dead_reason[1] != dead_reason[0], {" or ", dead_reason[1]}, "")));
    end
    note_latency(matched, first_valid);
    if (measure_rate) note_rate(data, last, expect_mem[matched][87:64] != 0);
    revive();
  endtask

  // A core reset loses the rest of the frame in flight: once rst_n is high
  // again, matching goes on after the marker that closes that frame's beats.
  // Beats lost to the reset are not drops, and the drop counts start again.
  task automatic skip_to_marker();
    int position;
    if (lossy) begin
      while (!expect_flag(lossy_pos, E_END) && !expect_flag(lossy_pos, E_MARKER)) lossy_pos++;
      if (expect_flag(lossy_pos, E_END)) fail("core reset with no marker in the expected list");
      lossy_pos++;
      lossy_frame_seen = 1'b0;
      frame_drops = 0;
      dropped_records_seen = 0;
      dropped_frames_seen = 0;
      return;
    end
    position = alive[0] ? expect_pos[0] : expect_pos[1];
    while (!expect_flag(position, E_END) && !expect_flag(position, E_MARKER)) position++;
    if (expect_flag(position, E_END)) fail("core reset with no marker in the expected list");
    for (int w = 0; w < 2; w++) begin
      alive[w] = 1'b1;
      expect_pos[w] = position + 1;
    end
  endtask

  function automatic bit expectations_done();
    if (lossy) return expect_flag(lossy_pos, E_END);
    for (int w = 0; w < 2; w++) begin
      if (alive[w] && expect_flag(normalize(expect_pos[w], w), E_END)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string next_expected();
    if (lossy) return describe(lossy_pos);
    return describe(normalize(alive[0] ? expect_pos[0] : expect_pos[1], alive[0] ? 0 : 1));
  endfunction

  // Record port monitor
  bit previous_stalled;
  logic [63:0] previous_data;
  logic previous_last;
  longint valid_since;
  int quiet_cycles;
  int tready_mode;
  int tready_percent;

  function automatic bit random_percent(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (started && !finished) begin
      if (core_in_reset && cycle >= core_reset_fall + 4 && m_axis_rec_tvalid !== 1'b0)
        fail("m_axis_rec_tvalid not low during core reset");
      if ($isunknown(m_axis_rec_tvalid)) fail("m_axis_rec_tvalid unknown");
      if (m_axis_rec_tvalid) begin
        quiet_cycles = 0;
        if (previous_stalled && !core_in_reset && (m_axis_rec_tdata !== previous_data || m_axis_rec_tlast !== previous_last))
          fail($sformatf("record beat changed before it was taken: %016h to %016h", previous_data, m_axis_rec_tdata));
        if (!previous_stalled) valid_since = cycle;
        if (m_axis_rec_tready) begin
          take_beat(m_axis_rec_tdata, m_axis_rec_tlast, valid_since);
          previous_stalled = 1'b0;
        end else begin
          previous_stalled = 1'b1;
          previous_data = m_axis_rec_tdata;
          previous_last = m_axis_rec_tlast;
        end
      end else begin
        if (previous_stalled && !core_in_reset && cycle > core_reset_rise + 4)
          fail("m_axis_rec_tvalid fell before the beat was taken");
        previous_stalled = 1'b0;
        quiet_cycles++;
      end
    end
  end

  always @(posedge clk) begin
    case (tready_mode)
      0: m_axis_rec_tready <= 1'b0;
      1: m_axis_rec_tready <= 1'b1;
      default: m_axis_rec_tready <= random_percent(tready_percent);
    endcase
  end

  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_fall = cycle;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise = cycle;
    core_in_reset = 1'b0;
    skip_to_marker();
  endtask

  // Pixel stream. Between beats tdata, tuser and tlast carry junk, which the
  // block must ignore while tvalid is low.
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

  initial begin : pixel_driver
    int position;
    int beat_count;
    logic [63:0] command;
    logic [7:0] op;
    logic [7:0] flags;
    int argument;
    int count;
    longint wait_start;
    position = 0;
    beat_count = 0;
    wait (started);
    @(negedge clk);
    forever begin
      command = stream_mem[position];
      if ($isunknown(command)) fail($sformatf("stream command %0d unknown", position));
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
            if (beat_count >= BEAT_DEPTH) fail("more pixel beats than the bench can time");
            beat_cycle[beat_count] = cycle;
            beat_count++;
            @(negedge clk);
          end
          s_axis_pix_tvalid = 1'b0;
          s_axis_pix_tuser = 1'b0;
          s_axis_pix_tlast = 1'b0;
        end
        PIX_IDLE: repeat (count) pixel_idle();
        PIX_SIGNAL: pix_event[count] = 1'b1;
        PIX_WAIT: begin
          while (!apb_event[count]) pixel_idle();
        end
        PIX_TREADY: begin
          tready_mode = count & 3;
          tready_percent = argument;
        end
        PIX_CORE_RESET: begin
          fork
            core_reset_pulse(count);
          join_none
        end
        PIX_WAIT_QUIET: begin
          while (quiet_cycles < count) pixel_idle();
        end
        PIX_WAIT_FRAMES: begin
          wait_start = cycle;
          while (frames_taken < count) begin
            if (cycle > wait_start + DRAIN_LIMIT) fail($sformatf("frame-end beat %0d never came", count));
            pixel_idle();
          end
        end
        PIX_MODE: begin
          lossy = flags[0];
          measure_rate = flags[1];
          watchdog_cycles = cycle + longint'(argument) * 1024;
        end
        PIX_END: begin
          pix_done = 1'b1;
          wait (!started);
          wait (started);
          position = 0;
          beat_count = 0;
          @(negedge clk);
        end
        default: fail($sformatf("stream command %0d has unknown op %02h", position - 1, op));
      endcase
    end
  end

  // APB requester
  longint apb_reset_rise;
  int alternative;

  // Setup and access phases start on falling edges; pready is sampled on rising ones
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
    while (pready !== 1'b1) begin
      if (pcycle > apb_reset_rise + 6)
        fail($sformatf("pready %b in the access phase of %s 0x%03h", pready, pick(write, "write", "read"), address));
      @(posedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    if ($isunknown(error) || (!write && $isunknown(rdata)))
      fail($sformatf("unknown pslverr or prdata on %s 0x%03h", pick(write, "write", "read"), address));
  endtask

  task automatic apb_release_bus();
    if (psel) begin
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  longint presetn_fall;

  always @(posedge pclk) begin
    if (started && !finished && !presetn && pcycle > presetn_fall + 3 && pready !== 1'b0)
      fail("pready not low during APB reset");
  end

  initial begin : apb_driver
    int position;
    logic [95:0] command;
    logic [7:0] op;
    logic [7:0] flags;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] data2;
    logic [31:0] rdata;
    logic error;
    logic [31:0] want;
    int polls;
    position = 0;
    wait (started);
    forever begin
      command = apb_mem[position];
      if ($isunknown(command)) fail($sformatf("APB command %0d unknown", position));
      position++;
      op = command[95:88];
      flags = command[87:80];
      address = command[75:64];
      data = command[63:32];
      data2 = command[31:0];
      if (op != APB_WRITE && op != APB_READ && op != APB_POLL && op != APB_READ_DROPS && op != APB_RETRY)
        apb_release_bus();
      case (op)
        APB_WRITE: begin
          apb_transfer(1'b1, address, data, rdata, error);
          if (error !== flags[0])
            fail($sformatf("write 0x%03h = %08h: pslverr %b, expected %b", address, data, error, flags[0]));
        end
        APB_READ: begin
          apb_transfer(1'b0, address, 32'h0, rdata, error);
          if (error !== 1'b0) fail($sformatf("read 0x%03h: pslverr", address));
          if (address[11:2] == 10'd0 && rdata[31:8] !== 24'h4C5604)
            fail($sformatf("ID reads %08h, expected version 4 (4c5604xx)", rdata));
          if (flags[1]) begin
            if (rdata === data) alternative = 0;
            else if (rdata === data2) alternative = 1;
            else fail($sformatf("read 0x%03h = %08h, expected %08h or %08h", address, rdata, data, data2));
          end else begin
            want = (flags[2] && alternative == 1) ? data2 : data;
            if (rdata !== want) fail($sformatf("read 0x%03h = %08h, expected %08h", address, rdata, want));
          end
        end
        APB_POLL: begin
          polls = 0;
          do begin
            apb_transfer(1'b0, address, 32'h0, rdata, error);
            polls++;
            if (polls > POLL_LIMIT)
              fail($sformatf("poll of 0x%03h: %08h never matched %08h under %08h", address, rdata, data, data2));
          end while ((rdata & data2) !== (data & data2));
        end
        // Back-to-back writes until one completes without pslverr
        APB_RETRY: begin
          polls = 0;
          do begin
            apb_transfer(1'b1, address, data, rdata, error);
            polls++;
            if (polls > POLL_LIMIT) fail($sformatf("write 0x%03h = %08h refused %0d times", address, data, polls));
          end while (error === 1'b1);
        end
        APB_SIGNAL: apb_event[data[7:0]] = 1'b1;
        APB_WAIT: begin
          while (!pix_event[data[7:0]]) @(negedge pclk);
        end
        APB_IDLE: repeat (data) @(negedge pclk);
        APB_RESET: begin
          @(negedge pclk);
          presetn = 1'b0;
          presetn_fall = pcycle;
          repeat (data) @(negedge pclk);
          presetn = 1'b1;
          apb_reset_rise = pcycle;
        end
        APB_READ_DROPS: begin
          apb_transfer(1'b0, address, 32'h0, rdata, error);
          want = data[0] ? dropped_frames_seen : dropped_records_seen;
          if (want > 65535) want = 65535;
          if (error !== 1'b0 || rdata !== want)
            fail($sformatf("read 0x%03h = %08h, but %0d %s were lost", address, rdata, want,
                           pick(data[0], "frames", "record beats")));
        end
        APB_END: begin
          apb_release_bus();
          apb_done = 1'b1;
          wait (!started);
          wait (started);
          position = 0;
        end
        default: fail($sformatf("APB command %0d has unknown op %02h", position - 1, op));
      endcase
    end
  end

  // Bench state at the start of a case
  task automatic clear_case_state();
    for (int i = 0; i < EVENTS; i++) begin
      pix_event[i] = 1'b0;
      apb_event[i] = 1'b0;
    end
    pix_done = 1'b0;
    apb_done = 1'b0;
    lossy = 1'b0;
    measure_rate = 1'b0;
    watchdog_cycles = cycle + 2_000_000;
    core_in_reset = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    expect_pos[0] = 0;
    expect_pos[1] = 0;
    alive[0] = 1'b1;
    alive[1] = 1'b1;
    dead_reason[0] = "";
    dead_reason[1] = "";
    lossy_pos = 0;
    lossy_frame_seen = 1'b0;
    frame_drops = 0;
    dropped_records_seen = 0;
    dropped_frames_seen = 0;
    beats_taken = 0;
    frames_taken = 0;
    latency_max = -1;
    latency_group = -1;
    latency_last_site = -1;
    run_length = 0;
    run_sites = 0;
    run_first_sites = 0;
    run_last_sites = 0;
    best_run_length = 0;
    best_run_rate = 0.0;
    last_take_cycle = -10;
    previous_stalled = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    valid_since = 0;
    quiet_cycles = 0;
    tready_mode = 1;
    tready_percent = 50;
    apb_reset_rise = -100;
    presetn_fall = 0;
    alternative = 0;
  endtask

  // One case: its files, both resets, the two command lists, then the closing checks
  task automatic run_case(string name, bit first);
    longint drain_start;
    test_name = name;
    case_dir = {"build/v1_3/tests/cases/", name};
    $display("run %s, seed %0d, clk period %0.3f ns", name, seed, period_ns);

    // A missing file would leave the last case's words in place
    stream_mem[0] = '0;
    apb_mem[0] = '0;
    expect_mem[0] = '0;
    $readmemh({case_dir, "/stream.mem"}, stream_mem);
    $readmemh({case_dir, "/pixels.mem"}, pixel_mem);
    $readmemh({case_dir, "/apb.mem"}, apb_mem);
    $readmemh({case_dir, "/expect.mem"}, expect_mem);
    if (stream_mem[0][63:56] !== PIX_MODE || $isunknown(apb_mem[0]) || $isunknown(expect_mem[0]))
      fail({"case files missing or empty in ", case_dir});
    clear_case_state();

    // Both resets, released as at power-up: the core leaves reset only once
    // the APB side is in reset (Lampasas-VCC interface, Resets), and the pins
    // are then released apart, on their own clocks
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    started = 1'b1;

    wait (pix_done && apb_done);
    @(posedge clk);
    drain_start = cycle;
    while (!expectations_done()) begin
      if (cycle > drain_start + DRAIN_LIMIT) fail({"beats missing at the end; next ", next_expected()});
      @(posedge clk);
    end
    while (quiet_cycles < QUIET_END) @(posedge clk);
    if (lossy) $display("%0d beats taken, %0d record beats and %0d frames lost", beats_taken,
                        dropped_records_seen, dropped_frames_seen);
    else $display("%0d beats taken, %0d frames", beats_taken, frames_taken);
    if (measure_rate && best_run_length < 3) fail("no run of back-to-back record beats to measure");

    // Figures come from the run's first case alone
    if (first) begin
      $display("FIGURE cycles %0d", cycle);
      if (measure_rate) $display("FIGURE sites_per_cycle %0.3f", best_run_rate);
    end
    $display("case %s passed", name);
    started = 1'b0;
  endtask

endmodule
