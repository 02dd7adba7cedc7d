// Behavioural model of the kit's 256 x 256 single-port SRAM, kept to the
// kit's own model of its read port: a read returns the addressed word, a
// write returns the addressed word as it was before the write, and an edge
// with ce_in low gives unknown data. A write stores its word whole (the kit's
// model ORs it into the old contents, which the macro does not do).
//
// Unknown data is X in a four-state simulator. A two-state one turns the X
// into a constant, so the word is also scrambled by a generator that moves on
// every edge: no word that the port held before can match it.
module fakeram7_256x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [0:255];
  logic [63:0] scramble_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] scramble_step(input logic [63:0] state);
    logic [63:0] next;
    next = (state == 64'd0) ? 64'h9E37_79B9_7F4A_7C15 : state;
    next ^= next << 13;
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

  function automatic logic [255:0] scramble_word(input logic [63:0] state);
    logic [63:0] part;
    logic [255:0] word;
    part = state;
    for (int i = 0; i < 4; i++) begin
      part = scramble_step(part);
      word[64*i +: 64] = part;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    scramble_state <= scramble_step(scramble_state);
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= scramble_word(scramble_state) ^ {256{1'bx}};
    end
  end

endmodule
