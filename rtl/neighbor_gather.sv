// Collects the ten reference values of each site that is classified. While row
// r+1 arrives fresh from the lanes, the row buffers hold rows r-1 and r and the
// history banks hold the sister rows r-R and r-2R. The arrival of (r+1, c+1)
// classifies (r, c) in the next cycle, so we read the row buffers two groups of
// four columns ahead into a ring of four groups, and the history one word of
// thirty-two columns ahead.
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

  // One to three lanes
  if (LANES < 1 || LANES > 3) begin : g_lanes_unsupported
    logic one_to_three_lanes [LANES - LANES - 1];
  end

  // Lanes and markers
  slot_t lead;
  logic marker;
  logic load_marker;
  logic frame_marker;
  logic [LANES-1:0] arrives;
  logic [LANES-1:0] ends;
  logic last_arrives;

  assign lead = fresh_slot[0];
  assign marker = !lead.valid && (lead.frame_start || lead.load || lead.frame_end);
  assign load_marker = !lead.valid && lead.load;
  assign frame_marker = !lead.valid && lead.frame_start;

  for (genvar j = 0; j < LANES; j++) begin : g_arrives
    assign arrives[j] = fresh_slot[j].valid;
    assign ends[j] = fresh_slot[j].valid && fresh_slot[j].last;
  end

  assign last_arrives = |ends;

  // Configuration copy
  logic [8:0] write_from;
  logic [4:0] row_words;
  logic [8:0] half_ring;
  logic [5:0] sister_span;
  logic repeat_one;
  logic [4:0] cfg_row_words;
  logic config_enable;
  logic config_clk;

  assign cfg_row_words = 5'((10'(cfg.sites) + 10'd31) >> 5);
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
      write_from <= (cfg.sites > 9'd2) ? cfg.sites - 9'd2 : 9'd0;
      row_words <= cfg_row_words;
      half_ring <= 9'(cfg.repeat_rows * cfg_row_words);
      sister_span <= {cfg.repeat_rows, 1'b0};
      repeat_one <= cfg.repeat_rows == 5'd1;
    end
  end

  // Row end. The first cycle after the last site classifies it, and both empty
  // cycles read row buffer groups for the next pass.
  logic [2:1] closing;
  logic [1:0] end_lane;
  logic [1:0] end_lane_next;
  logic [8:0] end_col;
  logic [8:0] end_col_next;
  logic [9:0] end_row;
  logic [9:0] end_row_next;
  logic end_clk;

  always_comb begin
    end_lane_next = '0;
    end_col_next = '0;
    end_row_next = '0;
    for (int j = 0; j < LANES; j++) begin
      if (ends[j]) begin
        end_lane_next = 2'(j);
        end_col_next = fresh_slot[j].col;
        end_row_next = fresh_slot[j].row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= '0;
    end else begin
      closing <= {closing[1], last_arrives};
    end
  end

  always_ff @(posedge clk) begin
    if (last_arrives) begin
      end_lane <= end_lane_next;
    end
  end

  clock_gate u_gate_end (.clk(clk), .enable(last_arrives), .test_enable(scan_en), .gated_clk(end_clk));

  always_ff @(posedge end_clk) begin
    end_col <= end_col_next;
    end_row <= end_row_next;
  end

  // The tracker leaves the two cycles after a row's last site empty
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) closing != 2'b00 |-> !(|arrives) && !marker);

  // Last fresh value of each lane, and at one lane the one before it
  logic [15:0] stored [LANES];
  logic [15:0] one_back [LANES];
  logic [15:0] two_back [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_stored
    logic stored_clk;
    logic [15:0] held;

    clock_gate u_gate_stored (.clk(clk), .enable(arrives[j]), .test_enable(scan_en), .gated_clk(stored_clk));

    always_ff @(posedge stored_clk) begin
      held <= fresh_value[j];
    end

    assign stored[j] = held;
  end

  // Values of columns m-1 and m in the fresh row, for the fresh column m+1 of
  // lane j. A lane of the same cycle holds one of them when its column matches.
  for (genvar j = 0; j < LANES; j++) begin : g_back
    localparam int BEFORE = (j + LANES - 1) % LANES;
    localparam int SECOND = (j + 2 * LANES - 2) % LANES;

    if (LANES == 1) begin : g_one
      logic earlier_clk;
      logic [15:0] earlier;

      clock_gate u_gate_earlier (.clk(clk), .enable(arrives[0]), .test_enable(scan_en), .gated_clk(earlier_clk));

      always_ff @(posedge earlier_clk) begin
        earlier <= stored[0];
      end

      assign one_back[j] = stored[0];
      assign two_back[j] = earlier;
    end else begin : g_more
      logic [1:0] low;

      assign low = fresh_slot[j].col[1:0];
      assign one_back[j] = (arrives[BEFORE] && fresh_slot[BEFORE].col[1:0] == low - 2'd1) ? fresh_value[BEFORE] : stored[BEFORE];

      if (LANES == 2) begin : g_two
        assign two_back[j] = stored[j];
      end else begin : g_three
        assign two_back[j] = (arrives[SECOND] && fresh_slot[SECOND].col[1:0] == low - 2'd2) ? fresh_value[SECOND] : stored[SECOND];
      end
    end
  end

  // Row buffers. Word w of bank p holds columns 4w+p and 4w+2+p, each with the
  // older row in its low half and the newer row in its high half. The two words
  // at one address form group w.
  logic rowbuf_read_enable;
  logic [6:0] rowbuf_read_address;
  logic [63:0] rowbuf_read_data [2];
  logic [1:0] rowbuf_write_enable;
  logic [6:0] rowbuf_write_address [2];
  logic [63:0] rowbuf_write_data [2];
  logic ahead;
  logic [6:0] ahead_group;

  // Column 4g+2 reads group g+2, which is then at the read port by the time
  // column 4g+8 can arrive. Groups 0 and 1 are read in the two empty cycles.
  always_comb begin
    ahead = 1'b0;
    ahead_group = '0;
    for (int j = 0; j < LANES; j++) begin
      if (arrives[j] && fresh_slot[j].col[1:0] == 2'b10) begin
        ahead = 1'b1;
        ahead_group = fresh_slot[j].col[8:2] + 7'd2;
      end
    end
  end

  assign rowbuf_read_enable = ahead || closing[1] || closing[2];
  assign rowbuf_read_address = ahead ? ahead_group : {6'd0, closing[2]};

  ram_1r1w_128x64 u_rowbuf_0 (
    .clk(clk),
    .read_enable(rowbuf_read_enable),
    .read_address(rowbuf_read_address),
    .read_data(rowbuf_read_data[0]),
    .write_enable(rowbuf_write_enable[0]),
    .write_address(rowbuf_write_address[0]),
    .write_data(rowbuf_write_data[0])
  );

  ram_1r1w_128x64 u_rowbuf_1 (
    .clk(clk),
    .read_enable(rowbuf_read_enable),
    .read_address(rowbuf_read_address),
    .read_data(rowbuf_read_data[1]),
    .write_enable(rowbuf_write_enable[1]),
    .write_address(rowbuf_write_address[1]),
    .write_data(rowbuf_write_data[1])
  );

  // Ring of groups, slot g mod 4. A group is used straight from the read port
  // in the cycle it arrives. The slot it lands in is decoded a cycle early, as
  // its select drives 128 multiplexers.
  logic arriving;
  logic [1:0] arriving_slot;
  logic [3:0] landing;
  logic [63:0] view [4][2];
  logic [31:0] view_column [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving <= 1'b0;
      landing <= '0;
    end else begin
      arriving <= rowbuf_read_enable;
      for (int s = 0; s < 4; s++) begin
        landing[s] <= arriving && arriving_slot == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_slot <= rowbuf_read_address[1:0];
  end

  for (genvar s = 0; s < 4; s++) begin : g_ring
    logic ring_clk;
    logic [63:0] held [2];

    clock_gate u_gate_ring (.clk(clk), .enable(landing[s]), .test_enable(scan_en), .gated_clk(ring_clk));

    always_ff @(posedge ring_clk) begin
      held[0] <= rowbuf_read_data[0];
      held[1] <= rowbuf_read_data[1];
    end

    assign view[s][0] = landing[s] ? rowbuf_read_data[0] : held[0];
    assign view[s][1] = landing[s] ? rowbuf_read_data[1] : held[1];
  end

  // Column x of the ring, by x mod 16
  for (genvar x = 0; x < 16; x++) begin : g_view_column
    assign view_column[x] = view[x / 4][x % 2][32 * ((x / 2) % 2) +: 32];
  end

  // Words for the fresh columns. A word is written when its second column
  // arrives, or its first if no second column exists.
  logic [63:0] fresh_word [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_fresh_word
    logic [3:0] col;
    logic [63:0] stored_word;
    logic [15:0] first_value;

    assign col = fresh_slot[j].col[3:0];
    assign stored_word = view[col[3:2]][col[0]];
    assign first_value = col[1] ? two_back[j] : fresh_value[j];
    assign fresh_word[j] = {fresh_value[j], stored_word[63:48], first_value, stored_word[31:16]};
  end

  for (genvar b = 0; b < 2; b++) begin : g_rowbuf_write
    logic [LANES-1:0] second;
    logic [LANES-1:0] single;
    logic [LANES-1:0] chosen;
    logic late;
    logic [6:0] late_address;
    logic [31:0] late_data;
    logic [6:0] chosen_address;
    logic [63:0] chosen_data;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign second[j] = arrives[j] && fresh_slot[j].col[0] == 1'(b) && fresh_slot[j].col[1];
      assign single[j] = arrives[j] && fresh_slot[j].col[0] == 1'(b) && !fresh_slot[j].col[1] && fresh_slot[j].col >= write_from;
    end

    assign chosen = (|second) ? second : single;

    always_comb begin
      chosen_address = '0;
      chosen_data = '0;
      for (int j = 0; j < LANES; j++) begin
        if (chosen[j]) begin
          chosen_address = fresh_slot[j].col[8:2];
          chosen_data = fresh_word[j];
        end
      end
    end

    // At three lanes a bank can finish two words in the last cycles of a row.
    // The single one is written in the next cycle, which holds no column of
    // this bank.
    if (LANES == 3) begin : g_late
      logic late_next;
      logic late_clk;
      logic [6:0] single_address;
      logic [31:0] single_data;

      assign late_next = (|second) && (|single);

      always_comb begin
        single_address = '0;
        single_data = '0;
        for (int j = 0; j < LANES; j++) begin
          if (single[j]) begin
            single_address = fresh_slot[j].col[8:2];
            single_data = fresh_word[j][31:0];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          late <= 1'b0;
        end else begin
          late <= late_next;
        end
      end

      clock_gate u_gate_late (.clk(clk), .enable(late_next), .test_enable(scan_en), .gated_clk(late_clk));

      always_ff @(posedge late_clk) begin
        late_address <= single_address;
        late_data <= single_data;
      end

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) late |-> !(|chosen));
    end else begin : g_no_late
      assign late = 1'b0;
      assign late_address = '0;
      assign late_data = '0;
    end

    assign rowbuf_write_enable[b] = (|chosen) || late;
    assign rowbuf_write_address[b] = late ? late_address : chosen_address;
    assign rowbuf_write_data[b] = late ? {late_data, late_data} : chosen_data;
  end

  // Lane k classifies column c = m-1 on the fresh column m of the next lane, and
  // the last site of a row one cycle after it arrives, on its own lane.
  logic [LANES-1:0] live;
  logic [LANES-1:0] deferred;
  logic [LANES-1:0] site;
  logic [8:0] column [LANES];
  logic [9:0] row_below [LANES];
  logic [31:0] left_column [LANES];
  logic [31:0] here_column [LANES];
  logic [31:0] right_column [LANES];
  logic [15:0] own [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_column
    localparam int TRIGGER = (l + 1) % LANES;

    logic [3:0] here_index;
    logic [3:0] left_index;
    logic [3:0] right_index;

    assign deferred[l] = closing[1] && end_lane == 2'(l) && end_row != 10'd0;
    assign live[l] = fresh_slot[TRIGGER].valid && fresh_slot[TRIGGER].col != 9'd0 && fresh_slot[TRIGGER].row != 10'd0;
    assign site[l] = live[l] || deferred[l];
    assign column[l] = closing[1] ? end_col : fresh_slot[TRIGGER].col - 9'd1;
    assign row_below[l] = closing[1] ? end_row : fresh_slot[TRIGGER].row;

    assign here_index = column[l][3:0];
    assign left_index = here_index - 4'd1;
    assign right_index = here_index + 4'd1;
    assign left_column[l] = view_column[left_index];
    assign here_column[l] = view_column[here_index];
    assign right_column[l] = view_column[right_index];
    assign own[l] = here_column[l][31:16];
  end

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
  assign base_enable = last_arrives || frame_marker || !rst_n;

  // Pass 0 of a frame classifies nothing, and its end places row 0 at slot 0
  always_comb begin
    if (first_pass) begin
      own_base_next = '0;
      sister_base_next = half_ring[7:0];
    end else begin
      own_base_next = (own_sum == ring_words) ? 8'd0 : own_sum[7:0];
      sister_base_next = (sister_sum == ring_words) ? 8'd0 : sister_sum[7:0];
    end
  end

  clock_gate u_gate_base (.clk(clk), .enable(base_enable), .test_enable(scan_en), .gated_clk(base_clk));

  always_ff @(posedge base_clk) begin
    if (!rst_n || frame_marker) begin
      first_pass <= 1'b1;
      own_base <= '0;
      sister_base <= '0;
    end else begin
      first_pass <= 1'b0;
      own_base <= own_base_next;
      sister_base <= sister_base_next;
    end
  end

  // History banks. Word w of bank k holds columns 32w+k+2i of a row in slot i.
  // Each word is read twice ahead of use, row r-R into sister_next and then row
  // r-2R, which stays at the read port until its word begins. Row r overwrites
  // that word, so the word's own values are collected in its place.
  logic [1:0] boundary;
  logic [255:0] sister_next [2];
  logic [255:0] sister_current [2];
  logic [255:0] far_current [2];
  logic [1:0] hist_enable;
  logic [1:0] hist_write;
  logic [7:0] hist_address [2];
  logic [255:0] hist_write_data [2];
  logic [255:0] hist_read_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic [LANES-1:0] hit [16];
    logic [15:0] own_slot [16];
    logic [3:0] start_word;
    logic handoff;
    logic [3:0] bank_word;
    logic [255:16] sister_word;
    logic [255:0] collected;
    logic [255:0] finished;
    logic [255:0] sister_ahead;
    logic sister_clk;
    logic sister_next_clk;

    // Slots classified in this cycle, at most two of one bank
    for (genvar i = 0; i < 16; i++) begin : g_hit
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign hit[i][l] = live[l] && column[l][0] == 1'(k) && column[l][4:1] == 4'(i);
      end
    end

    always_comb begin
      start_word = '0;
      for (int l = 0; l < LANES; l++) begin
        if (hit[0][l]) begin
          start_word = column[l][8:5];
        end
      end
      for (int i = 0; i < 16; i++) begin
        own_slot[i] = '0;
        for (int l = 0; l < LANES; l++) begin
          if (hit[i][l]) begin
            own_slot[i] = own[l];
          end
        end
      end
    end

    // A word begins with its slot 0. Slot 15 of the word before can end in the
    // same cycle, and slot 1 of the new word can begin in it.
    assign boundary[k] = |hit[0];
    assign handoff = boundary[k] && start_word != 4'd0;

    clock_gate u_gate_sister_word (.clk(clk), .enable(boundary[k]), .test_enable(scan_en), .gated_clk(sister_clk));

    always_ff @(posedge sister_clk) begin
      sister_word <= sister_next[k][255:16];
    end

    assign sister_current[k] = {sister_word, sister_next[k][15:0]};

    // Far values of the word in use, replaced by its own values as they are used
    for (genvar i = 0; i < 16; i++) begin : g_slot
      logic slot_enable;
      logic slot_clk;
      logic take_own;
      logic [15:0] value;

      assign take_own = (|hit[i]) && !(i == 15 && boundary[k]);
      assign slot_enable = boundary[k] || (|hit[i]);

      clock_gate u_gate_slot (.clk(clk), .enable(slot_enable), .test_enable(scan_en), .gated_clk(slot_clk));

      always_ff @(posedge slot_clk) begin
        value <= take_own ? own_slot[i] : hist_read_data[k][16*i +: 16];
      end

      assign collected[16*i +: 16] = value;
    end

    assign far_current[k] = {collected[255:16], hist_read_data[k][15:0]};
    assign finished = {(|hit[15]) ? own_slot[15] : collected[255:240], collected[239:0]};

    // Port schedule: the pass end reads the next pass's first sister word at
    // once and its far word next, ahead of any write, since the next row can
    // begin three cycles after the last site. Writes wait in buffers.
    logic fetch_sister;
    logic fetch_far;
    logic [3:0] fetch_word;
    logic [2:1] capture;
    logic read_sister;
    logic read_far;
    logic write_held;
    logic write_last;
    logic held_waiting;
    logic last_waiting;
    logic [255:0] held_word;
    logic [7:0] held_address;
    logic [7:0] last_address;
    logic held_clk;
    logic last_clk;
    logic last_enable;

    assign read_sister = last_arrives || fetch_sister;
    assign read_far = !read_sister && fetch_far;
    assign write_held = !read_sister && !read_far && held_waiting;
    assign write_last = !read_sister && !read_far && !held_waiting && last_waiting;

    assign hist_enable[k] = read_sister || read_far || write_held || write_last;
    assign hist_write[k] = write_held || write_last;
    assign hist_write_data[k] = write_held ? held_word : collected;

    always_comb begin
      if (last_arrives) begin
        hist_address[k] = sister_base_next;
      end else if (fetch_sister) begin
        hist_address[k] = sister_base + 8'(fetch_word);
      end else if (fetch_far) begin
        hist_address[k] = own_base + 8'(fetch_word);
      end else if (held_waiting) begin
        hist_address[k] = held_address;
      end else begin
        hist_address[k] = last_address;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_sister <= 1'b0;
        fetch_far <= 1'b0;
        fetch_word <= '0;
      end else if (last_arrives) begin
        fetch_sister <= 1'b0;
        fetch_far <= 1'b1;
        fetch_word <= '0;
      end else if (boundary[k] && 5'(start_word) + 5'd1 < row_words) begin
        fetch_sister <= 1'b1;
        fetch_far <= 1'b1;
        fetch_word <= start_word + 4'd1;
      end else if (read_sister) begin
        fetch_sister <= 1'b0;
      end else if (read_far) begin
        fetch_far <= 1'b0;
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
      sister_ahead <= hist_read_data[k];
    end

    assign sister_next[k] = sister_ahead;

    // Current word, and the finished word waiting for the port
    always_ff @(posedge clk) begin
      if (!rst_n || frame_marker || last_arrives) begin
        bank_word <= '0;
      end else if (boundary[k]) begin
        bank_word <= start_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_waiting <= 1'b0;
        last_waiting <= 1'b0;
      end else begin
        if (handoff) begin
          held_waiting <= 1'b1;
        end else if (write_held) begin
          held_waiting <= 1'b0;
        end
        if (last_arrives && !first_pass) begin
          last_waiting <= 1'b1;
        end else if (write_last) begin
          last_waiting <= 1'b0;
        end
      end
    end

    clock_gate u_gate_held (.clk(clk), .enable(handoff), .test_enable(scan_en), .gated_clk(held_clk));

    always_ff @(posedge held_clk) begin
      held_word <= finished;
      held_address <= own_base + 8'(bank_word);
    end

    // The last word of a row stays in the slots until the next row's first word
    assign last_enable = last_arrives && !first_pass;

    clock_gate u_gate_last (.clk(clk), .enable(last_enable), .test_enable(scan_en), .gated_clk(last_clk));

    always_ff @(posedge last_clk) begin
      last_address <= own_base + 8'(boundary[k] ? start_word : bank_word);
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) handoff |-> !held_waiting || write_held);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) boundary[k] |-> !last_waiting || write_last);
  end

  ram_1p_256x256 u_hist_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(hist_enable[0]),
    .write_enable(hist_write[0]),
    .address(hist_address[0]),
    .write_data(hist_write_data[0]),
    .read_data(hist_read_data[0])
  );

  ram_1p_256x256 u_hist_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(hist_enable[1]),
    .write_enable(hist_write[1]),
    .address(hist_address[1]),
    .write_data(hist_write_data[1]),
    .read_data(hist_read_data[1])
  );

  // Output registers, next to each lane's rank unit
  for (genvar l = 0; l < LANES; l++) begin : g_out
    localparam int TRIGGER = (l + 1) % LANES;

    logic bank;
    logic [3:0] slot;
    logic [15:0] near_history;
    logic [15:0] far_history;
    logic [15:0] near;
    logic [159:0] refs;
    logic [10:0] missing;
    logic outside;
    slot_t next_slot;

    assign bank = column[l][0];
    assign slot = column[l][4:1];

    // Slot 1 of a word that begins in this cycle is not in the slots yet
    always_comb begin
      if (slot == 4'd1 && boundary[bank]) begin
        near_history = sister_next[bank][31:16];
        far_history = hist_read_data[bank][31:16];
      end else begin
        near_history = sister_current[bank][16*slot +: 16];
        far_history = far_current[bank][16*slot +: 16];
      end
    end

    assign near = repeat_one ? here_column[l][15:0] : near_history;
    assign refs = {far_history, near, fresh_value[TRIGGER], one_back[TRIGGER], two_back[TRIGGER], right_column[l][31:16], left_column[l][31:16], right_column[l][15:0], here_column[l][15:0], left_column[l][15:0]};

    for (genvar j = 0; j < 10; j++) begin : g_missing
      assign missing[j] = refs[16*j +: 16] == VALUE_INVALID;
    end

    assign missing[10] = own[l] == VALUE_INVALID;

    // First and last column, and rows below 2R, lack a reference
    assign outside = column[l] == 9'd0 || deferred[l] || row_below[l] <= 10'(sister_span);

    always_comb begin
      next_slot = '0;
      if (marker) begin
        next_slot = lead;
      end else if (site[l]) begin
        next_slot.valid = 1'b1;
        next_slot.fill = missing[10];
        next_slot.row = row_below[l] - 10'd1;
        next_slot.col = column[l];
        next_slot.last = deferred[l];
      end
    end

    // The rank unit's operands load only with a site
    logic operands_clk;

    clock_gate u_gate_operands (.clk(clk), .enable(next_slot.valid), .test_enable(scan_en), .gated_clk(operands_clk));

    always_ff @(posedge operands_clk) begin
      cls_value[l] <= own[l];
      cls_refs[l] <= refs;
    end

    always_ff @(posedge clk) begin
      cls_slot[l] <= next_slot;
      cls_invalid[l] <= !site[l] || outside || (|missing);
      if (!rst_n) begin
        cls_slot[l].valid <= 1'b0;
        cls_slot[l].frame_start <= 1'b0;
        cls_slot[l].load <= 1'b0;
        cls_slot[l].frame_end <= 1'b0;
        cls_invalid[l] <= 1'b1;
      end
    end
  end

endmodule
