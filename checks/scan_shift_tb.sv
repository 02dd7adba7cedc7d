`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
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

  // Random scan data on the register files' pins can read and write one
  // address on one edge, which their model reports as an error. The macros
  // hold no scan flops, so their writes are held off for the whole run.
  initial begin
    force dut.\u_line_buffers.u_line_0.u_macro .wen_in = 1'b0;
    force dut.\u_line_buffers.u_line_1.u_macro .wen_in = 1'b0;
    force dut.\u_line_buffers.u_line_2.u_macro .wen_in = 1'b0;
    force dut.\u_line_buffers.u_line_3.u_macro .wen_in = 1'b0;
    force dut.\u_gather.u_rowbuf_0.u_macro .wen_in = 1'b0;
    force dut.\u_gather.u_rowbuf_1.u_macro .wen_in = 1'b0;
  end

  // Shift clocks at 10 ns, clk for chains 0 to 6 and pclk for chain 7
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  int length [CHAINS];
  int longest;
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] next_state(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    int failed;
    int total;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan_shift: no +chain_length_%0d", chain);
        $fatal(1, "chain lengths missing");
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // Shift mode, resets released, functional inputs quiet
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_pix_tdata = '0;
    s_axis_pix_tvalid = 1'b0;
    s_axis_pix_tuser = 1'b0;
    s_axis_pix_tlast = 1'b0;
    m_axis_rec_tready = 1'b1;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_in = '0;

    // Fill every chain, then shift as many bits again. Bit n enters before
    // rising edge n + 1 and must reach scan_out after rising edge n + length,
    // inverted once for each flop, because the scan flops have QN only.
    total = 2 * longest + 16;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("scan_out[%0d] is %b after %0d shifts, expected %b", chain, scan_out[chain], cycle, expected);
            errors[chain]++;
          end
        end
        lfsr[chain] = next_state(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || unknowns[chain] || checked[chain] < length[chain]) begin
        failed++;
        $display("FAIL scan_chain_%0d: %0d flops, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                 errors[chain], checked[chain], unknowns[chain]);
      end else begin
        $display("PASS scan_chain_%0d: %0d flops, %0d bits shifted through", chain, length[chain], checked[chain]);
      end
    end
    if (failed)
      $fatal(1, "%0d of %0d scan chains failed", failed, CHAINS);
    $display("PASSED: %0d scan chains", CHAINS);
    $finish;
  end

endmodule
