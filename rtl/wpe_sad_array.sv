module wpe_sad_array import wpe_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        blk_start,
  input  logic        operand_load,
  input  logic [15:0][31:0][7:0] region,
  input  logic [7:0][7:0][7:0]   block,
  input  logic [2:0]  ox,
  input  logic [3:0]  band,
  input  logic signed [10:0] x,
  input  logic signed [7:0]  y,
  input  logic signed [11:0] sx_eff,
  input  logic signed [11:0] sy_eff,
  input  logic        clamped,
  input  logic [13:0] sad_limit,
  input  logic [14:0] texture_min,
  input  logic [13:0] unique_margin,
  output logic        match_valid,
  output match_t      match,
  output logic        operand_clock
);

  // search rows touched by a pass and the slots that carry them
  function automatic int first_row(input int pass);
    return (pass * LANES) / 17;
  endfunction

  function automatic int last_row(input int pass);
    int last_offset;
    last_offset = pass * LANES + LANES - 1;
    if (last_offset > OFFSETS - 1) begin
      last_offset = OFFSETS - 1;
    end
    return last_offset / 17;
  endfunction

  function automatic int slot_count();
    int count;
    count = 1;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (last_row(pass) - first_row(pass) + 1 > count) begin
        count = last_row(pass) - first_row(pass) + 1;
      end
    end
    return count;
  endfunction

  function automatic logic [13:0] smaller(input logic [13:0] left, input logic [13:0] right);
    return right < left ? right : left;
  endfunction

  localparam int SLOTS      = slot_count();
  localparam int PASS_BITS  = $clog2(PASSES);
  localparam int PORTS      = (LANES + 7) / 8;
  localparam int GROUPS     = (LANES + 7) / 8;
  localparam int PASS_STEP  = ((LANES - 7 * PORTS) % 17 + 17) % 17;
  localparam logic [13:0] SAD_MAX = '1;
  localparam logic [17:0] KEY_MAX = '1;

  logic gated_clock;
  logic busy;

  wpe_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (blk_start | busy | operand_load),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gated_clock)
  );

  // the input stage's read registers take their gates' clock from this one, so that their clock paths and
  // the operand copy's share the gate and the hold checks between them lose the derate on it
  assign operand_clock = gated_clock;

  // operand copy
  logic [15:0][30:0][7:0] view;
  logic [7:0][7:0][7:0]   rows;
  logic [2:0]             shift;

  always_ff @(posedge gated_clock) begin
    if (blk_start) begin
      for (int i = 0; i < 16; i++) begin
        view[i] <= region[i][30:0];
      end
      rows  <= block;
      shift <= ox;
    end else begin
      for (int i = 0; i < 16; i++) begin
        view[i] <= view[(i + 1) % 16];
      end
      for (int i = 0; i < 8; i++) begin
        rows[i] <= rows[(i + 1) % 8];
      end
    end
  end

  // record fields and thresholds, copied again at the end of the passes because the selection overlaps the next block
  logic [3:0]         band_copy;
  logic signed [10:0] x_copy;
  logic signed [7:0]  y_copy;
  logic signed [11:0] sx_copy;
  logic signed [11:0] sy_copy;
  logic               clamped_copy;
  logic [13:0]        sad_limit_copy;
  logic [14:0]        texture_min_copy;
  logic [13:0]        unique_margin_copy;

  always_ff @(posedge gated_clock) begin
    if (blk_start) begin
      band_copy          <= band;
      x_copy             <= x;
      y_copy             <= y;
      sx_copy            <= sx_eff;
      sy_copy            <= sy_eff;
      clamped_copy       <= clamped;
      sad_limit_copy     <= sad_limit;
      texture_min_copy   <= texture_min;
      unique_margin_copy <= unique_margin;
    end
  end

  logic [3:0]         band_final;
  logic signed [10:0] x_final;
  logic signed [7:0]  y_final;
  logic signed [11:0] dxm_base;
  logic signed [11:0] dym_base;
  logic               clamped_final;
  logic [13:0]        sad_limit_final;
  logic [14:0]        texture_min_final;
  logic [13:0]        unique_margin_final;
  logic               sequence_end;

  always_ff @(posedge gated_clock) begin
    if (sequence_end) begin
      band_final          <= band_copy;
      x_final             <= x_copy;
      y_final             <= y_copy;
      dxm_base            <= sx_copy - 12'sd8;
      dym_base            <= sy_copy - 12'sd4;
      clamped_final       <= clamped_copy;
      sad_limit_final     <= sad_limit_copy;
      texture_min_final   <= texture_min_copy;
      unique_margin_final <= unique_margin_copy;
    end
  end

  // pass sequence
  logic                 sequence_valid;
  logic [2:0]           sequence_row;
  logic [PASS_BITS-1:0] sequence_pass;
  logic [PASSES-1:0]    sequence_select;

  assign sequence_end = sequence_valid && sequence_row == 3'd7 && sequence_pass == PASS_BITS'(PASSES - 1);

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      sequence_valid <= 1'b0;
    end else if (blk_start) begin
      sequence_valid <= 1'b1;
    end else if (sequence_end) begin
      sequence_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (blk_start) begin
      sequence_row    <= '0;
      sequence_pass   <= '0;
      sequence_select <= PASSES'(1);
    end else begin
      sequence_row <= sequence_row + 3'd1;
      if (sequence_row == 3'd7) begin
        sequence_pass   <= sequence_pass + PASS_BITS'(1);
        sequence_select <= sequence_select << 1;
      end
    end
  end

  // slot rows: the view turns one row a cycle, so a slot takes the same view row for a whole pass
  logic [SLOTS-1:0][30:0][7:0] slot_source;
  logic [SLOTS-1:0][23:0][7:0] slot;

  for (genvar index = 0; index < SLOTS; index++) begin : slot_rows
    logic [PASSES-1:0][30:0][7:0] candidate;

    for (genvar pass = 0; pass < PASSES; pass++) begin : candidates
      localparam int ROW  = first_row(pass) + index;
      localparam int VIEW = (ROW + 16 * PASSES - 8 * pass) % 16;
      if (ROW <= last_row(pass)) begin : active
        assign candidate[pass] = view[VIEW] & {248{sequence_select[pass]}};
      end else begin : idle
        assign candidate[pass] = '0;
      end
    end

    always_comb begin
      slot_source[index] = '0;
      for (int pass = 0; pass < PASSES; pass++) begin
        slot_source[index] = slot_source[index] | candidate[pass];
      end
    end

    // column alignment by ox
    logic [26:0][7:0] by_four;
    logic [24:0][7:0] by_two;

    always_comb begin
      for (int column = 0; column < 27; column++) begin
        by_four[column] = shift[2] ? slot_source[index][column + 4] : slot_source[index][column];
      end
      for (int column = 0; column < 25; column++) begin
        by_two[column] = shift[1] ? by_four[column + 2] : by_four[column];
      end
      for (int column = 0; column < 24; column++) begin
        slot[index][column] = shift[0] ? by_two[column + 1] : by_two[column];
      end
    end
  end

  // each group of eight lanes has its own copy of the current row and the pass select to keep the fanout local
  logic [GROUPS-1:0][7:0][7:0]   current;
  logic [GROUPS-1:0][PASSES-1:0] group_select;

  always_ff @(posedge gated_clock) begin
    for (int group = 0; group < GROUPS; group++) begin
      current[group] <= rows[0];
      if (blk_start) begin
        group_select[group] <= PASSES'(1);
      end else if (sequence_row == 3'd7) begin
        group_select[group] <= group_select[group] << 1;
      end
    end
  end

  // lane control
  logic                 difference_valid;
  logic [2:0]           difference_row;
  logic [PASS_BITS-1:0] difference_pass;
  logic                 row_sum_valid;
  logic [2:0]           row_sum_row;
  logic [PASS_BITS-1:0] row_sum_pass;
  logic                 total_valid;
  logic [2:0]           total_row;
  logic [PASS_BITS-1:0] total_pass;
  logic [GROUPS-1:0]    total_first;
  logic [GROUPS-1:0]    total_load;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      difference_valid <= 1'b0;
      row_sum_valid    <= 1'b0;
      total_valid      <= 1'b0;
    end else begin
      difference_valid <= sequence_valid;
      row_sum_valid    <= difference_valid;
      total_valid      <= row_sum_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    difference_row  <= sequence_row;
    difference_pass <= sequence_pass;
    row_sum_row     <= difference_row;
    row_sum_pass    <= difference_pass;
    total_row       <= row_sum_row;
    total_pass      <= row_sum_pass;
    total_first     <= {GROUPS{row_sum_row == 3'd0}};
    total_load      <= {GROUPS{row_sum_valid && row_sum_row == 3'd7}};
  end

  // lanes
  logic [LANES-1:0][13:0] lane_sad;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    wpe_sad_lane #(
      .LANE  (lane),
      .SLOTS (SLOTS)
    ) u_lane (
      .clk         (gated_clock),
      .slot        (slot),
      .pass_select (group_select[lane / 8]),
      .current     (current[lane / 8]),
      .row_first   (total_first[lane / 8]),
      .sad         (lane_sad[lane])
    );
  end

  // pass results, read out PORTS lanes a cycle in offset order
  logic                   hold_load;
  logic [LANES-1:0][13:0] hold;

  assign hold_load = total_valid && total_row == 3'd7;

  always_ff @(posedge gated_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold[lane] <= total_load[lane / 8] ? lane_sad[lane] : hold[(lane + PORTS) % LANES];
    end
  end

  // texture, TEXTURE_COLUMNS columns of horizontal and vertical terms in each pass
  localparam int TEXTURE_COLUMNS = (8 + PASSES - 1) / PASSES;
  localparam int TERMS           = 2 * TEXTURE_COLUMNS;

  logic [TERMS-1:0][7:0]  texture_left;
  logic [TERMS-1:0][7:0]  texture_right;
  logic [TERMS-1:0][8:0]  texture_term;
  logic                   texture_valid;
  logic                   texture_first;
  logic                   texture_last;
  logic [14:0]            texture;
  logic                   texture_done;
  logic                   texture_pass;

  always_comb begin
    texture_left  = '0;
    texture_right = '0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int part = 0; part < TEXTURE_COLUMNS; part++) begin
        int column;
        column = pass * TEXTURE_COLUMNS + part;
        if (column < 7) begin
          texture_left[2 * part]  = texture_left[2 * part] | (rows[0][column + 1] & {8{sequence_select[pass]}});
          texture_right[2 * part] = texture_right[2 * part] | (rows[0][column] & {8{sequence_select[pass]}});
        end
        if (column < 8) begin
          texture_left[2 * part + 1]  = texture_left[2 * part + 1] | (rows[1][column] & {8{sequence_select[pass] && sequence_row != 3'd7}});
          texture_right[2 * part + 1] = texture_right[2 * part + 1] | (rows[0][column] & {8{sequence_select[pass] && sequence_row != 3'd7}});
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int term = 0; term < TERMS; term++) begin
      logic [8:0] delta;
      delta = {1'b0, texture_left[term]} - {1'b0, texture_right[term]};
      texture_term[term] <= {delta[8], delta[7:0] ^ {8{delta[8]}}};
    end
    texture_first <= sequence_row == 3'd0 && sequence_pass == '0;
    texture_last  <= sequence_end;
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      texture_valid <= 1'b0;
      texture_done  <= 1'b0;
    end else begin
      texture_valid <= sequence_valid;
      texture_done  <= texture_valid && texture_last;
    end
  end

  always_ff @(posedge gated_clock) begin
    logic [14:0] sum;
    sum = texture_first ? 15'd0 : texture;
    for (int term = 0; term < TERMS; term++) begin
      sum = sum + 15'(texture_term[term][7:0]) + 15'(texture_term[term][8]);
    end
    if (texture_valid) begin
      texture <= sum;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (texture_done) begin
      texture_pass <= texture > texture_min_final;
    end
  end

  // scan groups: port w of group c in pass p holds offset p x LANES + c x PORTS + w
  logic                        group_valid;
  logic [2:0]                  group_index;
  logic                        group_first;
  logic                        group_final_pass;
  logic [PORTS-1:0]            port_valid;
  logic [PORTS-1:0][3:0]       port_row;
  logic [PORTS-1:0][4:0]       port_column;
  logic [PORTS-1:0][3:0]       port_distance;
  logic [PORTS-1:0]            port_end;

  logic                        next_valid;
  logic [2:0]                  next_index;
  logic                        next_first;
  logic                        next_final_pass;
  logic [PORTS-1:0][3:0]       next_row;
  logic [PORTS-1:0][4:0]       next_column;

  always_comb begin
    next_row    = port_row;
    next_column = port_column;
    if (hold_load) begin
      next_valid      = 1'b1;
      next_index      = 3'd0;
      next_first      = total_pass == '0;
      next_final_pass = total_pass == PASS_BITS'(PASSES - 1);
      for (int pass = 0; pass < PASSES; pass++) begin
        if (total_pass == PASS_BITS'(pass)) begin
          for (int port = 0; port < PORTS; port++) begin
            next_row[port]    = 4'((pass * LANES + port) / 17);
            next_column[port] = 5'((pass * LANES + port) % 17);
          end
        end
      end
    end else begin
      next_valid      = group_valid && group_index != 3'd7;
      next_index      = group_index + 3'd1;
      next_first      = 1'b0;
      next_final_pass = group_final_pass;
      for (int port = 0; port < PORTS; port++) begin
        if (port_column[port] + 5'(PORTS) >= 5'd17) begin
          next_column[port] = port_column[port] + 5'(PORTS) - 5'd17;
          next_row[port]    = port_row[port] + 4'd1;
        end else begin
          next_column[port] = port_column[port] + 5'(PORTS);
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= next_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    group_index      <= next_index;
    group_first      <= next_first;
    group_final_pass <= next_final_pass;
    port_row         <= next_row;
    port_column      <= next_column;
    for (int port = 0; port < PORTS; port++) begin
      logic [3:0] column_distance;
      logic [3:0] row_distance;
      column_distance     = next_column[port] >= 5'd8 ? 4'(next_column[port] - 5'd8) : 4'(5'd8 - next_column[port]);
      row_distance        = next_row[port] >= 4'd4 ? next_row[port] - 4'd4 : 4'd4 - next_row[port];
      port_distance[port] <= column_distance + row_distance;
      port_end[port]      <= next_column[port] == 5'd16;
      port_valid[port]    <= (int'(next_index) * PORTS + port < LANES) && next_row[port] <= 4'd8;
    end
  end

  // scan ports
  logic [PORTS-1:0][17:0]      port_key;
  logic [PORTS-1:0][13:0]      port_low;
  logic [PORTS-1:0][13:0]      port_high;
  logic [PORTS-1:0][13:0]      port_sad;

  always_comb begin
    logic ended;
    ended = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      port_key[port]  = port_valid[port] ? {hold[port], port_distance[port]} : KEY_MAX;
      port_sad[port]  = port_valid[port] ? hold[port] : SAD_MAX;
      port_low[port]  = port_valid[port] && !ended ? hold[port] : SAD_MAX;
      port_high[port] = port_valid[port] && ended ? hold[port] : SAD_MAX;
      ended = ended | (port_valid[port] && port_end[port]);
    end
  end

  // winner of the ports, ties to the lower offset
  logic [PORTS-1:0]            port_wins;
  logic [PORTS-1:0]            low_wins;
  logic [PORTS-1:0]            high_wins;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      port_wins[i] = 1'b1;
      low_wins[i]  = 1'b1;
      high_wins[i] = 1'b1;
      for (int j = 0; j < PORTS; j++) begin
        if (j < i) begin
          port_wins[i] = port_wins[i] && port_key[i] < port_key[j];
          low_wins[i]  = low_wins[i] && port_low[i] < port_low[j];
          high_wins[i] = high_wins[i] && port_high[i] < port_high[j];
        end else if (j > i) begin
          port_wins[i] = port_wins[i] && port_key[i] <= port_key[j];
          low_wins[i]  = low_wins[i] && port_low[i] <= port_low[j];
          high_wins[i] = high_wins[i] && port_high[i] <= port_high[j];
        end
      end
    end
  end

  logic                        winner_valid;
  logic                        winner_first;
  logic                        winner_last;
  logic                        winner_boundary;
  logic                        winner_end;
  logic [17:0]                 winner_key;
  logic [3:0]                  winner_row;
  logic [4:0]                  winner_column;
  logic [13:0]                 winner_low;
  logic [13:0]                 winner_high;
  logic [PORTS-1:0][13:0]      winner_sad;

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= group_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    logic [17:0] key;
    logic [3:0]  row;
    logic [4:0]  column;
    logic [13:0] low;
    logic [13:0] high;
    key    = '0;
    row    = '0;
    column = '0;
    low    = '0;
    high   = '0;
    for (int port = 0; port < PORTS; port++) begin
      key    = key | (port_key[port] & {18{port_wins[port]}});
      row    = row | (port_row[port] & {4{port_wins[port]}});
      column = column | (port_column[port] & {5{port_wins[port]}});
      low    = low | (port_low[port] & {14{low_wins[port]}});
      high   = high | (port_high[port] & {14{high_wins[port]}});
    end
    winner_key      <= key;
    winner_row      <= row;
    winner_column   <= column;
    winner_low      <= low;
    winner_high     <= high;
    winner_first    <= group_first;
    winner_last     <= group_final_pass && group_index == 3'd7;
    winner_boundary <= group_index == 3'd7;
    winner_end      <= |(port_valid & port_end);
    winner_sad      <= port_sad;
  end

  // best offset, row minima and column minima
  // Offsets two or more from the best form the union of the far rows and the far columns, so the
  // second SAD is the smallest far row or column minimum and no SAD of the block has to be stored.
  logic [17:0]            best_key;
  logic [3:0]             best_row;
  logic [4:0]             best_column;
  logic [13:0]            row_open;
  logic [8:0][13:0]       row_minimum;
  logic [16:0][13:0]      column_minimum;
  logic                   scan_done;

  always_ff @(posedge gated_clock) begin
    if (winner_valid && (winner_first || winner_key < best_key)) begin
      best_key    <= winner_key;
      best_row    <= winner_row;
      best_column <= winner_column;
    end
  end

  always_ff @(posedge gated_clock) begin
    logic [13:0] closed;
    closed = winner_first ? winner_low : smaller(row_open, winner_low);
    if (winner_valid) begin
      if (winner_end) begin
        row_minimum <= {closed, row_minimum[8:1]};
        row_open    <= winner_high;
      end else begin
        row_open <= closed;
      end
    end
  end

  // position i of the column ring holds column (first column of the group + i) mod 17
  always_ff @(posedge gated_clock) begin
    logic [16:0][13:0] update;
    for (int i = 0; i < 17; i++) begin
      if (i < PORTS) begin
        update[i] = winner_first ? winner_sad[i] : smaller(column_minimum[i], winner_sad[i]);
      end else begin
        update[i] = winner_first ? SAD_MAX : column_minimum[i];
      end
    end
    for (int i = 0; i < 17; i++) begin
      column_minimum[i] <= winner_boundary ? update[(i + PASS_STEP) % 17] : update[(i + PORTS) % 17];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      scan_done <= 1'b0;
    end else begin
      scan_done <= winner_valid && winner_last;
    end
  end

  // second SAD: rows and columns at least two away from the best
  localparam int FAR = 13;

  logic [25:0][13:0]      far_value;
  logic                   far_valid;
  logic [FAR-1:0][13:0]   far_pair;
  logic [13:0]            best_sad;
  logic signed [11:0]     best_dxm;
  logic signed [11:0]     best_dym;
  logic                   sad_pass;
  logic [14:0]            unique_limit;

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      far_value[row] = (row + 2 <= int'(best_row) || int'(best_row) + 2 <= row) ? row_minimum[row] : SAD_MAX;
    end
    for (int i = 0; i < 17; i++) begin
      int column;
      column = (PASSES * LANES + i) % 17;
      far_value[9 + i] = (column + 2 <= int'(best_column) || int'(best_column) + 2 <= column) ? column_minimum[i] : SAD_MAX;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= scan_done;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int pair = 0; pair < FAR; pair++) begin
      far_pair[pair] <= far_value[2 * pair + 1] < far_value[2 * pair] ? far_value[2 * pair + 1] : far_value[2 * pair];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (scan_done) begin
      best_sad     <= best_key[17:4];
      best_dxm     <= dxm_base + 12'(best_column);
      best_dym     <= dym_base + 12'(best_row);
      sad_pass     <= best_key[17:4] < sad_limit_final;
      unique_limit <= 15'(best_key[17:4]) + 15'(unique_margin_final);
    end
  end

  // minimum tree over the far values
  logic [3:0][13:0]       tree_value;
  logic                   tree_valid;
  logic [13:0]            second_sad;
  logic                   second_valid;

  always_ff @(posedge gated_clock) begin
    logic [6:0][13:0] level;
    for (int i = 0; i < 6; i++) begin
      level[i] = smaller(far_pair[2 * i], far_pair[2 * i + 1]);
    end
    level[6] = far_pair[12];
    for (int i = 0; i < 3; i++) begin
      tree_value[i] <= smaller(level[2 * i], level[2 * i + 1]);
    end
    tree_value[3] <= level[6];
  end

  always_ff @(posedge gated_clock) begin
    second_sad <= smaller(smaller(tree_value[0], tree_value[1]), smaller(tree_value[2], tree_value[3]));
  end

  always_ff @(posedge gated_clock) begin
    if (rst) begin
      tree_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      tree_valid   <= far_valid;
      second_valid <= tree_valid;
    end
  end

  // match record
  always_ff @(posedge gated_clock) begin
    if (rst) begin
      match_valid <= 1'b0;
      match       <= '0;
    end else begin
      match_valid <= second_valid;
      if (second_valid) begin
        match.accepted <= sad_pass && texture_pass && 15'(second_sad) > unique_limit;
        match.clamped  <= clamped_final;
        match.band     <= band_final;
        match.x        <= x_final;
        match.y        <= y_final;
        match.dxm      <= best_dxm;
        match.dym      <= best_dym;
        match.sad      <= best_sad;
      end
    end
  end

  assign busy = sequence_valid | difference_valid | row_sum_valid | total_valid
              | texture_valid | texture_done
              | group_valid | winner_valid | scan_done
              | far_valid | tree_valid | second_valid | match_valid;

endmodule
