`timescale 1ns / 1ps

// Commit handshake across a core or APB reset at each offset (checks/commit_resets)
module commit_resets_tb;

  localparam realtime CLK_PERIOD = 0.8;
  localparam realtime PCLK_HALF = 5.0;
  localparam int LINE_BEATS = 12;
  localparam int FRAME_LINES = 11;
  localparam int LINE_GAP = 30;
  localparam int FRAME_GAP = 80;
  localparam int POLL_LIMIT = 60;
  localparam int QUIET_PCLKS = 40;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_SITES = 12'h01C;
  localparam logic [11:0] ADDR_ROWS = 12'h020;
  localparam logic [11:0] ADDR_ROW_FIRST = 12'h024;
  localparam logic [11:0] ADDR_ROW_PITCH = 12'h028;
  localparam logic [11:0] ADDR_REPEAT = 12'h02C;

  localparam logic [11:0] SETUP_ADDRESS[7] = '{ADDR_SITES, ADDR_ROWS, ADDR_ROW_FIRST, ADDR_ROW_PITCH, ADDR_REPEAT,
                                                ADDR_CTRL, ADDR_COMMIT};
  localparam logic [31:0] SETUP_DATA[7] = '{9, 3, 2, 3, 1, 3, 1};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic [63:0] m_axis_rec_tdata;
  logic m_axis_rec_tvalid;
  logic m_axis_rec_tlast;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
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
    .m_axis_rec_tready(1'b1),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks. Two pclk periods are exactly 25 clk periods, so every second
  // pclk edge keeps its phase against clk.
  realtime pclk_phase;
  longint cycle = 0;
  longint pcycle = 0;

  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("pclk_phase_ps=%f", pclk_phase)) pclk_phase = 100.0;
    pclk_phase = pclk_phase / 1000.0;
    #(pclk_phase);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // Record port
  int records;
  int frame_ends;
  int last_column;

  always @(posedge clk) begin
    if (rst_n && m_axis_rec_tvalid === 1'b1) begin
      if (m_axis_rec_tlast) begin
        frame_ends++;
      end else begin
        records++;
        if (int'(m_axis_rec_tdata[54:46]) > last_column) last_column = int'(m_axis_rec_tdata[54:46]);
      end
    end
  end

  task automatic clear_port();
    records = 0;
    frame_ends = 0;
    last_column = -1;
  endtask

  // APB requester, with phases from falling edges as in the bench
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error, output logic ready);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    ready = pready;
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error);
    logic [31:0] rdata;
    logic ready;
    apb_transfer(1'b1, address, data, rdata, error, ready);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    logic error;
    logic ready;
    apb_transfer(1'b0, address, 32'h0, rdata, error, ready);
  endtask

  // COMMIT until bit 0 reads 0. Gives the pclk cycle of that read, or -1
  // after POLL_LIMIT reads of 1.
  task automatic poll_commit(output longint low_at);
    logic [31:0] rdata;
    low_at = -1;
    for (int reads = 0; reads < POLL_LIMIT; reads++) begin
      apb_read(ADDR_COMMIT, rdata);
      if (rdata[0] === 1'b0) begin
        low_at = pcycle;
        break;
      end
    end
  endtask

  // Pixel stream
  task automatic beat(logic [63:0] data, bit user, bit last);
    @(negedge clk);
    s_axis_pix_tdata = data;
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tuser = user;
    s_axis_pix_tlast = last;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_pix_tvalid = 1'b0;
      s_axis_pix_tuser = 1'b0;
      s_axis_pix_tlast = 1'b0;
    end
  endtask

  function automatic logic [63:0] pixels(int line, int index);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) word[8 * i +: 8] = 8'((line * 37 + (8 * index + i) * 11) % 200 + 20);
    return word;
  endfunction

  task automatic frame();
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int index = 0; index < LINE_BEATS; index++)
        beat(pixels(line, index), line == 0 && index == 0, index == LINE_BEATS - 1);
      idle(LINE_GAP);
    end
    idle(FRAME_GAP);
  endtask

  // Both resets as at power-up, SITES 9 committed to the disabled core and
  // one frame on it, then SITES 10 committed to wait for the next frame start
  task automatic start_running(output bit ok);
    logic error;
    longint low_at;

    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    ok = 1'b1;
    foreach (SETUP_ADDRESS[i]) begin
      apb_write(SETUP_ADDRESS[i], SETUP_DATA[i], error);
      ok &= !error;
    end
    poll_commit(low_at);
    ok &= low_at >= 0;

    clear_port();
    frame();
    frame();
    ok &= records > 0 && frame_ends >= 1 && last_column == 8;

    apb_write(ADDR_SITES, 10, error);
    ok &= !error;
    apb_write(ADDR_COMMIT, 1, error);
    ok &= !error;
    repeat (12) @(negedge pclk);
  endtask

  // The one-beat frame start that takes SITES 10, driven so that the edge
  // that samples tuser comes just after an even pclk edge
  event tuser_driven;
  event tuser_sampled;

  task automatic frame_start();
    do @(posedge pclk); while (pcycle % 2 != 0);
    beat(pixels(0, 0), 1'b1, 1'b1);
    -> tuser_driven;
    @(posedge clk);
    -> tuser_sampled;
    idle(1);
  endtask

  // Handshake levels as an edge samples them
  function automatic string levels();
    return $sformatf("request=%b released=%b seen=%b ack=%b pending=%b", dut.u_apb.commit_request,
                     dut.u_apb.commit_released, dut.u_config.request_sync, dut.u_config.commit_ack,
                     dut.u_apb.commit_pending);
  endfunction

  // Handshake times without a reset, in clk cycles after the tuser edge
  int handshake_end;

  task automatic baseline();
    bit ok;
    int take = -1;
    int ack_rise = -1;
    int request_fall = -1;
    int seen_fall = -1;
    int ack_fall = -1;
    longint low_at;

    handshake_end = -1;
    start_running(ok);
    fork
      frame_start();
      begin
        @(tuser_sampled);
        for (int offset = 1; offset < 400 && handshake_end < 0; offset++) begin
          @(posedge clk);
          #0.01;
          if (take < 0 && dut.u_config.take) take = offset;
          if (ack_rise < 0 && dut.u_config.commit_ack) ack_rise = offset;
          if (ack_rise >= 0 && request_fall < 0 && !dut.u_apb.commit_request) request_fall = offset;
          if (request_fall >= 0 && seen_fall < 0 && !dut.u_config.request_sync) seen_fall = offset;
          if (ack_rise >= 0 && ack_fall < 0 && !dut.u_config.commit_ack) ack_fall = offset;
          if (ack_rise >= 0 && !dut.u_apb.commit_pending) handshake_end = offset;
        end
      end
    join
    poll_commit(low_at);
    clear_port();
    frame();
    frame();
    $display("HANDSHAKE phase=%0.0f start=%0b take=%0d ack_rise=%0d request_fall=%0d seen_fall=%0d ack_fall=%0d end=%0d records=%0d ends=%0d column=%0d",
             pclk_phase * 1000.0, ok, take, ack_rise, request_fall, seen_fall, ack_fall, handshake_end, records,
             frame_ends, last_column);
  endtask

  // Core reset: rst_n low for two clk edges, the first of them offset cycles
  // after the tuser edge. The levels are those at the first edge on which the
  // synchronized reset acts.
  task automatic core_trial(int offset);
    bit ok;
    string state;
    logic [31:0] first_read;
    logic [31:0] last_read;
    longint released_at;
    longint low_at;

    start_running(ok);
    fork
      frame_start();
      begin
        @(tuser_driven);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        released_at = pcycle;
      end
      begin
        @(tuser_driven);
        @(posedge clk iff dut.core_rst_n === 1'b0);
        state = levels();
      end
    join

    // COMMIT at once, then until it reads 0, with no frame start meanwhile
    apb_read(ADDR_COMMIT, first_read);
    poll_commit(low_at);
    clear_port();
    frame();
    frame();
    apb_read(ADDR_COMMIT, last_read);
    $display("TRIAL core %0d phase=%0.0f start=%0b %s first=%0d low_after=%0d records=%0d ends=%0d column=%0d last=%0d",
             offset, pclk_phase * 1000.0, ok, state, first_read[0], low_at < 0 ? -1 : low_at - released_at,
             records, frame_ends, last_column, last_read[0]);
  endtask

  // APB reset: presetn low at one pclk edge, offset edges after the first
  // edge that follows the tuser edge, and the COMMIT write with its setup phase in the APB side's reset cycle
  // and its access phase in the first cycle after it
  task automatic apb_trial(int offset);
    bit ok;
    bit timing;
    string state;
    logic [31:0] rdata;
    logic [31:0] after_read;
    logic write_error;
    logic write_ready;
    longint write_at;
    longint low_at;
    int reads;
    int low_reads;
    int first_records;
    int first_ends;

    start_running(ok);
    timing = 1'b1;
    fork
      frame_start();
      begin
        @(tuser_sampled);
        repeat (offset) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        @(negedge pclk);
        presetn = 1'b1;
        fork
          apb_transfer(1'b1, ADDR_COMMIT, 32'h1, rdata, write_error, write_ready);
          begin
            @(posedge pclk iff dut.apb_rst_n === 1'b0);
            state = levels();
            timing &= psel && !penable;
            @(posedge pclk);
            timing &= dut.apb_rst_n === 1'b1 && psel && penable;
          end
        join
        write_at = pcycle;
      end
    join

    // No frame start for QUIET_PCLKS cycles
    reads = 0;
    low_reads = 0;
    while (pcycle < write_at + QUIET_PCLKS) begin
      apb_read(ADDR_COMMIT, rdata);
      reads++;
      if (rdata[0] !== 1'b1) low_reads++;
    end

    // The next frame start takes the reset values
    clear_port();
    frame();
    first_records = records;
    first_ends = frame_ends;
    apb_read(ADDR_COMMIT, after_read);
    poll_commit(low_at);
    clear_port();
    frame();
    frame();
    $display("TRIAL apb %0d phase=%0.0f start=%0b timing=%0b %s pslverr=%0b pready=%0b reads=%0d low_reads=%0d after=%0d low=%0b first_records=%0d first_ends=%0d records=%0d ends=%0d column=%0d",
             offset, pclk_phase * 1000.0, ok, timing, state, write_error, write_ready, reads, low_reads,
             after_read[0], low_at >= 0, first_records, first_ends, records, frame_ends, last_column);
  endtask

  // Sweeps from the tuser edge to margin clk cycles past the handshake's end
  int margin;
  int core_last;
  int apb_last;

  initial begin
    #(2ms);
    $display("SWEEP FAIL: time-out");
    $finish;
  end

  initial begin
    if (!$value$plusargs("margin=%d", margin)) margin = 30;
    baseline();
    if (handshake_end < 0) begin
      $display("SWEEP FAIL: the handshake did not end without a reset");
      $finish;
    end
    core_last = handshake_end + margin;
    apb_last = int'($ceil((handshake_end + margin) * CLK_PERIOD / (2.0 * PCLK_HALF)));
    if (!$test$plusargs("apb_only"))
      for (int offset = 0; offset <= core_last; offset++) core_trial(offset);
    if (!$test$plusargs("core_only"))
      for (int offset = 0; offset <= apb_last; offset++) apb_trial(offset);
    $display("SWEEP DONE core 0 to %0d, apb 0 to %0d", core_last, apb_last);
    $finish;
  end

endmodule
