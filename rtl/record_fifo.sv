// Sixteen-entry FIFO of record beats in front of the output register. A beat
// falls through to the output register when the FIFO is empty. While the FIFO
// is full, record beats are dropped, and a frame-end beat waits in a holding
// register that enters the FIFO ahead of any later beat. A second frame-end
// beat that comes while one waits is dropped with its frame. We count the
// record beats dropped since the last frame-end beat arrived, and each
// frame-end beat carries that count in bits 63:56 as it arrives.
module record_fifo (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic [63:0] beat_data,
  input  logic beat_last,
  output logic [63:0] m_axis_rec_tdata,
  output logic m_axis_rec_tvalid,
  input  logic m_axis_rec_tready,
  output logic m_axis_rec_tlast,
  output logic [15:0] dropped_records,
  output logic [15:0] dropped_frames
);

  localparam int DEPTH = 16;

  // Pointers carry a wrap bit. Full and empty are registered, which keeps the
  // pointer compare out of the drop decisions.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] write_next;
  logic [4:0] read_next;
  logic empty;
  logic full;

  // Arrival decisions are taken on the state the beat finds
  logic hold_valid;
  logic [63:0] hold_data;
  logic drop_record;
  logic drop_frame;
  logic hold_load;
  logic push;
  logic [63:0] push_data;
  logic push_last;
  logic [7:0] frame_drops;
  logic [63:0] arrival_data;

  assign drop_record = beat_valid && !beat_last && (full || hold_valid);
  assign drop_frame = beat_valid && beat_last && hold_valid;
  assign hold_load = beat_valid && beat_last && full && !hold_valid;
  assign push = hold_valid ? !full : beat_valid && !full;
  assign push_data = hold_valid ? hold_data : arrival_data;
  assign push_last = hold_valid || beat_last;

  // Record beats dropped in the current frame, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || (beat_valid && beat_last))
      frame_drops <= '0;
    else if (drop_record && frame_drops != 8'hFF)
      frame_drops <= frame_drops + 8'd1;
  end

  assign arrival_data = beat_last ? {frame_drops, beat_data[55:0]} : beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (hold_load)
      hold_valid <= 1'b1;
    else if (!full)
      hold_valid <= 1'b0;
  end

  logic hold_clk;

  clock_gate u_gate_hold (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= arrival_data;
  end

  // Output register side
  logic out_free;
  logic bypass;
  logic pop;
  logic out_load;

  assign out_free = !m_axis_rec_tvalid || m_axis_rec_tready;
  assign bypass = push && empty && out_free;
  assign pop = !empty && out_free;
  assign out_load = bypass || pop;

  // Entries. A pushed beat is always written at the write pointer, which keeps
  // m_axis_rec_tready out of the entries' clock enables. A beat that bypasses
  // the FIFO leaves the pointer where it is, so its copy is simply overwritten.
  logic [64:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [64:0] entry_data;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(push && write_pointer[3:0] == index),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {push_last, push_data};
    end

    assign entry[index] = entry_data;
  end

  assign write_next = write_pointer + {4'd0, push && !bypass};
  assign read_next = read_pointer + {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      empty <= write_next == read_next;
      full <= write_next == {~read_next[4], read_next[3:0]};
    end
  end

  // One-hot copy of the read pointer, which selects the head without a
  // decoder in front of the wide read multiplexer
  logic [DEPTH-1:0] read_select;
  logic select_clk;

  clock_gate u_gate_select (
    .clk(clk),
    .enable(!rst_n || pop),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n)
      read_select <= DEPTH'(1);
    else
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  end

  logic [64:0] head;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_select[index])
        head = head | entry[index];
    end
  end

  // Output register. The data select uses empty rather than bypass, because
  // a load from an empty FIFO is always the bypass, and this keeps
  // m_axis_rec_tready off the 65 select inputs.
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_rec_tvalid <= 1'b0;
      m_axis_rec_tlast <= 1'b0;
    end else if (out_load) begin
      m_axis_rec_tvalid <= 1'b1;
      m_axis_rec_tlast <= empty ? push_last : head[64];
    end else if (m_axis_rec_tready) begin
      m_axis_rec_tvalid <= 1'b0;
    end
  end

  clock_gate u_gate_out (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_rec_tdata <= empty ? push_data : head[63:0];
  end

  // Drop counters, saturating
  logic drop_clk;

  clock_gate u_gate_drop (
    .clk(clk),
    .enable(!rst_n || drop_record || drop_frame),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      dropped_records <= '0;
      dropped_frames <= '0;
    end else begin
      if (drop_record && dropped_records != 16'hFFFF)
        dropped_records <= dropped_records + 16'd1;
      if (drop_frame && dropped_frames != 16'hFFFF)
        dropped_frames <= dropped_frames + 16'd1;
    end
  end

endmodule
