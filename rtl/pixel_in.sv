// Pixel stream input. The pins are registered every cycle; the beat index in
// the line is counted from there, and the line buffers are addressed straight
// from the pin registers so that their data lines up with the beat two cycles
// later. The beat goes on to the tracker and the line buffer write one cycle
// after the pin registers.
module pixel_in (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0] s_axis_pix_tdata,
  input  logic s_axis_pix_tvalid,
  input  logic s_axis_pix_tuser,
  input  logic s_axis_pix_tlast,
  output logic read_valid,
  output logic read_first,
  output logic [6:0] read_col,
  output logic beat_valid,
  output logic beat_first,
  output logic beat_start,
  output logic beat_end,
  output logic beat_mid_line,
  output logic beat_long_line,
  output logic [6:0] beat_col,
  output logic [63:0] beat_data
);

  logic [63:0] pin_data;
  logic pin_valid;
  logic pin_user;
  logic pin_last;
  logic seen_user;
  logic [7:0] count;
  logic taken;
  logic [7:0] index;
  logic long_line;
  logic mid_line;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= s_axis_pix_tvalid;
    end
    pin_data <= s_axis_pix_tdata;
    pin_user <= s_axis_pix_tuser;
    pin_last <= s_axis_pix_tlast;
  end

  // Beat index in the line. count holds the beats taken so far, up to 129, so
  // that the 129th beat is flagged once and later ones are ignored.
  assign taken = pin_valid && (seen_user || pin_user);
  assign index = pin_user ? 8'd0 : count;
  assign long_line = taken && !pin_user && count == 8'd128;
  assign mid_line = taken && pin_user && count != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_user <= 1'b0;
      count <= 8'd0;
    end else if (taken) begin
      seen_user <= 1'b1;
      if (pin_last) begin
        count <= 8'd0;
      end else if (index != 8'd129) begin
        count <= index + 8'd1;
      end
    end
  end

  assign read_valid = taken && !index[7];
  assign read_first = taken && index == 8'd0;
  assign read_col = index[6:0];

  // Beat to the tracker and the line buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
      beat_mid_line <= 1'b0;
      beat_long_line <= 1'b0;
    end else begin
      beat_valid <= read_valid;
      beat_first <= read_first;
      beat_start <= taken && pin_user;
      beat_end <= taken && pin_last;
      beat_mid_line <= mid_line;
      beat_long_line <= long_line;
    end
    beat_col <= index[6:0];
    beat_data <= pin_data;
  end

endmodule
