// The last four image lines, one per register file, for the 5-line windows.
// Each line goes into the buffer that holds the oldest line. A beat reads its
// column of all four buffers, and its own word is written there one cycle
// later. The four stored words come out two cycles after the read, in line
// order, together with the live word.
module line_buffers (
  input  logic clk,
  input  logic rst_n,
  input  logic read_valid,
  input  logic read_first,
  input  logic [6:0] read_col,
  input  logic beat_valid,
  input  logic [6:0] beat_col,
  input  logic [63:0] beat_data,
  output logic [4:0][63:0] lines,
  output logic lines_valid,
  output logic lines_stale
);

  logic [1:0] oldest;
  logic [1:0] read_buffer;
  logic [1:0] write_buffer;
  logic [1:0] order_buffer;
  logic conflict;
  logic conflict_late;
  logic [3:0] read_enable;
  logic [3:0] write_enable;
  logic [3:0][63:0] read_data;
  logic [63:0] live_word;

  // A new line takes the buffer after the one that took the line before
  assign read_buffer = read_first ? oldest + 2'd1 : oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 2'd0;
    end else if (read_valid) begin
      oldest <= read_buffer;
    end
    write_buffer <= read_buffer;
    order_buffer <= write_buffer;
  end

  // Read and write of one address on one edge. It happens only when a line of
  // one beat is followed at once by the next line, whose read of column 0 meets
  // the write of that beat. The read of that buffer is skipped, and the window
  // slab takes the word from its previous column instead.
  assign conflict = read_valid && beat_valid && read_col == beat_col;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_enable[k] = beat_valid && write_buffer == 2'(k);
      read_enable[k] = read_valid && !(conflict && write_buffer == 2'(k));
    end
  end

  ram_1r1w_128x64 u_line_0 (
    .clk(clk),
    .read_enable(read_enable[0]),
    .read_address(read_col),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(beat_col),
    .write_data(beat_data)
  );

  ram_1r1w_128x64 u_line_1 (
    .clk(clk),
    .read_enable(read_enable[1]),
    .read_address(read_col),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(beat_col),
    .write_data(beat_data)
  );

  ram_1r1w_128x64 u_line_2 (
    .clk(clk),
    .read_enable(read_enable[2]),
    .read_address(read_col),
    .read_data(read_data[2]),
    .write_enable(write_enable[2]),
    .write_address(beat_col),
    .write_data(beat_data)
  );

  ram_1r1w_128x64 u_line_3 (
    .clk(clk),
    .read_enable(read_enable[3]),
    .read_address(read_col),
    .read_data(read_data[3]),
    .write_enable(write_enable[3]),
    .write_address(beat_col),
    .write_data(beat_data)
  );

  // Read data and the live word, two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_valid <= 1'b0;
      conflict_late <= 1'b0;
      lines_stale <= 1'b0;
    end else begin
      lines_valid <= beat_valid;
      conflict_late <= conflict;
      lines_stale <= conflict_late;
    end
    live_word <= beat_data;
  end

  // Line order: the buffer being written held the oldest line, y - 4
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lines[i] = read_data[order_buffer + 2'(i)];
    end
    lines[4] = live_word;
  end

endmodule
