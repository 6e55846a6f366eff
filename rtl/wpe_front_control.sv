module wpe_front_control import wpe_pkg::*; (
  input  logic              clk,
  input  logic              rst,

  input  logic              cur_valid,
  input  logic              cur_last,
  input  logic              cur_user,
  output logic              cur_take,
  input  logic              ref_valid,
  input  logic              ref_last,
  input  logic              ref_user,
  output logic              ref_take,

  input  cfg_t              cfg_next,
  input  logic              cfg_ok,
  input  logic              cfg_new,
  input  logic              luma_skip,
  input  logic              luma_room,
  output logic              luma_take,
  input  logic              results_done,
  output logic              frame_begin,
  output logic              frame_refused,
  output cfg_t              frame_cfg,
  output logic              frame_end,
  output logic              seed_release,
  output logic              seed_release_half,

  input  logic [1:0][15:0]  seed_valid,
  output logic              seed_rd_en,
  output logic [4:0]        seed_rd_addr,
  input  logic [45:0]       seed_rd_data,

  output logic              strip_read,
  output logic [6:0]        strip_read_word,
  output logic              strip_write,
  output logic [2:0]        strip_write_bank,
  output logic [6:0]        strip_write_word,
  output logic              window_read,
  output logic [6:0]        window_read_word,
  output logic              window_write,
  output logic [3:0]        window_write_bank,
  output logic [6:0]        window_write_word,

  output logic [3:0]        rotate,
  output logic              strip_capture,
  output logic              window_capture,
  output logic              block_load,
  output logic [3:0]        region_load,
  output logic              blk_start,

  output logic [2:0]        ox,
  output logic [3:0]        band,
  output logic signed [10:0] x,
  output logic signed [7:0] y,
  output logic signed [11:0] sx_eff,
  output logic signed [11:0] sy_eff,
  output logic              clamped,

  output logic [15:0]       st_block_max,
  output logic [23:0]       st_match_cycles,
  output logic              st_framing_error
);

  localparam int HOLD = 8 * PASSES;
  localparam int END_DELAY = 8 * PASSES + 96;

  // writer frame
  logic        ahead;
  logic [6:0]  in_word_last;
  logic [9:0]  in_row_last;
  logic        legal_pending;
  logic [3:0]  refused_pending;
  logic        skip_start;
  cfg_t        pending_cfg;

  // current writer position, the next beat to consume
  logic        cur_active;
  logic [9:0]  cur_row;
  logic [6:0]  cur_word;

  // reference writer position
  logic        ref_active;
  logic [9:0]  ref_row;
  logic [6:0]  ref_word;
  logic [9:0]  ref_lag_row;
  logic signed [7:0] ref_lag_word;
  logic        ref_lag_done;

  // matcher frame
  cfg_t        frame_settings;
  logic        first_frame;
  logic        half;
  logic        results_ok;
  logic        finished;
  logic        free_all;
  logic [6:0]  nb_last;
  logic [6:0]  strip_last;
  logic [2:0]  band_strip_last;
  logic [9:0]  top_limit;

  // matcher strip and block
  logic [6:0]  strip;
  logic [6:0]  block;
  logic [2:0]  band_strip;
  logic [3:0]  band_index;
  logic        seed_wait;
  logic        seed_stage2;
  logic        seed_stage3;
  logic [45:0] seed_word;
  logic        top_ready;
  logic signed [10:0] seed_sy;
  logic signed [12:0] reach;
  logic [9:0]  start_column;
  logic [7:0]  hold;
  logic        cur_ok;

  // strip whose window top is in force, as the writers see it
  logic        view_set;
  logic [9:0]  view_top;
  logic [9:0]  view_top_end;
  logic [10:0] view_next_end;
  logic [6:0]  view_strip;
  logic        view_last;
  logic [7:0]  freed_blocks;
  logic [6:0]  freed_words;
  logic        freed_words_all;

  // read pipeline
  logic [7:1]  issued;
  logic [2:1]  issued_last;
  logic [6:0]  read_word;

  // figures
  logic [15:0] gap;
  logic [23:0] match_count;
  logic [7:0]  end_count;
  logic        ending;
  logic        error_frame;
  logic        error_next;

  logic        issue;
  logic        strip_done;
  logic        frame_done;
  logic        start;
  logic        start_legal;
  logic        start_refused;
  logic        input_start;
  logic        next_legal;
  logic [11:0] next_rows;
  logic        seed_go;
  logic        half_start;

  // frame sequencing
  assign next_rows = pending_cfg.band_height * pending_cfg.band_count;

  assign start = (legal_pending | (refused_pending != 4'd0)) & (results_ok | results_done);
  assign start_legal = start & legal_pending;
  assign start_refused = start & !legal_pending;
  assign half_start = first_frame ? 1'b0 : !half;

  assign frame_begin = start;
  assign frame_refused = start_refused;
  assign seed_release = start & !first_frame;
  assign seed_release_half = half;
  assign frame_cfg = frame_settings;

  // issue rule
  logic ref_ok;
  logic ref_row_past;
  logic ref_row_at;
  assign ref_row_past = ref_lag_row > view_top_end;
  assign ref_row_at = ref_lag_row == view_top_end;
  assign ref_ok = ref_lag_done | ref_row_past | (ref_row_at & (ref_lag_word > signed'({1'b0, start_column[9:3]})));
  assign issue = !finished & top_ready & (hold == 8'd0) & cur_ok & ref_ok;
  assign strip_done = block == nb_last;
  assign frame_done = strip_done & (strip == strip_last);

  assign strip_read = issue;
  assign strip_read_word = block;
  assign window_read = issue | issued[1] | issued[2] | issued[3];
  assign window_read_word = issue ? start_column[9:3] : read_word;

  // current writer table
  logic [6:0] cur_strip;
  logic       cur_allow;
  logic       cur_write;
  logic       cur_drop;
  logic       cur_row_end;
  logic       cur_frame_end;
  logic       cur_error;
  assign cur_strip = cur_row[9:3];
  assign cur_row_end = cur_word == in_word_last;
  assign cur_frame_end = cur_row_end & (cur_row == in_row_last);

  always_comb begin
    if (ahead) begin
      cur_allow = (cur_strip == 7'd0) & (start_legal | (finished & (free_all | ({1'b0, cur_word} < freed_blocks))));
    end else if (!view_set) begin
      cur_allow = cur_strip == 7'd0;
    end else begin
      cur_allow = (cur_strip == view_strip) | (({1'b0, cur_strip} == {1'b0, view_strip} + 8'd1) & ({1'b0, cur_word} < freed_blocks));
    end
  end

  assign cur_write = cur_valid & cur_active & cur_allow & !strip_read;
  assign cur_drop = cur_valid & !cur_active & !cur_user;
  assign cur_take = cur_write | cur_drop | input_start | skip_start;
  assign cur_error = (cur_last & !cur_row_end) | (cur_user & ((cur_row != 10'd0) | (cur_word != 7'd0)));

  // reference writer table
  logic       ref_allow;
  logic       ref_discard;
  logic       ref_write;
  logic       ref_drop;
  logic       ref_row_end;
  logic       ref_frame_end;
  logic       ref_error;
  assign ref_row_end = ref_word == in_word_last;
  assign ref_frame_end = ref_row_end & (ref_row == in_row_last);

  always_comb begin
    ref_discard = 1'b0;
    if (ahead) begin
      ref_allow = (ref_row <= 10'd15) & (start_legal | (finished & (free_all | freed_words_all | (ref_word < freed_words))));
    end else if (!view_set) begin
      ref_allow = ref_row <= 10'd15;
    end else begin
      ref_discard = (ref_row < view_top) | (view_last & (ref_row > view_top_end));
      ref_allow = !ref_discard & ((ref_row <= view_top_end) | (({1'b0, ref_row} <= view_next_end) & (freed_words_all | (ref_word < freed_words))));
    end
  end

  assign ref_write = ref_valid & ref_active & ref_allow & !window_read;
  assign ref_drop = ref_valid & ((ref_active & ref_discard) | (!ref_active & !ref_user));
  assign ref_take = ref_write | ref_drop | input_start | skip_start;
  assign ref_error = (ref_last & !ref_row_end) | (ref_user & ((ref_row != 10'd0) | (ref_word != 7'd0)));

  // input start, both tuser beats together
  logic both_first;
  logic room_legal;
  logic free_effective;
  assign both_first = cur_valid & !cur_active & cur_user & ref_valid & !ref_active & ref_user;
  assign free_effective = free_all | start_refused;
  assign room_legal = !legal_pending
                    & ((refused_pending == 4'd0) | ((refused_pending == 4'd1) & start_refused))
                    & (finished | start_refused)
                    & (free_effective | (freed_blocks != 8'd0)) & !strip_read
                    & (free_effective | freed_words_all | (freed_words != 7'd0)) & !window_read;
  // The copy of the settings loads one edge after the receiver takes a bundle, so no frame starts in
  // the cycle after a take. A frame that the gyro side has dropped is dropped whole here.
  assign input_start = both_first & cfg_ok & !cfg_new & !luma_skip & luma_room
                     & (next_legal ? room_legal : (refused_pending != 4'hf));
  assign skip_start = both_first & luma_skip;
  assign luma_take = input_start | skip_start;

  assign strip_write = cur_write | (input_start & next_legal);
  assign strip_write_bank = cur_row[2:0];
  assign strip_write_word = cur_word;
  assign window_write = ref_write | (input_start & next_legal);
  assign window_write_bank = ref_row[3:0];
  assign window_write_word = ref_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= 1'b0;
      legal_pending <= 1'b0;
      refused_pending <= 4'd0;
      in_word_last <= 7'd0;
      in_row_last <= 10'd0;
    end else begin
      if (input_start & next_legal) begin
        ahead <= 1'b1;
        legal_pending <= 1'b1;
        in_word_last <= 7'(pending_cfg.width[10:3] - 8'd1);
        in_row_last <= 10'(next_rows - 12'd1);
      end else if (start_legal) begin
        ahead <= 1'b0;
        legal_pending <= 1'b0;
      end
      if (input_start & !next_legal & !start_refused) begin
        refused_pending <= refused_pending + 4'd1;
      end else if (start_refused & !(input_start & !next_legal)) begin
        refused_pending <= refused_pending - 4'd1;
      end
    end
  end

  // the configuration is held one cycle so that its legality is a register at input start,
  // and the copy stays frozen from the input start of a legal frame to its matcher start
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_cfg <= CFG_DEFAULT;
      next_legal <= 1'b0;
    end else if (!legal_pending & !(input_start & next_legal)) begin
      pending_cfg <= cfg_next;
      next_legal <= cfg_legal(cfg_next);
    end
  end

  // writer positions
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_active <= 1'b0;
      cur_row <= 10'd0;
      cur_word <= 7'd0;
    end else if (input_start & next_legal) begin
      cur_active <= 1'b1;
      cur_word <= 7'd1;
    end else if (cur_write) begin
      if (cur_frame_end) begin
        cur_active <= 1'b0;
        cur_row <= 10'd0;
        cur_word <= 7'd0;
      end else if (cur_row_end) begin
        cur_row <= cur_row + 10'd1;
        cur_word <= 7'd0;
      end else begin
        cur_word <= cur_word + 7'd1;
      end
    end
  end

  logic ref_advance;
  assign ref_advance = ref_write | (ref_active & ref_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_active <= 1'b0;
      ref_row <= 10'd0;
      ref_word <= 7'd0;
    end else if (input_start & next_legal) begin
      ref_active <= 1'b1;
      ref_word <= 7'd1;
    end else if (ref_advance) begin
      if (ref_frame_end) begin
        ref_active <= 1'b0;
        ref_row <= 10'd0;
        ref_word <= 7'd0;
      end else if (ref_row_end) begin
        ref_row <= ref_row + 10'd1;
        ref_word <= 7'd0;
      end else begin
        ref_word <= ref_word + 7'd1;
      end
    end
  end

  // positions one cycle old, because a write counts for an issue only once its cycle 0 has passed
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_lag_row <= 10'd0;
      ref_lag_word <= 8'sd0;
      ref_lag_done <= 1'b1;
      cur_ok <= 1'b0;
    end else begin
      ref_lag_row <= ref_row;
      ref_lag_word <= signed'({1'b0, ref_word}) - 8'sd3;
      ref_lag_done <= !ref_active | ahead;
      cur_ok <= !cur_active | ahead | (cur_row > {strip, 3'b111}) | ((cur_row == {strip, 3'b111}) & (cur_word > block));
    end
  end

  // framing errors of the matcher frame and of the frame ahead of it
  logic error_ahead;
  logic error_here;
  assign error_ahead = ahead & ((cur_write & cur_error) | (ref_advance & ref_error));
  assign error_here = !ahead & ((cur_write & cur_error) | (ref_advance & ref_error));

  always_ff @(posedge clk) begin
    if (rst) begin
      error_frame <= 1'b0;
      error_next <= 1'b0;
    end else begin
      if (start_legal) begin
        error_frame <= error_next | error_ahead;
        error_next <= input_start & next_legal & (cur_last | ref_last);
      end else if (start_refused) begin
        error_frame <= 1'b0;
        error_next <= error_next | error_ahead | (input_start & next_legal & (cur_last | ref_last));
      end else begin
        error_frame <= error_frame | error_here;
        error_next <= error_next | error_ahead | (input_start & next_legal & (cur_last | ref_last));
      end
    end
  end

  assign st_framing_error = error_frame;

  // matcher frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      first_frame <= 1'b1;
      half <= 1'b0;
      results_ok <= 1'b1;
      finished <= 1'b1;
      free_all <= 1'b1;
    end else begin
      if (start) begin
        first_frame <= 1'b0;
        half <= half_start;
      end
      if (start_legal) begin
        results_ok <= 1'b0;
      end else if (results_done) begin
        results_ok <= 1'b1;
      end
      if (start_legal) begin
        finished <= 1'b0;
        free_all <= 1'b0;
      end else if (start_refused) begin
        finished <= 1'b1;
        free_all <= 1'b1;
      end else if (issue & frame_done) begin
        finished <= 1'b1;
      end
    end
  end

  // frame settings
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_settings <= CFG_DEFAULT;
      nb_last <= 7'd0;
      strip_last <= 7'd0;
      band_strip_last <= 3'd0;
      top_limit <= 10'd0;
    end else if (start_legal) begin
      frame_settings <= pending_cfg;
      nb_last <= 7'(pending_cfg.width[10:3] - 8'd1);
      strip_last <= 7'(next_rows[10:3] - 8'd1);
      band_strip_last <= 3'(pending_cfg.band_height[6:3] - 4'd1);
      top_limit <= 10'(next_rows - 12'd16);
    end
  end

  // strips, bands and seed reads
  assign seed_go = (start_legal & seed_valid[half_start][0]) | (seed_wait & seed_valid[half][band_index]);

  always_ff @(posedge clk) begin
    if (rst) begin
      strip <= 7'd0;
      block <= 7'd0;
      band_strip <= 3'd0;
      band_index <= 4'd0;
      seed_wait <= 1'b0;
      seed_rd_en <= 1'b0;
      seed_rd_addr <= 5'd0;
      seed_stage2 <= 1'b0;
      seed_stage3 <= 1'b0;
    end else begin
      if (start_legal) begin
        strip <= 7'd0;
        block <= 7'd0;
        band_strip <= 3'd0;
        band_index <= 4'd0;
      end else if (issue & strip_done & !frame_done) begin
        strip <= strip + 7'd1;
        block <= 7'd0;
        if (band_strip == band_strip_last) begin
          band_strip <= 3'd0;
          band_index <= band_index + 4'd1;
        end else begin
          band_strip <= band_strip + 3'd1;
        end
      end else if (issue & !strip_done) begin
        block <= block + 7'd1;
      end
      if (seed_go) begin
        seed_wait <= 1'b0;
      end else if (start_legal | (issue & strip_done & !frame_done)) begin
        seed_wait <= 1'b1;
      end
      seed_rd_en <= seed_go;
      if (seed_go) begin
        seed_rd_addr <= start_legal ? {half_start, 4'd0} : {half, band_index};
      end
      seed_stage2 <= seed_rd_en;
      seed_stage3 <= seed_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_stage2) begin
      seed_word <= seed_rd_data;
    end
  end

  // window top and horizontal reach from the seed
  logic signed [15:0] sy_raw;
  logic signed [15:0] sx_raw;
  logic signed [10:0] sy_clamp;
  logic signed [10:0] sx_clamp;
  logic signed [16:0] top_wanted;
  logic signed [16:0] top_floor;
  logic               top_raise;
  logic               top_cut;
  logic [9:0]         top_new;
  logic [9:0]         top_new_end;
  logic [10:0]        top_new_next_end;

  assign sy_raw = 16'((signed'({seed_word[45], seed_word[45:23]}) + 24'sd128) >>> 8);
  assign sx_raw = 16'((signed'({seed_word[22], seed_word[22:0]}) + 24'sd128) >>> 8);
  assign sy_clamp = (sy_raw < -16'sd1024) ? -11'sd1024 : (sy_raw > 16'sd1023) ? 11'sd1023 : sy_raw[10:0];
  assign sx_clamp = (sx_raw < -16'sd1024) ? -11'sd1024 : (sx_raw > 16'sd1023) ? 11'sd1023 : sx_raw[10:0];
  assign top_wanted = 17'(sy_raw) + signed'({7'd0, strip, 3'd0}) - 17'sd4;
  assign top_floor = (strip == 7'd0) ? 17'sd0 : signed'({7'd0, view_top}) + 17'sd4;
  assign top_raise = top_wanted < top_floor;
  assign top_cut = top_raise ? (top_floor > signed'({7'd0, top_limit})) : (top_wanted > signed'({7'd0, top_limit}));

  // the ends of the window are selected like the top, not added after it
  always_comb begin
    if (top_cut) begin
      top_new = top_limit;
      top_new_end = top_limit + 10'd15;
      top_new_next_end = {1'b0, top_limit} + 11'd19;
    end else if (top_raise) begin
      top_new = top_floor[9:0];
      top_new_end = 10'(top_floor + 17'sd15);
      top_new_next_end = 11'(top_floor + 17'sd19);
    end else begin
      top_new = top_wanted[9:0];
      top_new_end = 10'(top_wanted + 17'sd15);
      top_new_next_end = 11'(top_wanted + 17'sd19);
    end
  end

  function automatic logic [9:0] column_of(input logic signed [15:0] value, input logic [10:0] width);
    logic signed [15:0] limit;
    limit = signed'({5'd0, width}) - 16'sd16;
    if (value < 16'sd8) begin
      column_of = 10'd0;
    end else if (value > limit) begin
      column_of = 10'(limit - 16'sd8);
    end else begin
      column_of = 10'(value - 16'sd8);
    end
  endfunction

  // the raw reach gives the same column as the clamped one
  logic signed [15:0] reach_next;
  logic [9:0]         column_next;
  assign reach_next = seed_stage3 ? sx_raw : 16'(reach);
  assign column_next = column_of(reach_next, frame_settings.width);

  always_ff @(posedge clk) begin
    if (seed_stage3) begin
      seed_sy <= sy_clamp;
      view_top <= top_new;
      view_top_end <= top_new_end;
      view_next_end <= top_new_next_end;
      view_strip <= strip;
      view_last <= strip == strip_last;
      reach <= 13'(sx_clamp);
    end else if (issue) begin
      reach <= reach + 13'sd8;
    end
    start_column <= column_next;
  end

  // window top in force four cycles after the seed read decision
  always_ff @(posedge clk) begin
    if (rst) begin
      view_set <= 1'b0;
      top_ready <= 1'b0;
      freed_blocks <= 8'd0;
      freed_words <= 7'd0;
      freed_words_all <= 1'b0;
    end else begin
      if (start_legal) begin
        view_set <= 1'b0;
      end else if (seed_stage3) begin
        view_set <= 1'b1;
      end
      if (start_legal | (issue & strip_done)) begin
        top_ready <= 1'b0;
      end else if (seed_stage3) begin
        top_ready <= 1'b1;
      end
      if (start_legal | seed_stage3) begin
        freed_blocks <= 8'd0;
        freed_words <= 7'd0;
        freed_words_all <= 1'b0;
      end else begin
        if (issue) begin
          freed_blocks <= {1'b0, block} + 8'd1;
          freed_words <= start_column[9:3];
        end
        if (issued[2] & issued_last[2]) begin
          freed_words_all <= 1'b1;
        end
      end
    end
  end

  // block rate and read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 8'd0;
      issued <= 7'd0;
      issued_last <= 2'd0;
    end else begin
      if (issue) begin
        hold <= 8'(HOLD - 1);
      end else if (hold != 8'd0) begin
        hold <= hold - 8'd1;
      end
      issued <= {issued[6:1], issue};
      issued_last <= {issued_last[1], issue & strip_done};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_word <= start_column[9:3] + 7'd1;
    end else begin
      read_word <= read_word + 7'd1;
    end
  end

  // a bank read in cycle k is captured at the edge that ends cycle k + 2
  assign strip_capture = issued[2];
  assign window_capture = issued[2] | issued[3] | issued[4] | issued[5];
  assign block_load = issued[3];
  assign region_load = issued[6:3];
  assign blk_start = issued[7];

  // block record, held until the next issue
  logic signed [12:0] clamp_y_diff;
  logic signed [12:0] clamp_y_held_diff;
  logic               clamp_x;
  logic               clamp_y;
  assign clamp_y_diff = 13'(seed_sy) + signed'({3'd0, strip, 3'd0}) - 13'sd4 - signed'({3'd0, view_top});
  assign clamp_y = (clamp_y_held_diff > 13'sd4) | (clamp_y_held_diff < -13'sd4);
  assign clamp_x = (reach < 13'sd0) | (reach > (signed'({2'd0, frame_settings.width}) - 13'sd8));

  // the vertical clamp test is constant over a strip, so it takes two cycles and joins the record two cycles after the issue
  logic               clamp_y_held;
  logic               clamp_x_held;

  always_ff @(posedge clk) begin
    clamp_y_held_diff <= clamp_y_diff;
    clamp_y_held <= clamp_y;
    if (issue) begin
      clamp_x_held <= clamp_x;
    end
    if (issued[2]) begin
      clamped <= clamp_x_held | clamp_y_held;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rotate <= view_top[3:0];
      ox <= start_column[2:0];
      band <= band_index;
      x <= 11'(signed'({2'd0, block, 3'd0}) + 12'sd4 - signed'({2'd0, frame_settings.width[10:1]}));
      y <= 8'(signed'({5'd0, band_strip, 3'd0}) + 11'sd4 - signed'({5'd0, frame_settings.band_height[6:1]}));
      sx_eff <= 12'(signed'({2'd0, start_column}) + 13'sd8 - signed'({3'd0, block, 3'd0}));
      sy_eff <= 12'(signed'({3'd0, view_top}) - signed'({3'd0, strip, 3'd0}) + 13'sd4);
    end
  end

  // frame end and figures
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 16'd0;
      match_count <= 24'd0;
      end_count <= 8'd0;
      ending <= 1'b0;
      frame_end <= 1'b0;
      st_block_max <= 16'd0;
      st_match_cycles <= 24'd0;
    end else begin
      if (issue) begin
        gap <= 16'd1;
      end else if (gap != 16'hffff) begin
        gap <= gap + 16'd1;
      end
      if (issue & (strip == 7'd0) & (block == 7'd0)) begin
        match_count <= 24'd1;
      end else if (match_count != 24'hffffff) begin
        match_count <= match_count + 24'd1;
      end
      if (start) begin
        st_block_max <= 16'd0;
      end else if (issue & (block != 7'd0) & (gap > st_block_max)) begin
        st_block_max <= gap;
      end
      if (start) begin
        st_match_cycles <= 24'd0;
      end else if (issue & frame_done) begin
        st_match_cycles <= (match_count > 24'(24'hffffff - HOLD)) ? 24'hffffff : match_count + 24'(HOLD);
      end
      if (issue & frame_done) begin
        end_count <= 8'(END_DELAY - 1);
        ending <= 1'b1;
      end else if (ending) begin
        end_count <= end_count - 8'd1;
        if (end_count == 8'd1) begin
          ending <= 1'b0;
        end
      end
      frame_end <= ending & (end_count == 8'd1);
    end
  end

endmodule
