// Collects the ten reference values of each site that is classified. While row
// r+1 arrives fresh from the lanes, the row buffers hold rows r-1 and r and the
// history banks hold the sister rows r-R and r-2R. The arrival of (r+1, c+1)
// classifies (r, c) in the next cycle, so we read the row buffers one group of
// four columns ahead and the history one word of sixteen columns ahead.
module neighbor_gather #(parameter int LANES = 2) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t [LANES-1:0] fresh_slot,
  input  logic [LANES-1:0][15:0] fresh_value,
  output vcc_pkg::slot_t [LANES-1:0] cls_slot,
  output logic [LANES-1:0][15:0] cls_value,
  output logic [LANES-1:0] cls_invalid,
  output logic [LANES-1:0][159:0] cls_refs
);

  import vcc_pkg::*;

  // Two lanes only
  if (LANES != 2) begin : g_lanes_unsupported
    logic only_two_lanes [LANES - LANES - 1];
  end

  // Lanes and markers
  slot_t even;
  slot_t odd;
  logic marker;
  logic load_marker;
  logic frame_marker;
  logic crossing;
  logic ascending;
  logic last_arrives;

  assign even = fresh_slot[0];
  assign odd = fresh_slot[1];
  assign marker = !even.valid && (even.frame_start || even.load || even.frame_end);
  assign load_marker = !even.valid && even.load;
  assign frame_marker = !even.valid && even.frame_start;

  // A fresh column 4g opens row buffer group g. The two lanes of one cycle hold
  // columns (2i, 2i+1) when bit 1 of their columns agrees, else (2i, 2i-1).
  assign crossing = even.valid && even.col[1:0] == 2'b00;
  assign ascending = even.col[1] == odd.col[1];
  assign last_arrives = (even.valid && even.last) || (odd.valid && odd.last);

  // Configuration copy
  logic [7:0] write_from;
  logic [4:0] row_words;
  logic [8:0] half_ring;
  logic [5:0] sister_span;
  logic repeat_one;
  logic [4:0] cfg_row_words;
  logic config_enable;
  logic config_clk;

  assign cfg_row_words = 5'((9'(cfg.sites) + 9'd15) >> 4);
  assign config_enable = load_marker || !rst_n;

  clock_gate u_gate_config (.clk(clk), .enable(config_enable), .test_enable(scan_en), .gated_clk(config_clk));

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      write_from <= '0;
      row_words <= '0;
      half_ring <= '0;
      sister_span <= '0;
      repeat_one <= 1'b0;
    end else begin
      write_from <= (cfg.sites > 8'd2) ? cfg.sites - 8'd2 : 8'd0;
      row_words <= cfg_row_words;
      half_ring <= 9'(cfg.repeat_rows * cfg_row_words);
      sister_span <= {cfg.repeat_rows, 1'b0};
      repeat_one <= cfg.repeat_rows == 5'd1;
    end
  end

  // Row end. The first cycle after the last site classifies it and starts the
  // prefetch for the next pass, and the third writes the row's last history word.
  logic [3:1] closing;
  logic end_lane;
  logic [7:0] end_col;
  logic [9:0] end_row;
  logic end_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= '0;
    end else begin
      closing <= {closing[2:1], last_arrives};
    end
  end

  always_ff @(posedge clk) begin
    if (last_arrives) begin
      end_lane <= odd.valid && odd.last;
    end
  end

  clock_gate u_gate_end (.clk(clk), .enable(last_arrives), .test_enable(scan_en), .gated_clk(end_clk));

  always_ff @(posedge end_clk) begin
    end_col <= (odd.valid && odd.last) ? odd.col : even.col;
    end_row <= (odd.valid && odd.last) ? odd.row : even.row;
  end

  // The tracker leaves the cycle after a row's last site empty
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(closing[1] && (even.valid || odd.valid || marker)));

  // Last fresh value of each lane
  logic [15:0] stored [2];
  logic [1:0] stored_clk;

  for (genvar p = 0; p < 2; p++) begin : g_stored
    logic [15:0] held;

    clock_gate u_gate_stored (.clk(clk), .enable(fresh_slot[p].valid), .test_enable(scan_en), .gated_clk(stored_clk[p]));

    always_ff @(posedge stored_clk[p]) begin
      held <= fresh_value[p];
    end

    assign stored[p] = held;
  end

  // Row buffers. Word w of bank p holds columns 4w+p and 4w+2+p, each with the
  // older row in its low half and the newer row in its high half.
  logic rowbuf_read_enable;
  logic [5:0] rowbuf_read_address;
  logic [63:0] rowbuf_read_data [2];
  logic [1:0] rowbuf_write_enable;
  logic [5:0] rowbuf_write_address [2];
  logic [63:0] rowbuf_write_data [2];
  logic [63:0] rowbuf_source [2];
  logic [63:0] rowbuf_current [2];
  logic [31:0] rowbuf_tail;
  logic rowbuf_clk;

  // Read one group ahead, and group 0 once the row's writes are done. The
  // prefetch gives way to a fresh site, whose writes could hit word 0.
  assign rowbuf_read_enable = crossing || (closing[1] && !even.valid && !odd.valid);
  assign rowbuf_read_address = crossing ? even.col[7:2] + 6'd1 : 6'd0;

  // Write a word when its second column arrives, or its first if no second
  // column exists. A word of the group opened in this cycle is still at the
  // read port.
  assign rowbuf_source[0] = crossing ? rowbuf_read_data[0] : rowbuf_current[0];
  assign rowbuf_source[1] = (crossing && !odd.col[1]) ? rowbuf_read_data[1] : rowbuf_current[1];
  assign rowbuf_write_enable[0] = even.valid && (even.col[1] || even.col >= write_from);
  assign rowbuf_write_enable[1] = odd.valid && (odd.col[1] || odd.col >= write_from);
  assign rowbuf_write_address[0] = even.col[7:2];
  assign rowbuf_write_address[1] = odd.col[7:2];
  assign rowbuf_write_data[0] = {fresh_value[0], rowbuf_source[0][63:48], even.col[1] ? stored[0] : fresh_value[0], rowbuf_source[0][31:16]};
  assign rowbuf_write_data[1] = {fresh_value[1], rowbuf_source[1][63:48], odd.col[1] ? stored[1] : fresh_value[1], rowbuf_source[1][31:16]};

  ram_1r1w_64x64 u_rowbuf_0 (
    .clk(clk),
    .read_enable(rowbuf_read_enable),
    .read_address(rowbuf_read_address),
    .read_data(rowbuf_read_data[0]),
    .write_enable(rowbuf_write_enable[0]),
    .write_address(rowbuf_write_address[0]),
    .write_data(rowbuf_write_data[0])
  );

  ram_1r1w_64x64 u_rowbuf_1 (
    .clk(clk),
    .read_enable(rowbuf_read_enable),
    .read_address(rowbuf_read_address),
    .read_data(rowbuf_read_data[1]),
    .write_enable(rowbuf_write_enable[1]),
    .write_address(rowbuf_write_address[1]),
    .write_data(rowbuf_write_data[1])
  );

  // Current group and the column before it
  clock_gate u_gate_rowbuf (.clk(clk), .enable(crossing), .test_enable(scan_en), .gated_clk(rowbuf_clk));

  always_ff @(posedge rowbuf_clk) begin
    rowbuf_current[0] <= rowbuf_read_data[0];
    rowbuf_current[1] <= rowbuf_read_data[1];
    rowbuf_tail <= rowbuf_current[1][63:32];
  end

  // Lane k classifies the columns of parity k. A fresh column m classifies m-1
  // on the other lane, and the last site of a row goes out one cycle later on
  // its own lane.
  logic [1:0] live;
  logic [1:0] deferred;
  logic [1:0] site;
  logic [7:0] column [2];
  logic [9:0] row_below [2];
  logic [31:0] left_column [2];
  logic [31:0] here_column [2];
  logic [31:0] right_column [2];
  logic [15:0] left_fresh [2];
  logic [15:0] here_fresh [2];
  logic [15:0] right_fresh [2];
  logic [15:0] own [2];

  assign deferred[0] = closing[1] && !end_lane && end_row != 10'd0;
  assign deferred[1] = closing[1] && end_lane && end_row != 10'd0;
  assign live[0] = odd.valid && odd.row != 10'd0 && !deferred[0];
  assign live[1] = even.valid && even.col != 8'd0 && even.row != 10'd0 && !deferred[1];
  assign site = live | deferred;

  assign column[0] = deferred[0] ? end_col : {odd.col[7:1], 1'b0};
  assign column[1] = deferred[1] ? end_col : even.col - 8'd1;
  assign row_below[0] = deferred[0] ? end_row : odd.row;
  assign row_below[1] = deferred[1] ? end_row : even.row;

  // Lane 0 reads columns c-1..c+1 at c = 4g, 4g+2 or, with a crossing, 4g+4
  always_comb begin
    if (column[0][1]) begin
      left_column[0] = rowbuf_current[1][31:0];
      here_column[0] = rowbuf_current[0][63:32];
      right_column[0] = rowbuf_current[1][63:32];
    end else if (crossing) begin
      left_column[0] = rowbuf_current[1][63:32];
      here_column[0] = rowbuf_read_data[0][31:0];
      right_column[0] = rowbuf_read_data[1][31:0];
    end else begin
      left_column[0] = rowbuf_tail;
      here_column[0] = rowbuf_current[0][31:0];
      right_column[0] = rowbuf_current[1][31:0];
    end
  end

  // Lane 1 reads them at c = 4g+1 or 4g+3
  always_comb begin
    if (column[1][1]) begin
      left_column[1] = rowbuf_current[0][63:32];
      here_column[1] = rowbuf_current[1][63:32];
      right_column[1] = rowbuf_read_data[0][31:0];
    end else begin
      left_column[1] = rowbuf_current[0][31:0];
      here_column[1] = rowbuf_current[1][31:0];
      right_column[1] = rowbuf_current[0][63:32];
    end
  end

  // Neighbors in the fresh row
  assign left_fresh[0] = stored[1];
  assign here_fresh[0] = (even.valid && ascending) ? fresh_value[0] : stored[0];
  assign right_fresh[0] = fresh_value[1];
  assign left_fresh[1] = stored[0];
  assign here_fresh[1] = (odd.valid && !ascending) ? fresh_value[1] : stored[1];
  assign right_fresh[1] = fresh_value[0];

  assign own[0] = here_column[0][31:16];
  assign own[1] = here_column[1][31:16];

  // History ring of 2R rows. Rows r and r-2R share a slot, and row r-R lies half
  // a ring away.
  logic first_pass;
  logic [7:0] own_base;
  logic [7:0] sister_base;
  logic [9:0] own_sum;
  logic [9:0] sister_sum;
  logic [9:0] ring_words;
  logic [7:0] own_base_next;
  logic [7:0] sister_base_next;
  logic base_enable;
  logic base_clk;

  assign ring_words = {half_ring, 1'b0};
  assign own_sum = {2'b00, own_base} + 10'(row_words);
  assign sister_sum = {2'b00, sister_base} + 10'(row_words);
  assign own_base_next = (own_sum == ring_words) ? 8'd0 : own_sum[7:0];
  assign sister_base_next = (sister_sum == ring_words) ? 8'd0 : sister_sum[7:0];
  assign base_enable = closing[3] || frame_marker || !rst_n;

  clock_gate u_gate_base (.clk(clk), .enable(base_enable), .test_enable(scan_en), .gated_clk(base_clk));

  // Pass 0 of a frame classifies nothing, and its end places row 0 at slot 0
  always_ff @(posedge base_clk) begin
    if (!rst_n || frame_marker) begin
      first_pass <= 1'b1;
      own_base <= '0;
      sister_base <= '0;
    end else if (first_pass) begin
      first_pass <= 1'b0;
      own_base <= '0;
      sister_base <= half_ring[7:0];
    end else begin
      own_base <= own_base_next;
      sister_base <= sister_base_next;
    end
  end

  // History banks. Word w of bank k holds columns 16w+k+2i of a row in slot i.
  // We read the sister words one word ahead, row r-R into sister_next and then
  // row r-2R, which stays at the read port until its word begins. Row r
  // overwrites that word, so it collects row r's own values in its place.
  logic [1:0] hist_enable;
  logic [1:0] hist_write;
  logic [7:0] hist_address [2];
  logic [127:0] hist_read_data [2];
  logic [127:0] own_word [2];
  logic [15:0] sister_near [2];
  logic [15:0] sister_far [2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic [7:0] live_column;
    logic [2:0] slot_index;
    logic [2:0] word_index;
    logic boundary;
    logic [2:0] bank_word;
    logic [127:16] sister_word;
    logic [127:0] sister_next;
    logic fetch_sister;
    logic fetch_own;
    logic fetch_next_row;
    logic [2:0] fetch_word;
    logic [2:1] capture;
    logic write_now;
    logic read_sister;
    logic read_own;
    logic [7:0] write_address;
    logic [7:0] sister_address;
    logic [7:0] own_address;
    logic sister_clk;
    logic sister_next_clk;
    logic [15:0] near_value;
    logic [15:0] far_value;

    assign live_column = (k == 0) ? {odd.col[7:1], 1'b0} : even.col - 8'd1;
    assign slot_index = live_column[3:1];
    assign word_index = live_column[6:4];
    assign boundary = live[k] && slot_index == 3'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_word <= '0;
      end else if (boundary) begin
        bank_word <= word_index;
      end
    end

    // A finished word is written at once, and reads wait for a free cycle. A
    // stream within the pixel rules always leaves one in time.
    assign write_now = (boundary && word_index != 3'd0) || (closing[3] && !first_pass);
    assign read_sister = !write_now && fetch_sister;
    assign read_own = !write_now && !fetch_sister && fetch_own;
    assign write_address = own_base + 8'(bank_word);
    assign sister_address = (fetch_next_row ? sister_base_next : sister_base) + 8'(fetch_word);
    assign own_address = (fetch_next_row ? own_base_next : own_base) + 8'(fetch_word);
    assign hist_enable[k] = write_now || read_sister || read_own;
    assign hist_write[k] = write_now;
    assign hist_address[k] = write_now ? write_address : (read_sister ? sister_address : own_address);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_sister <= 1'b0;
        fetch_own <= 1'b0;
        fetch_next_row <= 1'b0;
        fetch_word <= '0;
      end else if (last_arrives) begin
        fetch_sister <= 1'b1;
        fetch_own <= 1'b0;
        fetch_next_row <= 1'b1;
        fetch_word <= '0;
      end else if (boundary && 5'(word_index) + 5'd1 < row_words) begin
        fetch_sister <= 1'b1;
        fetch_own <= 1'b0;
        fetch_next_row <= 1'b0;
        fetch_word <= word_index + 3'd1;
      end else if (read_sister) begin
        fetch_sister <= 1'b0;
        fetch_own <= 1'b1;
      end else if (read_own) begin
        fetch_own <= 1'b0;
      end
    end

    // Sister word capture
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture <= '0;
      end else begin
        capture <= {capture[1], read_sister};
      end
    end

    clock_gate u_gate_sister_next (.clk(clk), .enable(capture[2]), .test_enable(scan_en), .gated_clk(sister_next_clk));

    always_ff @(posedge sister_next_clk) begin
      sister_next <= hist_read_data[k];
    end

    // Slot 0 of a word is read straight from sister_next and the read port
    clock_gate u_gate_sister (.clk(clk), .enable(boundary), .test_enable(scan_en), .gated_clk(sister_clk));

    always_ff @(posedge sister_clk) begin
      sister_word <= sister_next[127:16];
    end

    // Own values replace the row r-2R values as they are used
    for (genvar i = 0; i < 8; i++) begin : g_slot
      logic slot_enable;
      logic slot_clk;
      logic [15:0] collected;

      assign slot_enable = live[k] && (slot_index == 3'(i) || slot_index == 3'd0);

      clock_gate u_gate_slot (.clk(clk), .enable(slot_enable), .test_enable(scan_en), .gated_clk(slot_clk));

      always_ff @(posedge slot_clk) begin
        if (i != 0 && slot_index == 3'd0) begin
          collected <= hist_read_data[k][16*i +: 16];
        end else begin
          collected <= own[k];
        end
      end

      assign own_word[k][16*i +: 16] = collected;
    end

    // Sister values of the classified column
    always_comb begin
      near_value = sister_next[15:0];
      far_value = hist_read_data[k][15:0];
      for (int i = 1; i < 8; i++) begin
        if (column[k][3:1] == 3'(i)) begin
          near_value = sister_word[16*i +: 16];
          far_value = own_word[k][16*i +: 16];
        end
      end
    end

    assign sister_near[k] = near_value;
    assign sister_far[k] = far_value;
  end

  ram_1p_256x128 u_hist_0 (
    .clk(clk),
    .enable(hist_enable[0]),
    .write_enable(hist_write[0]),
    .address(hist_address[0]),
    .write_data(own_word[0]),
    .read_data(hist_read_data[0])
  );

  ram_1p_256x128 u_hist_1 (
    .clk(clk),
    .enable(hist_enable[1]),
    .write_enable(hist_write[1]),
    .address(hist_address[1]),
    .write_data(own_word[1]),
    .read_data(hist_read_data[1])
  );

  // Output registers, next to each lane's rank unit
  for (genvar k = 0; k < 2; k++) begin : g_out
    logic [15:0] near;
    logic [159:0] refs;
    logic [10:0] missing;
    logic outside;
    slot_t next_slot;

    assign near = repeat_one ? here_column[k][15:0] : sister_near[k];
    assign refs = {sister_far[k], near, right_fresh[k], here_fresh[k], left_fresh[k], right_column[k][31:16], left_column[k][31:16], right_column[k][15:0], here_column[k][15:0], left_column[k][15:0]};

    for (genvar j = 0; j < 10; j++) begin : g_missing
      assign missing[j] = refs[16*j +: 16] == VALUE_INVALID;
    end

    assign missing[10] = own[k] == VALUE_INVALID;

    // First and last column, and rows below 2R, lack a reference
    assign outside = column[k] == 8'd0 || deferred[k] || row_below[k] <= 10'(sister_span);

    always_comb begin
      next_slot = '0;
      if (marker) begin
        next_slot = even;
      end else if (site[k]) begin
        next_slot.valid = 1'b1;
        next_slot.fill = missing[10];
        next_slot.row = row_below[k] - 10'd1;
        next_slot.col = column[k];
        next_slot.last = deferred[k];
      end
    end

    always_ff @(posedge clk) begin
      cls_slot[k] <= next_slot;
      cls_value[k] <= own[k];
      cls_refs[k] <= refs;
      cls_invalid[k] <= !site[k] || outside || (|missing);
      if (!rst_n) begin
        cls_slot[k].valid <= 1'b0;
        cls_slot[k].frame_start <= 1'b0;
        cls_slot[k].load <= 1'b0;
        cls_slot[k].frame_end <= 1'b0;
        cls_invalid[k] <= 1'b1;
      end
    end
  end

endmodule
