`timescale 1ns / 1ps

`ifndef RAM_MODEL
`define RAM_MODEL fakeram7_256x256
`endif
`ifndef REGFILE_MODEL
`define REGFILE_MODEL fakeregfile_128x64
`endif

// Read ports of the macro models against the kit's definition
module macro_ports_tb;

  localparam realtime PERIOD = 1ns;
  localparam int IDLE_EDGES = 4;
  localparam logic [7:0] RAM_ADDRESSES [5] = '{8'h00, 8'h01, 8'h5A, 8'hA5, 8'hFF};
  localparam logic [6:0] REGFILE_ADDRESSES [5] = '{7'h00, 7'h01, 7'h2D, 7'h52, 7'h7F};

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic ram_enable = 1'b0;
  logic ram_write = 1'b0;
  logic [7:0] ram_address = '0;
  logic [255:0] ram_write_data = '0;
  logic [255:0] ram_read_data;

  `RAM_MODEL u_ram (
    .clk(clk),
    .ce_in(ram_enable),
    .we_in(ram_write),
    .addr_in(ram_address),
    .wd_in(ram_write_data),
    .rd_out(ram_read_data)
  );

  logic regfile_read = 1'b0;
  logic [6:0] regfile_read_address = '0;
  logic [63:0] regfile_read_data;
  logic regfile_write = 1'b0;
  logic [6:0] regfile_write_address = '0;
  logic [63:0] regfile_write_data = '0;
  logic [63:0] regfile_write_mask = '0;

  `REGFILE_MODEL u_regfile (
    .rclk(clk),
    .ren_in(regfile_read),
    .raddr_in(regfile_read_address),
    .rdata_out(regfile_read_data),
    .wclk(clk),
    .wen_in(regfile_write),
    .waddr_in(regfile_write_address),
    .wdata_in(regfile_write_data),
    .wmask_in(regfile_write_mask)
  );

  // Results by case
  bit two_state;
  string case_name;
  int case_errors;
  int cases_failed = 0;

  task automatic start_case(string name);
    case_name = name;
    case_errors = 0;
  endtask

  task automatic end_case(string description);
    if (case_errors == 0)
      $display("PASS macro_ports: %s: %s", case_name, description);
    else
      cases_failed++;
  endtask

  task automatic mismatch(string detail);
    if (case_errors < 4)
      $display("FAIL macro_ports: %s: %s", case_name, detail);
    case_errors++;
  endtask

  function automatic logic [255:0] ram_word(logic [7:0] address, int round);
    return {8{32'(address) * 32'h0101_0101 ^ 32'(round) * 32'h9E37_79B9}} ^ {8{32'h0F1E_2D3C}} << (8 * round);
  endfunction

  function automatic logic [63:0] regfile_word(logic [6:0] address, int round);
    return {2{32'(address) * 32'h0204_0810 ^ 32'(round) * 32'h7F4A_7C15}} ^ 64'hA5C3_0000_5A3C_FFFF;
  endfunction

  // One edge of each port, driven from one falling edge to the next, so that
  // consecutive calls give consecutive edges
  task automatic ram_edge(logic enable, logic write, logic [7:0] address, logic [255:0] data,
                          output logic [255:0] read_data);
    ram_enable = enable;
    ram_write = write;
    ram_address = address;
    ram_write_data = data;
    @(negedge clk);
    read_data = ram_read_data;
  endtask

  task automatic regfile_edge(logic read, logic [6:0] read_address, logic write, logic [6:0] write_address,
                              logic [63:0] data, logic [63:0] mask, output logic [63:0] read_data);
    regfile_read = read;
    regfile_read_address = read_address;
    regfile_write = write;
    regfile_write_address = write_address;
    regfile_write_data = data;
    regfile_write_mask = mask;
    @(negedge clk);
    read_data = regfile_read_data;
  endtask

  // Unknown data: every bit X in four states, and in two states a known word
  // other than the one the port held. An X in a two-state build fails, as the
  // comparison with the held word would then prove nothing.
  task automatic expect_unknown(string edge_name, logic [255:0] word, logic [255:0] held, int width);
    logic [255:0] mask = {256{1'b1}} >> (256 - width);
    logic unknown = two_state ? $isunknown(word & mask) || (word & mask) == (held & mask)
                              : (word & mask) !== ({256{1'bx}} & mask);
    if (unknown)
      mismatch($sformatf("%s gave %0h, where the port held %0h", edge_name, word & mask, held & mask));
  endtask

  task automatic expect_word(string edge_name, logic [255:0] word, logic [255:0] expected);
    if (word !== expected)
      mismatch($sformatf("%s gave %h, not %h", edge_name, word, expected));
  endtask

  task automatic check_ram();
    logic [255:0] word;
    logic [255:0] held;

    foreach (RAM_ADDRESSES[i])
      ram_edge(1'b1, 1'b1, RAM_ADDRESSES[i], ram_word(RAM_ADDRESSES[i], 0), word);

    start_case("ram_read");
    foreach (RAM_ADDRESSES[i]) begin
      ram_edge(1'b1, 1'b0, RAM_ADDRESSES[i], '0, word);
      expect_word($sformatf("read of %02h", RAM_ADDRESSES[i]), word, ram_word(RAM_ADDRESSES[i], 0));
    end
    end_case("a read returns the addressed word");

    // Each write follows a read of another address, so that the port holds
    // a word other than the one the write must return
    start_case("ram_write_old");
    foreach (RAM_ADDRESSES[i]) begin
      logic [7:0] other = RAM_ADDRESSES[(i + 1) % $size(RAM_ADDRESSES)];
      ram_edge(1'b1, 1'b0, other, '0, word);
      ram_edge(1'b1, 1'b1, RAM_ADDRESSES[i], ram_word(RAM_ADDRESSES[i], 1), word);
      expect_word($sformatf("write of %02h after a read of %02h", RAM_ADDRESSES[i], other), word,
                  ram_word(RAM_ADDRESSES[i], 0));
      ram_edge(1'b1, 1'b1, RAM_ADDRESSES[i], ram_word(RAM_ADDRESSES[i], 2), word);
      expect_word($sformatf("second write of %02h", RAM_ADDRESSES[i]), word, ram_word(RAM_ADDRESSES[i], 1));
      ram_edge(1'b1, 1'b0, RAM_ADDRESSES[i], '0, word);
      expect_word($sformatf("read of %02h after its writes", RAM_ADDRESSES[i]), word, ram_word(RAM_ADDRESSES[i], 2));
    end
    end_case("a write returns the addressed word as it was before the write");

    // With ce_in low the write enable, address and data must change nothing
    start_case("ram_idle_unknown");
    foreach (RAM_ADDRESSES[i]) begin
      ram_edge(1'b1, 1'b0, RAM_ADDRESSES[i], '0, held);
      for (int edge_index = 0; edge_index < IDLE_EDGES; edge_index++) begin
        ram_edge(1'b0, edge_index[0], RAM_ADDRESSES[i], ~held, word);
        expect_unknown($sformatf("edge %0d with ce_in low after a read of %02h", edge_index, RAM_ADDRESSES[i]),
                       word, held, 256);
      end
      ram_edge(1'b1, 1'b0, RAM_ADDRESSES[i], '0, word);
      expect_word($sformatf("read of %02h after edges with ce_in low", RAM_ADDRESSES[i]), word, held);
    end
    end_case("an edge with ce_in low gives unknown data and stores nothing");
  endtask

  task automatic check_regfile();
    logic [63:0] word;
    logic [63:0] held;
    logic [63:0] mask;
    logic [63:0] merged;

    foreach (REGFILE_ADDRESSES[i])
      regfile_edge(1'b0, '0, 1'b1, REGFILE_ADDRESSES[i], regfile_word(REGFILE_ADDRESSES[i], 0), '1, word);

    // The last reads meet a write of another address on the same edge
    start_case("regfile_read");
    foreach (REGFILE_ADDRESSES[i]) begin
      regfile_edge(1'b1, REGFILE_ADDRESSES[i], 1'b0, '0, '0, '0, word);
      expect_word($sformatf("read of %02h", REGFILE_ADDRESSES[i]), word, regfile_word(REGFILE_ADDRESSES[i], 0));
    end
    foreach (REGFILE_ADDRESSES[i]) begin
      logic [6:0] other = REGFILE_ADDRESSES[(i + 1) % $size(REGFILE_ADDRESSES)];
      regfile_edge(1'b1, REGFILE_ADDRESSES[i], 1'b1, other, regfile_word(other, 0), '1, word);
      expect_word($sformatf("read of %02h beside a write of %02h", REGFILE_ADDRESSES[i], other), word,
                  regfile_word(REGFILE_ADDRESSES[i], 0));
    end
    end_case("a read returns the addressed word");

    start_case("regfile_masked_write");
    foreach (REGFILE_ADDRESSES[i]) begin
      mask = {4{16'hFF00 >> i}} ^ (64'h1 << (13 * i));
      merged = (regfile_word(REGFILE_ADDRESSES[i], 1) & mask) | (regfile_word(REGFILE_ADDRESSES[i], 0) & ~mask);
      regfile_edge(1'b0, '0, 1'b1, REGFILE_ADDRESSES[i], regfile_word(REGFILE_ADDRESSES[i], 1), mask, word);
      regfile_edge(1'b0, '0, 1'b1, REGFILE_ADDRESSES[i], regfile_word(REGFILE_ADDRESSES[i], 2), '0, word);
      regfile_edge(1'b1, REGFILE_ADDRESSES[i], 1'b0, '0, '0, '0, word);
      expect_word($sformatf("read of %02h after writes with mask %h and with no mask bit", REGFILE_ADDRESSES[i], mask),
                  word, merged);
    end
    end_case("a masked write merges into the stored word");

    // Idle edges, then edges that write without reading
    start_case("regfile_idle_unknown");
    foreach (REGFILE_ADDRESSES[i]) begin
      logic [6:0] other = REGFILE_ADDRESSES[(i + 1) % $size(REGFILE_ADDRESSES)];
      regfile_edge(1'b1, REGFILE_ADDRESSES[i], 1'b0, '0, '0, '0, held);
      for (int edge_index = 0; edge_index < IDLE_EDGES; edge_index++) begin
        regfile_edge(1'b0, REGFILE_ADDRESSES[i], edge_index[1], other, regfile_word(other, 3), '0, word);
        expect_unknown($sformatf("edge %0d without a read after a read of %02h", edge_index, REGFILE_ADDRESSES[i]),
                       256'(word), 256'(held), 64);
      end
    end
    end_case("an edge without a read gives unknown data");
  endtask

  // A read and a write of one address on one edge, after an idle edge has
  // armed the model's report
  task automatic check_conflict();
    logic [63:0] word;
    logic [6:0] address = REGFILE_ADDRESSES[2];

    regfile_edge(1'b0, '0, 1'b1, address, regfile_word(address, 0), '1, word);
    regfile_edge(1'b0, '0, 1'b0, '0, '0, '0, word);
    regfile_edge(1'b1, address, 1'b0, '0, '0, '0, word);
    start_case("regfile_conflict");
    expect_word($sformatf("read of %02h", address), word, regfile_word(address, 0));
    regfile_edge(1'b1, address, 1'b1, address, regfile_word(address, 1), '1, word);
    if (word !== 64'bx)
      mismatch($sformatf("read and write of %02h on one edge gave %h", address, word));
    $display("Conflict at address %0d", address);
    end_case("a read and a write of one address on one edge give unknown data");
  endtask

  initial begin
    two_state = $test$plusargs("two_state");
    repeat (IDLE_EDGES) @(negedge clk);
    if ($test$plusargs("conflict")) begin
      check_conflict();
    end else begin
      check_ram();
      check_regfile();
    end
    $display("Checked the read ports in %0s states, %0d cases failed", two_state ? "two" : "four", cases_failed);
    $finish;
  end

endmodule
