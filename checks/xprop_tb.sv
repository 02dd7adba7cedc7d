`timescale 1ns / 1ps

// Control outputs of the RTL from an unknown start
module xprop_tb;

  localparam realtime CLK_PERIOD = 0.889ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam int RESET_CYCLES = 16;
  localparam int PRESETN_LEAD_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int LINE_BEATS = 128;
  localparam int FRAME_LINES = 22;
  localparam int CLOSE_LIMIT = 4000;

  // Full 1,024-pixel rows: 384 sites at the least pitch from pixel 3.0, so
  // the last two sites fall past the line end and are fill sites
  localparam logic [15:0] ORIGIN = 16'h00C0;
  localparam logic [15:0] PITCH = 16'h00AB;
  localparam logic [8:0] SITES = 9'd384;
  localparam int WIDE_COLUMN = 256;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_ORIGIN = 12'h010;
  localparam logic [11:0] ADDR_PITCH = 12'h014;
  localparam logic [11:0] ADDR_SITES = 12'h01C;
  localparam logic [11:0] ADDR_FRAME = 12'h080;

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
  logic m_axis_rec_tready = 1'b1;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lampasas_vcc dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_rec_tdata(m_axis_rec_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tlast(m_axis_rec_tlast),
    .m_axis_rec_tready(m_axis_rec_tready),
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // The RTL's assertions see unknown resets until the synchronizers have
  // filled, so they are switched on only once the core reset has taken hold.
  initial begin
    $assertoff;
    repeat (SETTLE_CYCLES) @(posedge clk);
    $asserton;
  end

  // pclk cycles with presetn low since it last fell
  int presetn_low_cycles = 0;
  always @(posedge pclk)
    presetn_low_cycles = presetn ? 0 : presetn_low_cycles + 1;

  // Output watch from a few cycles into reset
  longint core_cycle = 0;
  longint apb_cycle = 0;
  int unknowns = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int frame_ends = 0;
  int records = 0;
  int last_column = -1;
  bit done = 0;

  task automatic note_unknown(string name, logic value, string clock_name, longint cycle);
    if (unknowns < 8)
      $display("unknown %s = %b at %s cycle %0d (%0t)", name, value, clock_name, cycle, $realtime);
    unknowns++;
  endtask

  always @(negedge clk) begin
    core_cycle++;
    if (core_cycle > SETTLE_CYCLES && !done) begin
      core_checks++;
      if ($isunknown(m_axis_rec_tvalid))
        note_unknown("m_axis_rec_tvalid", m_axis_rec_tvalid, "clk", core_cycle);
      if ($isunknown(m_axis_rec_tlast))
        note_unknown("m_axis_rec_tlast", m_axis_rec_tlast, "clk", core_cycle);
      for (int chain = 0; chain < 7; chain++)
        if ($isunknown(scan_out[chain]))
          note_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk", core_cycle);
      if (m_axis_rec_tvalid === 1'b1 && m_axis_rec_tready) begin
        if (m_axis_rec_tlast === 1'b1)
          frame_ends++;
        else begin
          records++;
          if (!$isunknown(m_axis_rec_tdata[54:46]) && int'(m_axis_rec_tdata[54:46]) > last_column)
            last_column = int'(m_axis_rec_tdata[54:46]);
        end
      end
    end
  end

  always @(negedge pclk) begin
    apb_cycle++;
    if (apb_cycle > SETTLE_CYCLES && !done) begin
      apb_checks++;
      if ($isunknown(pready))
        note_unknown("pready", pready, "pclk", apb_cycle);
      if ($isunknown(pslverr))
        note_unknown("pslverr", pslverr, "pclk", apb_cycle);
      if ($isunknown(scan_out[7]))
        note_unknown("scan_out[7]", scan_out[7], "pclk", apb_cycle);
    end
  end

  // APB transfer
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : '0;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    for (int wait_cycles = 0; pready !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 16) begin
        $display("FAIL xprop: pready is %b for 16 cycles at 0x%03h", pready, address);
        $fatal(1, "no pready");
      end
      @(posedge pclk);
    end
    read_data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic commit();
    logic [31:0] value;
    apb_transfer(1, ADDR_COMMIT, 32'h1, value);
    for (int poll = 0; poll < 100; poll++) begin
      apb_transfer(0, ADDR_COMMIT, '0, value);
      if (value[1] !== 1'b0) begin
        $display("FAIL xprop: commit refused (COMMIT = %h)", value);
        $fatal(1, "commit refused");
      end
      if (value[0] === 1'b0)
        return;
    end
    $display("FAIL xprop: commit still pending after 100 reads (COMMIT = %h)", value);
    $fatal(1, "commit pending");
  endtask

  // Lines of 128 beats with a pixel ramp, one idle cycle between lines, and a
  // one-beat frame at the end, which closes the frame before it early
  task automatic send_frame(int lines);
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        @(negedge clk);
        s_axis_pix_tvalid = 1'b1;
        s_axis_pix_tuser = line == 0 && beat == 0;
        s_axis_pix_tlast = beat == LINE_BEATS - 1;
        for (int pixel = 0; pixel < 8; pixel++)
          s_axis_pix_tdata[8 * pixel +: 8] = 8'(3 * line + 8 * beat + pixel);
      end
      @(negedge clk);
      s_axis_pix_tvalid = 1'b0;
      s_axis_pix_tuser = 1'b0;
      s_axis_pix_tlast = 1'b0;
    end
    @(negedge clk);
    s_axis_pix_tvalid = 1'b1;
    s_axis_pix_tuser = 1'b1;
    s_axis_pix_tlast = 1'b1;
    @(negedge clk);
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int closed;

    $timeformat(-9, 3, " ns", 0);

    // Both resets from time 0. rst_n stays low until presetn has been low
    // for four pclk cycles, or the core could take the APB side's power-up
    // commit request.
    fork
      begin
        wait (presetn_low_cycles >= PRESETN_LEAD_CYCLES);
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);

    // Commit of the reset values, which leaves the core disabled and the frame ignored
    commit();
    send_frame(4);
    repeat (200) @(posedge clk);

    // Commit of ENABLE, REPORT_ALL and 384-site rows, then a short frame with every record reported
    apb_transfer(1, ADDR_ORIGIN, 32'(ORIGIN), value);
    apb_transfer(1, ADDR_PITCH, 32'(PITCH), value);
    apb_transfer(1, ADDR_SITES, 32'(SITES), value);
    apb_transfer(1, ADDR_CTRL, 32'h3, value);
    commit();
    send_frame(FRAME_LINES);
    for (closed = 0; closed < CLOSE_LIMIT && frame_ends == 0; closed++)
      @(posedge clk);
    repeat (200) @(posedge clk);
    apb_transfer(0, ADDR_FRAME, '0, value);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    done = 1;

    $display("Watched %0d clk and %0d pclk cycles, %0d record beats up to column %0d and %0d frame-end beats",
             core_checks, apb_checks, records, last_column, frame_ends);
    if (frame_ends == 0) begin
      $display("FAIL xprop: the short frame never closed within %0d cycles", CLOSE_LIMIT);
      $fatal(1, "no frame-end beat");
    end
    if (last_column < WIDE_COLUMN) begin
      $display("FAIL xprop: no record beat at column %0d or above, so the rows stopped short of the far half of the line",
               WIDE_COLUMN);
      $fatal(1, "short rows");
    end
    if (unknowns) begin
      $display("FAIL xprop: %0d unknown values on control outputs", unknowns);
      $fatal(1, "unknown control outputs");
    end
    $display("PASSED: control outputs known throughout");
    $finish;
  end

endmodule
