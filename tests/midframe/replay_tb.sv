`timescale 1ns / 1ps

// Replays a case in the bench's file format and logs every beat at the ports
module replay_tb;

  localparam int STREAM_DEPTH = 1 << 16;
  localparam int PIXEL_DEPTH = 1 << 17;
  localparam int APB_DEPTH = 1 << 12;
  localparam int EVENTS = 256;
  localparam int QUIET_END = 2000;
  localparam longint CYCLE_LIMIT = 1_000_000;

  // Pixel and APB commands, as in the bench
  localparam logic [7:0] PIX_LINE = 8'h01;
  localparam logic [7:0] PIX_IDLE = 8'h02;
  localparam logic [7:0] PIX_SIGNAL = 8'h03;
  localparam logic [7:0] PIX_WAIT = 8'h04;
  localparam logic [7:0] PIX_WAIT_QUIET = 8'h07;
  localparam logic [7:0] PIX_MODE = 8'h08;
  localparam logic [7:0] PIX_WAIT_FRAMES = 8'h09;
  localparam logic [7:0] PIX_END = 8'hFF;
  localparam logic [7:0] APB_WRITE = 8'h01;
  localparam logic [7:0] APB_READ = 8'h02;
  localparam logic [7:0] APB_POLL = 8'h03;
  localparam logic [7:0] APB_SIGNAL = 8'h04;
  localparam logic [7:0] APB_WAIT = 8'h05;
  localparam logic [7:0] APB_IDLE = 8'h06;
  localparam logic [7:0] APB_END = 8'hFF;

  logic [63:0] stream_mem[STREAM_DEPTH];
  logic [63:0] pixel_mem[PIXEL_DEPTH];
  logic [95:0] apb_mem[APB_DEPTH];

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #0.4445 clk = ~clk;
  always #5.0 pclk = ~pclk;

  longint cycle = 0;
  int beats_taken = 0;
  int frames_taken = 0;
  int beats_sent = 0;
  int quiet_cycles = 0;
  bit started = 1'b0;
  bit pix_done = 1'b0;
  bit apb_done = 1'b0;
  bit pix_event[EVENTS];
  bit apb_event[EVENTS];

  task automatic stop(string reason);
    $display("REPLAY FAIL %s (cycle %0d)", reason, cycle);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) stop("cycle limit");
  end

  // Record port
  always @(posedge clk) begin
    if (started) begin
      if ($isunknown(m_axis_rec_tvalid)) stop("m_axis_rec_tvalid unknown");
      if (m_axis_rec_tvalid) begin
        beats_taken++;
        frames_taken += m_axis_rec_tlast;
        quiet_cycles = 0;
        $display("BEAT %0d %0d %016h %0d", beats_taken, cycle, m_axis_rec_tdata, m_axis_rec_tlast);
      end else begin
        quiet_cycles++;
      end
    end
  end

  // Pixel stream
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
    forever begin
      command = stream_mem[position];
      if ($isunknown(command)) stop($sformatf("stream command %0d unknown", position));
      position++;
      op = command[63:56];
      flags = command[55:48];
      argument = int'(command[47:24]);
      count = int'(command[23:0]);
      case (op)
        PIX_MODE: ;
        PIX_LINE: begin
          for (int b = 0; b < count; b++) begin
            s_axis_pix_tdata = pixel_mem[argument + b];
            s_axis_pix_tvalid = 1'b1;
            s_axis_pix_tuser = flags[0] && b == 0;
            s_axis_pix_tlast = flags[1] && b == count - 1;
            $display("PIX %0d %0d", beats_sent, cycle);
            beats_sent++;
            @(negedge clk);
          end
          s_axis_pix_tvalid = 1'b0;
          s_axis_pix_tuser = 1'b0;
          s_axis_pix_tlast = 1'b0;
        end
        PIX_IDLE: repeat (count) @(negedge clk);
        PIX_SIGNAL: pix_event[count] = 1'b1;
        PIX_WAIT: while (!apb_event[count]) @(negedge clk);
        PIX_WAIT_QUIET: while (quiet_cycles < count) @(negedge clk);
        PIX_WAIT_FRAMES: while (frames_taken < count) @(negedge clk);
        PIX_END: begin
          pix_done = 1'b1;
          forever @(negedge clk);
        end
        default: stop($sformatf("stream command %0d has op %02h, which the replay does not take", position - 1, op));
      endcase
    end
  end

  // APB requester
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
    while (pready !== 1'b1) @(posedge pclk);
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, address, 32'h0, rdata, error);
  endtask

  initial begin : apb_driver
    int position;
    logic [95:0] command;
    logic [31:0] data;
    logic [31:0] data2;
    logic [31:0] rdata;
    logic error;
    position = 0;
    wait (started);
    forever begin
      command = apb_mem[position];
      if ($isunknown(command)) stop($sformatf("APB command %0d unknown", position));
      position++;
      data = command[63:32];
      data2 = command[31:0];
      case (command[95:88])
        APB_WRITE: begin
          apb_transfer(1'b1, command[75:64], data, rdata, error);
          $display("WRITE %03h %08h %0d", command[75:64], data, error);
        end
        APB_READ: begin
          apb_transfer(1'b0, command[75:64], 32'h0, rdata, error);
          $display("READ %03h %08h %0d", command[75:64], rdata, error);
        end
        APB_POLL: begin
          do apb_read(command[75:64], rdata);
          while ((rdata & data2) !== (data & data2));
        end
        APB_SIGNAL: apb_event[data[7:0]] = 1'b1;
        APB_WAIT: while (!pix_event[data[7:0]]) @(negedge pclk);
        APB_IDLE: repeat (data) @(negedge pclk);
        APB_END: begin
          apb_done = 1'b1;
          forever @(negedge pclk);
        end
        default: stop($sformatf("APB command %0d has op %02h, which the replay does not take", position - 1,
                                command[95:88]));
      endcase
    end
  end

  initial begin
    string folder;
    logic [31:0] value;
    if (!$value$plusargs("case=%s", folder)) stop("no +case=FOLDER");
    stream_mem[0] = '0;
    $readmemh({folder, "/stream.mem"}, stream_mem);
    $readmemh({folder, "/pixels.mem"}, pixel_mem);
    $readmemh({folder, "/apb.mem"}, apb_mem);
    if (stream_mem[0][63:56] !== PIX_MODE) stop({"no case files in ", folder});

    // Power-up order of the interface: rst_n is released once the APB side is in reset
    repeat (4) @(negedge pclk);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    started = 1'b1;

    // Both lists run out, then the port stays quiet for a while
    wait (pix_done && apb_done);
    while (quiet_cycles < QUIET_END) @(posedge clk);

    // Status once more after the wait
    for (int address = 12'h080; address <= 12'h094; address += 4) begin
      apb_read(12'(address), value);
      $display("STATUS %03h %08h", address, value);
    end
    $display("REPLAY DONE %0d beats sent, %0d beats taken, cycle %0d", beats_sent, beats_taken, cycle);
    $finish;
  end

endmodule
