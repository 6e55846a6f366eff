module wpe_solver import wpe_pkg::*; (
  input  logic              clk,
  input  logic              rst_port,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              frame_end,
  input  cfg_t              frame_cfg,
  input  logic              framing_error,
  output logic              sum_rd_en,
  output logic [3:0]        sum_rd_band,
  output logic [4:0]        sum_rd_word,
  input  logic [63:0]       sum_rd_data,
  output logic              match_rd_en,
  output logic [3:0]        match_rd_band,
  output logic [5:0]        match_rd_index,
  input  logic [63:0]       match_rd_data,
  input  logic [15:0][15:0] band_accepted,
  input  logic [15:0][15:0] band_clamped,
  input  logic [15:0]       band_saturated,
  output logic [127:0]      out_tdata,
  output logic              out_tvalid,
  input  logic              out_tready,
  output logic              out_tlast,
  output logic              out_tuser,
  output logic              results_done,
  output logic [23:0]       st_end_cycles,
  output logic              st_saturated,
  output logic              st_fallback,
  output logic              st_failed_again
);

  // cycle offsets in a column step
  localparam logic [9:0] LOOP_FIRST_READ = 10'd17;
  localparam logic [9:0] PIVOT_FROM_END = 10'd24;
  localparam logic [9:0] SPILL_FROM_END = 10'd21;
  localparam logic [9:0] RECIPROCAL_FROM_END = 10'd6;

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    COLUMN,
    FORWARD,
    BACKWARD,
    EVALUATE,
    OFFER
  } phase_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_LMUL,
    READ_LOOP,
    READ_FORWARD
  } read_kind_t;

  typedef enum logic [1:0] {
    CONVERT_NONE,
    CONVERT_N,
    CONVERT_R,
    CONVERT_RESIDUAL
  } convert_kind_t;

  // exact small integer times 2^-8, for match coordinates
  function automatic logic [31:0] coordinate_to_fp(input logic signed [12:0] value);
    logic [12:0] magnitude;
    logic [3:0]  position;
    logic [23:0] significand;
    magnitude = value[12] ? 13'd0 - value : value;
    position = 4'd0;
    for (int i = 0; i <= 12; i++) begin
      if (magnitude[i]) begin
        position = 4'(i);
      end
    end
    significand = 24'(magnitude) << (5'd23 - 5'(position));
    if (magnitude == 13'd0) begin
      coordinate_to_fp = 32'd0;
    end else begin
      coordinate_to_fp = {value[12], 8'd119 + 8'(position), significand[22:0]};
    end
  endfunction

  // exact small count, 1 to 64
  function automatic logic [31:0] count_to_fp(input logic [6:0] value);
    logic [2:0]  position;
    logic [23:0] significand;
    position = 3'd0;
    for (int i = 0; i <= 6; i++) begin
      if (value[i]) begin
        position = 3'(i);
      end
    end
    significand = 24'(value) << (5'd23 - 5'(position));
    count_to_fp = {1'b0, 8'd127 + 8'(position), significand[22:0]};
  endfunction

  // a >= b with subnormals read as zero, false on NaN
  function automatic logic fp_at_least(input logic [31:0] a, input logic [31:0] b);
    logic              a_nan;
    logic              b_nan;
    logic signed [32:0] a_key;
    logic signed [32:0] b_key;
    a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
    if (a[30:23] == 8'd0) begin
      a_key = 33'sd0;
    end else if (a[31]) begin
      a_key = -$signed({2'b00, a[30:0]});
    end else begin
      a_key = $signed({2'b00, a[30:0]});
    end
    if (b[30:23] == 8'd0) begin
      b_key = 33'sd0;
    end else if (b[31]) begin
      b_key = -$signed({2'b00, b[30:0]});
    end else begin
      b_key = $signed({2'b00, b[30:0]});
    end
    fp_at_least = !a_nan && !b_nan && a_key >= b_key;
  endfunction

  // bank and address of the vector slot of a row (y, then g)
  function automatic logic [2:0] vector_bank(input logic [6:0] row);
    vector_bank = row[2:0] <= 3'd5 ? 3'd7 : 3'd6;
  endfunction

  function automatic logic [6:0] vector_address(input logic [6:0] row);
    if (row[2:0] <= 3'd5) begin
      vector_address = row;
    end else begin
      vector_address = {row[6:3], 2'b00, row[0]};
    end
  endfunction

  // clock gate and frame bookkeeping

  logic gclk;
  logic busy;

  wpe_clock_gate u_gate (
    .clk      (clk),
    .enable   (frame_end | busy),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // frame constants
  logic [3:0]        last_band;
  logic [6:0]        last_row;
  logic signed [6:0] sum_scale;
  logic signed [6:0] residual_scale;
  logic [15:0]       band_mask;

  assign band_mask = 16'((17'd1 << frame_cfg.band_count) - 17'd1);

  always_ff @(posedge gclk) begin
    if (frame_end) begin
      last_band <= 4'(frame_cfg.band_count - 5'd1);
      last_row <= {4'(frame_cfg.band_count - 5'd1), 3'b111};
      sum_scale <= -7'sd16 - $signed({3'b000, frame_cfg.stat_shift, 1'b0});
      residual_scale <= -$signed({3'b000, frame_cfg.stat_shift, 1'b0});
    end
  end

  // centre-shift constants by band height: 1 + d^2, 1 + 5d^2 + d^4, d, 2d + d^3, d^2, 2d
  logic [5:0][31:0] shift_constant;
  logic [31:0]      setup_constant;

  always_comb begin
    case (frame_cfg.band_height[6:3])
      4'd1: shift_constant = {32'h3D80_0000, 32'h3A80_0000, 32'h3D80_1000, 32'h3D00_0000, 32'h3F80_A008, 32'h3F80_2000};
      4'd2: shift_constant = {32'h3E00_0000, 32'h3B80_0000, 32'h3E00_4000, 32'h3D80_0000, 32'h3F82_8080, 32'h3F80_8000};
      4'd3: shift_constant = {32'h3E40_0000, 32'h3C10_0000, 32'h3E40_D800, 32'h3DC0_0000, 32'h3F85_A288, 32'h3F81_2000};
      4'd4: shift_constant = {32'h3E80_0000, 32'h3C80_0000, 32'h3E81_0000, 32'h3E00_0000, 32'h3F8A_0800, 32'h3F82_0000};
      4'd5: shift_constant = {32'h3EA0_0000, 32'h3CC8_0000, 32'h3EA1_F400, 32'h3E20_0000, 32'h3F8F_B388, 32'h3F83_2000};
      4'd6: shift_constant = {32'h3EC0_0000, 32'h3D10_0000, 32'h3EC3_6000, 32'h3E40_0000, 32'h3F96_A880, 32'h3F84_8000};
      4'd7: shift_constant = {32'h3EE0_0000, 32'h3D44_0000, 32'h3EE5_5C00, 32'h3E60_0000, 32'h3F9E_EB08, 32'h3F86_2000};
      default: shift_constant = {32'h3F00_0000, 32'h3D80_0000, 32'h3F04_0000, 32'h3E80_0000, 32'h3FA8_8000, 32'h3F88_0000};
    endcase
  end

  // step sequencer

  phase_t      phase;
  logic [6:0]  index;
  logic [9:0]  t;
  logic [9:0]  t_left;
  logic [9:0]  next_last;
  phase_t      next_phase;
  logic [6:0]  next_index;
  logic [1:0]  beat;
  logic        restart;
  logic [15:0] fallback;
  logic [15:0] failed;

  logic [3:0]  band;
  logic [2:0]  pos;
  logic        has_prev;
  logic        has_next;
  logic [6:0]  first_row;
  logic [4:0]  prior_columns;
  logic        band_flagged;

  assign band = index[6:3];
  assign pos = index[2:0];
  assign has_prev = band != 4'd0;
  assign has_next = band != last_band;
  assign first_row = has_prev ? {band - 4'd1, 3'b000} : 7'd0;
  assign prior_columns = 5'(index - first_row);
  assign band_flagged = band_saturated[band] | fallback[band];

  // length of the step starting with this phase and index, less one
  function automatic logic [9:0] step_last(input phase_t step_phase, input logic [6:0] step_index);
    logic [3:0] b;
    logic [2:0] p;
    logic       prev;
    logic       next;
    logic [4:0] span;
    logic [6:0] inner;
    logic [6:0] count;
    b = step_index[6:3];
    p = step_index[2:0];
    prev = b != 4'd0;
    next = b != last_band;
    span = 5'd0;
    step_last = 10'd0;
    case (step_phase)
      SETUP: step_last = 10'd15;
      COLUMN: begin
        inner = next ? 7'(p) * (7'd16 - 7'(p)) : {1'b0, p, 3'b000};
        step_last = 10'd47 + (prev ? 10'd64 : 10'd0) + 10'(inner);
      end
      FORWARD: begin
        span = next ? 5'd15 - 5'(p) : 5'd7 - 5'(p);
        step_last = 10'd15 + (span > 5'd8 ? 10'(span) : 10'd8);
      end
      BACKWARD: begin
        span = prev ? 5'd8 + 5'(p) : 5'(p);
        step_last = 10'd15 + (span > 5'd8 ? 10'(span) : 10'd8);
      end
      EVALUATE: begin
        count = band_accepted[step_index[3:0]] > 16'd64 ? 7'd64 : band_accepted[step_index[3:0]][6:0];
        step_last = 10'd31 + {count, 3'b000};
      end
      default: step_last = 10'd0;
    endcase
  endfunction

  logic step_end;
  logic beat_enters;
  logic buffer_room;
  logic pivot_cycle;
  logic pivot_fail;
  logic pivot_check;
  logic [31:0] pivot_value;

  assign step_end = t_left == 10'd0;

  // the following step, known a cycle before it starts so its length comes from a register
  always_comb begin
    next_phase = phase;
    next_index = index;
    case (phase)
      SETUP: begin
        next_phase = COLUMN;
        next_index = 7'd0;
      end
      COLUMN: begin
        if (restart) begin
          next_index = {band, 3'b000};
        end else if (index == last_row) begin
          next_phase = FORWARD;
          next_index = 7'd0;
        end else begin
          next_index = index + 7'd1;
        end
      end
      FORWARD: begin
        if (index == last_row) begin
          next_phase = BACKWARD;
        end else begin
          next_index = index + 7'd1;
        end
      end
      BACKWARD: begin
        if (index == 7'd0) begin
          next_phase = EVALUATE;
        end else begin
          next_index = index - 7'd1;
        end
      end
      OFFER: begin
        next_phase = EVALUATE;
        next_index = index + 7'd1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    next_last <= step_last(next_phase, next_index);
  end
  assign beat_enters = phase == OFFER && buffer_room;

  always_ff @(posedge gclk) begin
    if (rst) begin
      phase <= IDLE;
      index <= 7'd0;
      t <= 10'd0;
      t_left <= 10'd0;
      beat <= 2'd0;
      busy <= 1'b0;
    end else if (frame_end) begin
      phase <= SETUP;
      index <= 7'd0;
      t <= 10'd1;
      t_left <= 10'd14;
      beat <= 2'd0;
      busy <= 1'b1;
    end else begin
      if (results_done) begin
        busy <= 1'b0;
      end
      case (phase)
        IDLE: begin
          t <= 10'd0;
        end
        OFFER: begin
          if (beat_enters) begin
            if (beat == 2'd2) begin
              beat <= 2'd0;
              if (index[3:0] == last_band) begin
                phase <= IDLE;
              end else begin
                phase <= EVALUATE;
                index <= index + 7'd1;
                t <= 10'd0;
                t_left <= next_last;
              end
            end else begin
              beat <= beat + 2'd1;
            end
          end
        end
        default: begin
          if (!step_end) begin
            t <= t + 10'd1;
            t_left <= t_left - 10'd1;
          end else begin
            t <= 10'd0;
            case (phase)
              SETUP: begin
                phase <= COLUMN;
                index <= 7'd0;
                t_left <= next_last;
              end
              COLUMN: begin
                if (restart) begin
                  index <= {band, 3'b000};
                  t_left <= next_last;
                end else if (index == last_row) begin
                  phase <= FORWARD;
                  index <= 7'd0;
                  t_left <= next_last;
                end else begin
                  index <= index + 7'd1;
                  t_left <= next_last;
                end
              end
              FORWARD: begin
                if (index == last_row) begin
                  phase <= BACKWARD;
                  t_left <= next_last;
                end else begin
                  index <= index + 7'd1;
                  t_left <= next_last;
                end
              end
              BACKWARD: begin
                if (index == 7'd0) begin
                  phase <= EVALUATE;
                  t_left <= next_last;
                end else begin
                  index <= index - 7'd1;
                  t_left <= next_last;
                end
              end
              EVALUATE: begin
                phase <= OFFER;
              end
              default: begin
                phase <= IDLE;
              end
            endcase
          end
        end
      endcase
    end
  end

  // pivot floor and band fallback
  assign pivot_cycle = phase == COLUMN && t_left == PIVOT_FROM_END;

  always_ff @(posedge gclk) begin
    if (rst || frame_end) begin
      restart <= 1'b0;
      fallback <= 16'd0;
      failed <= 16'd0;
    end else if (phase == COLUMN) begin
      if (t == 10'd0) begin
        restart <= 1'b0;
      end
      if (pivot_check && pivot_fail) begin
        if (!fallback[band]) begin
          fallback[band] <= 1'b1;
          restart <= 1'b1;
        end else begin
          failed[band] <= 1'b1;
        end
      end
    end
  end

  // inner loop of a column: one factor read a row, iterations of 8 or more cycles

  logic       loop_on;
  logic [6:0] loop_k;
  logic [4:0] loop_step;
  logic       loop_in_band;
  logic [4:0] loop_rows;
  logic [4:0] loop_length;
  logic       loop_read;
  logic [6:0] loop_row;
  logic [3:0] loop_slot;
  logic [3:0] loop_lslot;
  logic       loop_last;

  assign loop_in_band = loop_k[6:3] == band;
  assign loop_rows = loop_in_band ? (has_next ? 5'd16 - 5'(pos) : 5'd8 - 5'(pos)) : 5'd8 - 5'(pos);
  assign loop_length = loop_in_band && has_next ? 5'd16 - 5'(pos) : 5'd8;
  assign loop_read = loop_on && loop_step < loop_rows;
  assign loop_row = index + 7'(loop_step);
  assign loop_lslot = loop_in_band ? {1'b1, loop_k[2:0]} : {1'b0, loop_k[2:0]};
  assign loop_slot = loop_row[6:3] == band ? loop_lslot : {1'b0, loop_k[2:0]};
  assign loop_last = loop_k == index - 7'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      loop_on <= 1'b0;
      loop_k <= 7'd0;
      loop_step <= 5'd0;
    end else if (phase == COLUMN && t == LOOP_FIRST_READ - 10'd1) begin
      loop_on <= prior_columns != 5'd0;
      loop_k <= first_row;
      loop_step <= 5'd0;
    end else if (loop_on) begin
      if (loop_step == loop_length - 5'd1) begin
        loop_step <= 5'd0;
        loop_k <= loop_k + 7'd1;
        if (loop_last) begin
          loop_on <= 1'b0;
        end
      end else begin
        loop_step <= loop_step + 5'd1;
      end
    end
  end

  // address counters of the fixed-rate streams

  logic       lmul_on;
  logic [6:0] lmul_k;
  logic [3:0] lmul_left;
  logic       forward_on;
  logic [6:0] forward_row;
  logic [3:0] forward_left;
  logic       backward_on;
  logic [6:0] backward_row;
  logic [3:0] backward_slot;
  logic [3:0] backward_left;
  logic       spill_on;
  logic [6:0] spill_row;
  logic [3:0] spill_left;
  logic [4:0] spill_count;
  logic [4:0] forward_span;
  logic [4:0] backward_span;

  assign spill_count = index == 7'd0 ? (has_next ? 5'd15 : 5'd7) : (pos == 3'd0 && has_prev && has_next ? 5'd8 : 5'd0);
  assign forward_span = has_next ? 5'd15 - 5'(pos) : 5'd7 - 5'(pos);
  assign backward_span = has_prev ? 5'd8 + 5'(pos) : 5'(pos);

  always_ff @(posedge gclk) begin
    if (rst) begin
      lmul_on <= 1'b0;
      forward_on <= 1'b0;
      backward_on <= 1'b0;
      spill_on <= 1'b0;
    end else begin
      // R(k) reads of a column, cycles 2 to j - f(j) + 1
      if (phase == COLUMN && t == 10'd1) begin
        lmul_on <= prior_columns != 5'd0;
        lmul_k <= first_row;
        lmul_left <= 4'(prior_columns - 5'd1);
      end else if (lmul_on) begin
        lmul_k <= lmul_k + 7'd1;
        lmul_left <= lmul_left - 4'd1;
        lmul_on <= lmul_left != 4'd0;
      end

      // W(i, k) reads of a forward step, from cycle 7
      if (phase == FORWARD && t == 10'd6) begin
        forward_on <= forward_span != 5'd0;
        forward_row <= index + 7'd1;
        forward_left <= 4'(forward_span - 5'd1);
      end else if (forward_on) begin
        forward_row <= forward_row + 7'd1;
        forward_left <= forward_left - 4'd1;
        forward_on <= forward_left != 4'd0;
      end

      // s_i updates of a backward step, from cycle 10
      if (phase == BACKWARD && t == 10'd9) begin
        backward_on <= backward_span != 5'd0;
        backward_row <= first_row;
        backward_slot <= has_prev ? 4'd0 : 4'd8;
        backward_left <= 4'(backward_span - 5'd1);
      end else if (backward_on) begin
        backward_row <= backward_row + 7'd1;
        backward_slot <= backward_slot + 4'd1;
        backward_left <= backward_left - 4'd1;
        backward_on <= backward_left != 4'd0;
      end

      // accumulator rows that go to the banks untouched, from 22 cycles before the end
      if (phase == COLUMN && t_left == SPILL_FROM_END + 10'd1) begin
        spill_on <= spill_count != 5'd0;
        spill_row <= index == 7'd0 ? 7'd1 : {band + 4'd1, 3'b000};
        spill_left <= 4'(spill_count - 5'd1);
      end else if (spill_on) begin
        spill_row <= spill_row + 7'd1;
        spill_left <= spill_left - 4'd1;
        spill_on <= spill_left != 4'd0;
      end
    end
  end

  // factor banks

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][6:0]  bank_addr;
  logic [63:0]      bank_wdata;
  logic [7:0][63:0] bank_rdata;

  logic             all_read;
  logic [6:0]       all_address;
  logic             read1;
  logic [2:0]       read1_bank;
  logic [6:0]       read1_address;
  logic             read1_half;
  read_kind_t       read1_kind;
  logic [6:0]       read1_row;
  logic [3:0]       read1_slot;
  logic             read1_last;
  logic             read2;
  logic [2:0]       read2_bank;
  logic [6:0]       read2_address;
  logic             write1;
  logic [2:0]       write1_bank;
  logic [6:0]       write1_address;
  logic [63:0]      write1_data;

  for (genvar i = 0; i < 8; i++) begin : factor_bank
    wpe_sram_128x64 u_ram (
      .clk     (gclk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (bank_ce[i]),
      .we      (bank_we[i]),
      .addr    (bank_addr[i]),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[i])
    );
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        bank_ce[i] <= all_read || (read1 && read1_bank == 3'(i)) || (read2 && read2_bank == 3'(i)) || (write1 && write1_bank == 3'(i));
        bank_we[i] <= write1 && write1_bank == 3'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      if (write1 && write1_bank == 3'(i)) begin
        bank_addr[i] <= write1_address;
      end else if (read1 && read1_bank == 3'(i)) begin
        bank_addr[i] <= read1_address;
      end else if (read2 && read2_bank == 3'(i)) begin
        bank_addr[i] <= read2_address;
      end else begin
        bank_addr[i] <= all_address;
      end
    end
    bank_wdata <= write1_data;
  end

  // read tags, three cycles to the read register
  read_kind_t [2:0] read_kind_pipe;
  logic [1:0][2:0]  read_bank_pipe;
  logic [1:0]       read_half_pipe;
  logic [2:0][6:0]  read_row_pipe;
  logic [2:0][3:0]  read_slot_pipe;
  logic [2:0]       read_last_pipe;
  logic [1:0]       all_read_pipe;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_kind_pipe <= {3{READ_NONE}};
      all_read_pipe <= 2'd0;
    end else begin
      read_kind_pipe <= {read_kind_pipe[1:0], read1 ? read1_kind : READ_NONE};
      all_read_pipe <= {all_read_pipe[0], all_read};
    end
  end

  always_ff @(posedge gclk) begin
    read_bank_pipe <= {read_bank_pipe[0], read1_bank};
    read_half_pipe <= {read_half_pipe[0], read1_half};
    read_row_pipe <= {read_row_pipe[1:0], read1_row};
    read_slot_pipe <= {read_slot_pipe[1:0], read1_slot};
    read_last_pipe <= {read_last_pipe[1:0], read1_last};
  end

  read_kind_t  arrive_kind;
  logic [63:0] arrive_word;
  logic [31:0] arrive_value;
  logic [31:0] arrive_second;
  logic [6:0]  arrive_row;
  logic [3:0]  arrive_slot;
  logic        arrive_last;

  // the read register holds only the half that was asked for
  assign arrive_word = bank_rdata[read_bank_pipe[1]];

  always_ff @(posedge gclk) begin
    arrive_value <= read_half_pipe[1] ? arrive_word[63:32] : arrive_word[31:0];
    arrive_second <= bank_rdata[6][31:0];
  end

  assign arrive_kind = read_kind_pipe[2];
  assign arrive_row = read_row_pipe[2];
  assign arrive_slot = read_slot_pipe[2];
  assign arrive_last = read_last_pipe[2];

  // working rows: accumulators by row mod 16, and one factor row

  logic [15:0][31:0] acc;
  logic [15:0][31:0] row_buffer;
  logic [3:0]        acc_read_index;
  logic [31:0]       acc_read;
  logic [3:0]        row_read_index;
  logic [31:0]       row_read;

  assign acc_read = acc[acc_read_index];
  assign row_read = row_buffer[row_read_index];

  // floating-point units

  logic [31:0] mul0_a;
  logic [31:0] mul0_b;
  logic [31:0] mul0_out;
  logic [31:0] mul1_a;
  logic [31:0] mul1_b;
  logic [31:0] mul1_out;
  logic [31:0] add0_a;
  logic [31:0] add0_b;
  logic        add0_sub;
  logic [31:0] add0_out;
  logic [31:0] add1_a;
  logic [31:0] add1_b;
  logic        add1_sub;
  logic [31:0] add1_out;
  logic        div_start;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic [31:0] div_out;
  logic        div_done;
  logic [31:0] convert_value;
  logic [31:0] convert_out;
  logic signed [6:0] convert_scale;

  wpe_fp_mul u_mul0 (
    .clk    (gclk),
    .a      (mul0_a),
    .b      (mul0_b),
    .result (mul0_out)
  );

  wpe_fp_mul u_mul1 (
    .clk    (gclk),
    .a      (mul1_a),
    .b      (mul1_b),
    .result (mul1_out)
  );

  wpe_fp_add u_add0 (
    .clk      (gclk),
    .a        (add0_a),
    .b        (add0_b),
    .subtract (add0_sub),
    .result   (add0_out)
  );

  wpe_fp_add u_add1 (
    .clk      (gclk),
    .a        (add1_a),
    .b        (add1_b),
    .subtract (add1_sub),
    .result   (add1_out)
  );

  wpe_fp_div u_div (
    .clk      (gclk),
    .rst      (rst),
    .start_in (div_start),
    .a_in     (div_a),
    .b_in     (div_b),
    .result   (div_out),
    .done     (div_done)
  );

  wpe_int_to_fp u_convert (
    .clk    (gclk),
    .value  (convert_value),
    .scale  (convert_scale),
    .result (convert_out)
  );

  // lambda products of the frame: M and T entries
  logic [6:0][31:0] product;

  // sum reads and conversion

  logic          sum_read;
  logic [3:0]    sum_read_band;
  logic [4:0]    sum_read_word;
  convert_kind_t sum_kind_low;
  convert_kind_t sum_kind_high;
  logic [6:0]    sum_tag_low;
  logic [6:0]    sum_tag_high;
  logic          sum_zero;

  convert_kind_t [3:0] sum_kind_low_pipe;
  convert_kind_t [3:0] sum_kind_high_pipe;
  logic [3:0][6:0]     sum_tag_low_pipe;
  logic [3:0][6:0]     sum_tag_high_pipe;
  logic [3:0]          sum_zero_pipe;
  logic [31:0]         sum_high_hold;
  convert_kind_t       sum_high_kind;
  logic [6:0]          sum_high_tag;
  logic                sum_high_zero;

  convert_kind_t       convert_kind_in;
  logic [6:0]          convert_tag_in;
  convert_kind_t [1:0] convert_kind_pipe;
  logic [1:0][6:0]     convert_tag_pipe;
  convert_kind_t       converted_kind;
  logic [6:0]          converted_tag;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_rd_en <= 1'b0;
      sum_kind_low_pipe <= {4{CONVERT_NONE}};
      sum_kind_high_pipe <= {4{CONVERT_NONE}};
      sum_high_kind <= CONVERT_NONE;
      convert_kind_pipe <= {2{CONVERT_NONE}};
    end else begin
      sum_rd_en <= sum_read;
      sum_kind_low_pipe <= {sum_kind_low_pipe[2:0], sum_read ? sum_kind_low : CONVERT_NONE};
      sum_kind_high_pipe <= {sum_kind_high_pipe[2:0], sum_read ? sum_kind_high : CONVERT_NONE};
      sum_high_kind <= sum_kind_high_pipe[3];
      convert_kind_pipe <= {convert_kind_pipe[0], convert_kind_in};
    end
  end

  always_ff @(posedge gclk) begin
    sum_rd_band <= sum_read_band;
    sum_rd_word <= sum_read_word;
    sum_tag_low_pipe <= {sum_tag_low_pipe[2:0], sum_tag_low};
    sum_tag_high_pipe <= {sum_tag_high_pipe[2:0], sum_tag_high};
    sum_zero_pipe <= {sum_zero_pipe[2:0], sum_zero};
    sum_high_hold <= sum_rd_data[63:32];
    sum_high_tag <= sum_tag_high_pipe[3];
    sum_high_zero <= sum_zero_pipe[3];
    convert_tag_pipe <= {convert_tag_pipe[0], convert_tag_in};
  end

  // the low half converts when it arrives, the high half a cycle later
  always_comb begin
    if (sum_kind_low_pipe[3] != CONVERT_NONE) begin
      convert_kind_in = sum_kind_low_pipe[3];
      convert_tag_in = sum_tag_low_pipe[3];
      convert_value = sum_zero_pipe[3] ? 32'd0 : sum_rd_data[31:0];
    end else begin
      convert_kind_in = sum_high_kind;
      convert_tag_in = sum_high_tag;
      convert_value = sum_high_zero ? 32'd0 : sum_high_hold;
    end
    convert_scale = convert_kind_in == CONVERT_RESIDUAL ? residual_scale : sum_scale;
  end

  assign converted_kind = convert_kind_pipe[1];
  assign converted_tag = convert_tag_pipe[1];

  // column assembly: sums of column q of the band, lambda terms

  logic [5:0] sum_first;
  logic [5:0] sum_last;
  logic [4:0] column_word;
  logic [5:0] low_sum;
  logic [5:0] high_sum;

  always_comb begin
    case (pos)
      3'd0: sum_first = 6'd0;
      3'd1: sum_first = 6'd8;
      3'd2: sum_first = 6'd15;
      3'd3: sum_first = 6'd21;
      3'd4: sum_first = 6'd26;
      3'd5: sum_first = 6'd30;
      3'd6: sum_first = 6'd33;
      default: sum_first = 6'd35;
    endcase
    sum_last = sum_first + 6'd7 - 6'(pos);
  end

  assign column_word = 5'(sum_first[5:1] + 5'(t[3:1]));
  assign low_sum = {column_word, 1'b0};
  assign high_sum = {column_word, 1'b1};

  // lambda x M(q, p) for the band's own block, q = pos
  function automatic logic [32:0] lambda_m(input logic [2:0] q, input logic [2:0] p, input logic [6:0][31:0] lp);
    lambda_m = {1'b0, 32'd0};
    if (q == p) begin
      if (p == 3'd1 || p == 3'd4 || p == 3'd6) begin
        lambda_m = {1'b1, lp[1]};
      end else if (p == 3'd7) begin
        lambda_m = {1'b1, lp[2]};
      end else begin
        lambda_m = {1'b1, lp[0]};
      end
    end else if ((q == 3'd0 && p == 3'd7) || (q == 3'd3 && p == 3'd6)) begin
      lambda_m = {1'b1, lp[3]};
    end else if ((q == 3'd1 && p == 3'd2) || (q == 3'd4 && p == 3'd5)) begin
      lambda_m = {1'b1, ~lp[3][31], lp[3][30:0]};
    end else if (q == 3'd4 && p == 3'd7) begin
      lambda_m = {1'b1, lp[4]};
    end else if (q == 3'd5 && p == 3'd7) begin
      lambda_m = {1'b1, ~lp[5][31], lp[5][30:0]};
    end
  endfunction

  // -lambda x T(q, p) for the block below, zero where T has no entry
  function automatic logic [31:0] lambda_t(input logic [2:0] q, input logic [2:0] p, input logic [6:0][31:0] lp);
    lambda_t = 32'd0;
    if (q == p) begin
      lambda_t = {~lp[0][31], lp[0][30:0]};
    end else if ((q == 3'd0 && p == 3'd7) || (q == 3'd3 && p == 3'd6)) begin
      lambda_t = {~lp[3][31], lp[3][30:0]};
    end else if ((q == 3'd2 && p == 3'd1) || (q == 3'd5 && p == 3'd4)) begin
      lambda_t = lp[3];
    end else if (q == 3'd4 && p == 3'd7) begin
      lambda_t = {~lp[6][31], lp[6][30:0]};
    end else if (q == 3'd5 && p == 3'd7) begin
      lambda_t = lp[5];
    end
  endfunction

  // operation tags

  logic [2:0]       mul0_tag_valid;
  logic [2:0][6:0]  mul0_tag_row;
  logic [2:0]       mul0_tag_sub;
  logic [2:0]       mul0_tag_last;
  logic [2:0][31:0] mul0_tag_partner;
  logic             mul0_issue;
  logic [6:0]       mul0_issue_row;
  logic             mul0_issue_sub;
  logic             mul0_issue_last;
  logic [31:0]      mul0_issue_partner;

  logic [2:0]       mul1_tag_row_buffer;
  logic [2:0]       mul1_tag_product;
  logic [2:0][3:0]  mul1_tag_slot;
  logic             mul1_issue_row_buffer;
  logic             mul1_issue_product;
  logic [3:0]       mul1_issue_slot;

  logic [2:0]       add0_tag_stream;
  logic [2:0]       add0_tag_diagonal;
  logic [2:0][6:0]  add0_tag_row;
  logic [2:0]       add0_tag_last;
  logic [2:0][31:0] add0_tag_partner;
  logic [2:0][1:0]  add0_tag_steps;
  logic             add0_issue_stream;
  logic             add0_issue_diagonal;
  logic [1:0]       add0_issue_steps;

  logic [2:0]       add1_tag_valid;
  logic [2:0][6:0]  add1_tag_row;
  logic             add1_issue;
  logic [6:0]       add1_issue_row;

  always_ff @(posedge gclk) begin
    if (rst) begin
      mul0_tag_valid <= 3'd0;
      mul1_tag_row_buffer <= 3'd0;
      mul1_tag_product <= 3'd0;
      add0_tag_stream <= 3'd0;
      add0_tag_diagonal <= 3'd0;
      add1_tag_valid <= 3'd0;
    end else begin
      mul0_tag_valid <= {mul0_tag_valid[1:0], mul0_issue};
      mul1_tag_row_buffer <= {mul1_tag_row_buffer[1:0], mul1_issue_row_buffer};
      mul1_tag_product <= {mul1_tag_product[1:0], mul1_issue_product};
      add0_tag_stream <= {add0_tag_stream[1:0], add0_issue_stream};
      add0_tag_diagonal <= {add0_tag_diagonal[1:0], add0_issue_diagonal};
      add1_tag_valid <= {add1_tag_valid[1:0], add1_issue};
    end
  end

  always_ff @(posedge gclk) begin
    mul0_tag_row <= {mul0_tag_row[1:0], mul0_issue_row};
    mul0_tag_sub <= {mul0_tag_sub[1:0], mul0_issue_sub};
    mul0_tag_last <= {mul0_tag_last[1:0], mul0_issue_last};
    mul0_tag_partner <= {mul0_tag_partner[1:0], mul0_issue_partner};
    mul1_tag_slot <= {mul1_tag_slot[1:0], mul1_issue_slot};
    add0_tag_row <= {add0_tag_row[1:0], mul0_tag_row[2]};
    add0_tag_last <= {add0_tag_last[1:0], mul0_tag_last[2]};
    add0_tag_partner <= {add0_tag_partner[1:0], mul0_tag_partner[2]};
    add0_tag_steps <= {add0_tag_steps[1:0], add0_issue_steps};
    add1_tag_row <= {add1_tag_row[1:0], add1_issue_row};
  end

  // evaluation engine: one band's stored matches, a match every 8 cycles

  logic              engine_on;
  logic [9:0]        engine_u;
  logic [3:0]        engine_band;
  logic [6:0]        engine_count;
  logic              engine_start;
  logic [6:0]        eval_count;
  logic [3:0]        engine_start_band;
  logic [24:0]       template;
  logic              template_open;
  logic [9:0]        template_end;
  logic [7:0][31:0]  hn;
  logic [31:0]       coord_u;
  logic [31:0]       coord_v;
  logic [31:0]       coord_up;
  logic [31:0]       coord_vp;
  logic [31:0]       held_up;
  logic [31:0]       held_vp;
  logic [31:0]       y_partial;
  logic [31:0]       error_sum;
  logic [31:0]       error_scaled;
  logic [31:0]       engine_error;
  logic [31:0]       engine_residual;
  logic              engine_divide;
  logic              error_pending;
  logic [3:0]        match_arrive_pipe;
  logic [42:0]       match_word;
  logic signed [12:0] match_x;
  logic signed [12:0] match_y;
  logic signed [12:0] match_xp;
  logic signed [12:0] match_yp;

  // band 0 starts once g(0) is written, band b+1 halfway through band b's evaluation
  assign eval_count = band_accepted[index[3:0]] > 16'd64 ? 7'd64 : band_accepted[index[3:0]][6:0];
  assign engine_start = (phase == BACKWARD && index == 7'd0 && t == 10'd11) || (phase == EVALUATE && t == 10'd16 + {eval_count, 3'b000} && index[3:0] != last_band);
  assign engine_start_band = phase == BACKWARD ? 4'd0 : index[3:0] + 4'd1;
  assign template_end = 10'd6 + {engine_count, 3'b000};
  assign template_open = engine_on && engine_u >= 10'd5 && engine_u < template_end - 10'd1 && engine_u[2:0] == 3'd5;

  always_ff @(posedge gclk) begin
    if (rst) begin
      engine_on <= 1'b0;
      engine_u <= 10'd0;
      template <= 25'd0;
      error_pending <= 1'b0;
    end else begin
      template <= {template[23:0], template_open};
      if (engine_start) begin
        engine_on <= 1'b1;
        engine_u <= 10'd0;
      end else if (engine_on) begin
        engine_u <= engine_u + 10'd1;
        if (engine_u == template_end + 10'd17) begin
          engine_on <= 1'b0;
        end
      end
      if (engine_divide) begin
        error_pending <= 1'b1;
      end else if (div_done) begin
        error_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (engine_start) begin
      engine_band <= engine_start_band;
      engine_count <= band_accepted[engine_start_band] > 16'd64 ? 7'd64 : band_accepted[engine_start_band][6:0];
    end
  end

  assign engine_divide = engine_on && engine_u == template_end + 10'd17 && engine_count != 7'd0;

  // stored match, registered as it arrives and converted in the next cycle
  assign match_x = 13'(signed'(match_word[10:0]));
  assign match_y = 13'(signed'(match_word[18:11]));
  assign match_xp = match_x + 13'(signed'(match_word[30:19]));
  assign match_yp = match_y + 13'(signed'(match_word[42:31]));

  always_ff @(posedge gclk) begin
    if (rst) begin
      match_rd_en <= 1'b0;
      match_arrive_pipe <= 4'd0;
    end else begin
      match_rd_en <= engine_on && engine_u[2:0] == 3'd0 && engine_u < {engine_count, 3'b000};
      match_arrive_pipe <= {match_arrive_pipe[2:0], match_rd_en};
    end
  end

  always_ff @(posedge gclk) begin
    match_rd_band <= engine_band;
    match_rd_index <= engine_u[8:3];
    if (match_arrive_pipe[2]) begin
      match_word <= match_rd_data[42:0];
    end
    if (match_arrive_pipe[3]) begin
      coord_u <= coordinate_to_fp(match_x);
      coord_v <= coordinate_to_fp(match_y);
      coord_up <= coordinate_to_fp(match_xp);
      coord_vp <= coordinate_to_fp(match_yp);
    end
    // u' and v' of the previous match, kept for its second multiply
    if (engine_u[2:0] == 3'd5) begin
      held_up <= coord_up;
      held_vp <= coord_vp;
    end
  end

  // normalized warp of the band, from g in the factor banks
  always_ff @(posedge gclk) begin
    if (engine_on) begin
      case (engine_u)
        10'd3: hn[6] <= arrive_second;
        10'd4: hn[7] <= arrive_second;
        10'd5: hn[3] <= arrive_value;
        10'd6: begin
          hn[4] <= add0_out;
          hn[1] <= arrive_value;
        end
        10'd7: begin
          hn[0] <= add0_out;
          hn[5] <= arrive_value;
        end
        10'd8: hn[2] <= arrive_value;
        default: begin
        end
      endcase
    end
  end

  // error sum, then its mean once the last match is in
  always_ff @(posedge gclk) begin
    if (engine_start) begin
      error_sum <= 32'd0;
    end else if (template[24]) begin
      error_sum <= add0_out;
    end
    if (template[11]) begin
      y_partial <= add1_out;
    end
  end

  always_ff @(posedge gclk) begin
    if (engine_on && engine_u == template_end + 10'd17 && engine_count == 7'd0) begin
      engine_error <= 32'd0;
    end else if (div_done && error_pending) begin
      engine_error <= div_out;
    end
    if (converted_kind == CONVERT_RESIDUAL) begin
      engine_residual <= convert_out;
    end
  end

  wpe_fp_scale u_error_scale (
    .a      (error_sum),
    .power  (6'sd16),
    .result (error_scaled)
  );

  // per-cycle issue

  logic [32:0] term_off;
  logic [32:0] term_diagonal;
  logic [3:0]  last_slot;

  assign term_off = lambda_m(pos, converted_tag[2:0], product);
  assign term_diagonal = lambda_m(pos, pos, product);
  assign last_slot = add0_tag_row[2][6:3] == band ? {1'b1, pos} : {1'b0, pos};

  logic        column_row_j;
  logic [31:0] y_keep;
  logic [31:0] g_keep;
  logic [31:0] y_read;
  logic [31:0] partner_r;
  logic [31:0] a_diagonal;
  logic [31:0] pivot_floor;
  logic [3:0]  stream_slot;


  wpe_fp_scale u_floor (
    .a      (a_diagonal),
    .power  (-6'sd20),
    .result (pivot_floor)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      pivot_check <= 1'b0;
    end else begin
      pivot_check <= pivot_cycle;
    end
    if (pivot_cycle) begin
      pivot_value <= acc_read;
    end
  end

  assign pivot_fail = !fp_at_least(pivot_value, pivot_floor);

  always_comb begin
    all_read = 1'b0;
    all_address = index;
    read1 = 1'b0;
    read1_bank = 3'd0;
    read1_address = 7'd0;
    read1_half = 1'b0;
    read1_kind = READ_NONE;
    read1_row = 7'd0;
    read1_slot = 4'd0;
    read1_last = 1'b0;
    read2 = 1'b0;
    read2_bank = 3'd6;
    read2_address = 7'd0;
    write1 = 1'b0;
    write1_bank = 3'd0;
    write1_address = 7'd0;
    write1_data = 64'd0;
    sum_read = 1'b0;
    sum_read_band = band;
    sum_read_word = 5'd0;
    sum_kind_low = CONVERT_NONE;
    sum_kind_high = CONVERT_NONE;
    sum_tag_low = 7'd0;
    sum_tag_high = 7'd0;
    sum_zero = 1'b0;
    stream_slot = 4'd0;

    case (phase)
      COLUMN: begin
        // row j of the factors, then R(k) for the multipliers l(k)
        if (t == 10'd0) begin
          all_read = 1'b1;
          all_address = index;
        end
        if (lmul_on) begin
          read1 = 1'b1;
          read1_kind = READ_LMUL;
          read1_address = lmul_k;
          read1_bank = {1'b1, read1_address[2:1]};
          read1_half = read1_address[0];
          read1_slot = read1_address[6:3] == band ? {1'b1, read1_address[2:0]} : {1'b0, read1_address[2:0]};
        end
        if (loop_read) begin
          read1 = 1'b1;
          read1_kind = READ_LOOP;
          read1_address = loop_row;
          read1_bank = loop_slot[3:1];
          read1_half = loop_slot[0];
          read1_row = loop_row;
          read1_slot = loop_lslot;
          read1_last = loop_last;
        end

        // sums of the band's column q
        if (t <= 10'd6 && !t[0] && column_word <= sum_last[5:1]) begin
          sum_read = 1'b1;
          sum_read_word = column_word;
          sum_zero = band_flagged;
          if (low_sum >= sum_first && low_sum <= sum_last) begin
            sum_kind_low = CONVERT_N;
          end
          if (high_sum >= sum_first && high_sum <= sum_last) begin
            sum_kind_high = CONVERT_N;
          end
          sum_tag_low = 7'(pos + 3'(low_sum - sum_first));
          sum_tag_high = 7'(pos + 3'(high_sum - sum_first));
        end

        // rows that no inner-loop step reached go to the banks from the accumulators
        if (spill_on) begin
          write1 = 1'b1;
          write1_address = spill_row;
          write1_bank = spill_row[6:3] == band ? {1'b1, pos[2:1]} : {1'b0, pos[2:1]};
          write1_data = {32'd0, acc_read};
        end

        // R(j), paired with W(j, j-1) for odd j
        if (t_left == RECIPROCAL_FROM_END) begin
          write1 = 1'b1;
          write1_address = index;
          write1_bank = {1'b1, pos[2:1]};
          write1_data = pos[0] ? {div_out, partner_r} : {32'd0, div_out};
        end
      end

      FORWARD: begin
        // r of the next band, and of band 0 at the start
        if (t <= 10'd14 && !t[0]) begin
          if (index == 7'd0 && t <= 10'd6) begin
            sum_read = 1'b1;
            sum_read_band = 4'd0;
            sum_read_word = 5'd18 + 5'(t[2:1]);
            sum_zero = band_saturated[0] | fallback[0];
            sum_kind_low = CONVERT_R;
            sum_kind_high = CONVERT_R;
            sum_tag_low = {4'd0, t[2:1], 1'b0};
            sum_tag_high = {4'd0, t[2:1], 1'b1};
          end else if (pos == 3'd0 && has_next && (index == 7'd0 ? t >= 10'd8 : t <= 10'd6)) begin
            sum_read = 1'b1;
            sum_read_band = band + 4'd1;
            sum_read_word = 5'd18 + 5'(t[2:1]);
            sum_zero = band_saturated[band + 4'd1] | fallback[band + 4'd1];
            sum_kind_low = CONVERT_R;
            sum_kind_high = CONVERT_R;
            sum_tag_low = {band + 4'd1, t[2:1], 1'b0};
            sum_tag_high = {band + 4'd1, t[2:1], 1'b1};
          end
        end

        // y(k) = z_k x R(k)
        if (t == 10'd4) begin
          read1 = 1'b1;
          read1_address = index;
          read1_bank = {1'b1, pos[2:1]};
          read1_half = pos[0];
        end

        // z_i - W(i, k) x y(k)
        if (forward_on) begin
          stream_slot = forward_row[6:3] == band ? {1'b1, pos} : {1'b0, pos};
          read1 = 1'b1;
          read1_kind = READ_FORWARD;
          read1_address = forward_row;
          read1_bank = stream_slot[3:1];
          read1_half = stream_slot[0];
          read1_row = forward_row;
        end

        // y(k) into its vector slot
        if (t_left == 10'd1) begin
          write1 = 1'b1;
          write1_address = vector_address(index);
          write1_bank = vector_bank(index);
          write1_data = {32'd0, y_keep};
        end
      end

      BACKWARD: begin
        // row k of the factors and y(k)
        if (t == 10'd0) begin
          all_read = 1'b1;
          all_address = index;
          read1_bank = {1'b1, pos[2:1]};
          read1_half = pos[0];
        end
        if (t == 10'd1) begin
          read1 = 1'b1;
          read1_address = vector_address(index);
          read1_bank = vector_bank(index);
        end
        // g(k) into its vector slot
        if (t == 10'd10) begin
          write1 = 1'b1;
          write1_address = vector_address(index);
          write1_bank = vector_bank(index);
          write1_data = {32'd0, g_keep};
        end

      end

      default: begin
      end
    endcase

    // W(i, j) of the last inner-loop step, paired with W(i, j-1) for odd j
    if (add0_tag_stream[2] && add0_tag_last[2] && phase == COLUMN && add0_tag_row[2] != index) begin
      write1 = 1'b1;
      write1_address = add0_tag_row[2];
      write1_bank = last_slot[3:1];
      write1_data = last_slot[0] ? {add0_out, add0_tag_partner[2]} : {32'd0, add0_out};
    end

    // evaluation engine: reads, warp set-up and the match template
    if (engine_on) begin
      if (engine_u == 10'd0) begin
        sum_read = 1'b1;
        sum_read_band = engine_band;
        sum_read_word = 5'd22;
        sum_kind_low = CONVERT_RESIDUAL;
      end
      if (engine_u <= 10'd5) begin
        read1 = 1'b1;
        read1_bank = 3'd7;
        case (engine_u[2:0])
          3'd0: read1_address = {engine_band, 3'd4};
          3'd1: read1_address = {engine_band, 3'd0};
          3'd2: read1_address = {engine_band, 3'd3};
          3'd3: read1_address = {engine_band, 3'd1};
          3'd4: read1_address = {engine_band, 3'd5};
          default: read1_address = {engine_band, 3'd2};
        endcase
      end
      if (engine_u <= 10'd1) begin
        read2 = 1'b1;
        read2_bank = 3'd6;
        read2_address = {engine_band, 2'b00, engine_u[0]};
      end
    end
  end

  // unit operands: the sources never meet, so each operand is an and-or of
  // sources with selects taken from registers

  logic setup_multiply;
  logic forward_y;
  logic forward_first;
  logic backward_r;
  logic backward_g;
  logic engine_one;
  logic select_loop;
  logic select_forward;
  logic select_lmul;
  logic select_stream;
  logic select_diagonal_first;
  logic select_diagonal_next;
  logic select_off_diagonal;
  logic [31:0] forward_y_value;
  logic [31:0] diagonal_term;
  logic [31:0] off_diagonal_term;

  always_ff @(posedge gclk) begin
    if (rst) begin
      setup_multiply <= 1'b0;
      forward_y <= 1'b0;
      forward_first <= 1'b0;
      backward_r <= 1'b0;
      backward_g <= 1'b0;
      engine_one <= 1'b0;
    end else begin
      setup_multiply <= frame_end || (phase == SETUP && t >= 10'd1 && t <= 10'd6);
      forward_y <= phase == FORWARD && t == 10'd6;
      forward_first <= phase == FORWARD && t == 10'd9;
      backward_r <= phase == BACKWARD && t == 10'd2;
      backward_g <= phase == BACKWARD && t == 10'd5;
      engine_one <= engine_on && (engine_u == 10'd2 || engine_u == 10'd3);
    end
  end

  assign select_loop = arrive_kind == READ_LOOP;
  assign select_forward = arrive_kind == READ_FORWARD;
  assign select_lmul = arrive_kind == READ_LMUL;
  assign select_stream = mul0_tag_valid[2];
  assign select_diagonal_first = converted_kind == CONVERT_N && converted_tag[2:0] == pos;
  assign select_off_diagonal = converted_kind == CONVERT_N && converted_tag[2:0] != pos;
  assign select_diagonal_next = add0_tag_diagonal[2] && add0_tag_steps[2] != 2'd0;
  assign forward_y_value = forward_first ? mul1_out : y_keep;
  assign diagonal_term = add0_tag_steps[2][1] ? frame_cfg.lambda : term_diagonal[31:0];
  assign off_diagonal_term = has_prev && term_off[32] ? term_off[31:0] : 32'd0;

  // working rows are read a cycle before use, into registers in front of the units
  logic [31:0] row_value;
  logic [31:0] stream_acc;
  logic [31:0] k_value;
  logic [3:0]  backward_next;

  assign backward_next = backward_on ? backward_slot + 4'd1 : (has_prev ? 4'd0 : 4'd8);
  assign row_read_index = phase == BACKWARD ? backward_next : read_slot_pipe[1];
  assign acc_read_index = mul0_tag_valid[1] ? mul0_tag_row[1][3:0] : (spill_on ? spill_row[3:0] : index[3:0]);

  always_ff @(posedge gclk) begin
    row_value <= row_read;
    stream_acc <= acc_read;
    // z_0 reaches the accumulators only at the end of cycle 6, so it is taken from the converter
    if (phase == FORWARD && t == 10'd6) begin
      k_value <= index == 7'd0 ? convert_out : acc_read;
    end
    if (phase == BACKWARD && t == 10'd2) begin
      k_value <= acc_read;
    end
  end

  assign mul0_a = ({32{select_loop | select_forward}} & arrive_value)
                | ({32{backward_on}} & row_value)
                | ({32{template[0]}} & hn[6])
                | ({32{template[2]}} & hn[3])
                | ({32{template[3]}} & hn[0])
                | ({32{template[9]}} & held_up)
                | ({32{template[15]}} & add0_out);
  assign mul0_b = ({32{select_loop}} & row_value)
                | ({32{select_forward}} & forward_y_value)
                | ({32{backward_on}} & g_keep)
                | ({32{template[0] | template[2] | template[3]}} & coord_u)
                | ({32{template[9] | template[15]}} & add0_out);

  assign mul1_a = ({32{setup_multiply}} & frame_cfg.lambda)
                | ({32{select_lmul}} & row_value)
                | ({32{forward_y}} & k_value)
                | ({32{backward_r}} & arrive_value)
                | ({32{template[0]}} & hn[7])
                | ({32{template[2]}} & hn[4])
                | ({32{template[3]}} & hn[1])
                | ({32{template[9]}} & held_vp)
                | ({32{template[15]}} & add1_out);
  assign mul1_b = ({32{setup_multiply}} & setup_constant)
                | ({32{select_lmul | forward_y}} & arrive_value)
                | ({32{backward_r}} & k_value)
                | ({32{template[0] | template[2] | template[3]}} & coord_v)
                | ({32{template[9]}} & add0_out)
                | ({32{template[15]}} & add1_out);

  assign add0_a = ({32{select_stream}} & stream_acc)
                | ({32{select_diagonal_first}} & convert_out)
                | ({32{select_diagonal_next | template[6]}} & add0_out)
                | ({32{engine_one}} & FP_ONE)
                | ({32{template[3] | template[18]}} & mul0_out)
                | ({32{template[12]}} & add1_out)
                | ({32{template[21]}} & error_sum);
  assign add0_b = ({32{select_stream | template[12]}} & mul0_out)
                | ({32{select_diagonal_first}} & frame_cfg.mu)
                | ({32{select_diagonal_next}} & diagonal_term)
                | ({32{engine_one}} & arrive_value)
                | ({32{template[3] | template[18]}} & mul1_out)
                | ({32{template[6]}} & FP_ONE)
                | ({32{template[21]}} & add0_out);
  assign add0_sub = (select_stream & mul0_tag_sub[2]) | template[12];

  assign add1_a = ({32{select_off_diagonal}} & convert_out)
                | ({32{backward_g}} & y_read)
                | ({32{template[5] | template[6]}} & mul0_out)
                | ({32{template[8] | template[9]}} & add1_out)
                | ({32{template[12]}} & y_partial);
  assign add1_b = ({32{select_off_diagonal}} & off_diagonal_term)
                | ({32{backward_g | template[5] | template[6] | template[12]}} & mul1_out)
                | ({32{template[8]}} & hn[5])
                | ({32{template[9]}} & hn[2]);
  assign add1_sub = backward_g | template[12];

  assign div_start = pivot_cycle | engine_divide;
  assign div_a = engine_divide ? error_scaled : FP_ONE;
  assign div_b = engine_divide ? count_to_fp(engine_count) : acc_read;

  // tags of the operations issued
  assign mul0_issue = select_loop | select_forward | backward_on;
  assign mul0_issue_row = backward_on ? backward_row : arrive_row;
  assign mul0_issue_sub = !backward_on;
  assign mul0_issue_last = select_loop & arrive_last;
  assign mul0_issue_partner = arrive_value;
  assign column_row_j = select_loop && arrive_last && arrive_row == index;
  assign mul1_issue_row_buffer = select_lmul;
  assign mul1_issue_product = setup_multiply;
  assign mul1_issue_slot = setup_multiply ? 4'(t[2:0] - 3'd1) : arrive_slot;
  assign add0_issue_stream = select_stream;
  assign add0_issue_diagonal = select_diagonal_first | select_diagonal_next;
  assign add0_issue_steps = select_diagonal_first ? {has_next, has_prev} : {1'b0, add0_tag_steps[2][1] & add0_tag_steps[2][0]};
  assign add1_issue = select_off_diagonal;
  assign add1_issue_row = {band, converted_tag[2:0]};

  // working registers

  always_ff @(posedge gclk) begin
    // accumulators
    for (int i = 0; i < 16; i++) begin
      if (add0_tag_stream[2] && add0_tag_row[2][3:0] == 4'(i)) begin
        acc[i] <= add0_out;
      end else if (add0_tag_diagonal[2] && add0_tag_steps[2] == 2'd0 && index[3:0] == 4'(i)) begin
        acc[i] <= add0_out;
      end else if (add1_tag_valid[2] && add1_tag_row[2][3:0] == 4'(i)) begin
        acc[i] <= add1_out;
      end else if (converted_kind == CONVERT_R && converted_tag[3:0] == 4'(i)) begin
        acc[i] <= convert_out;
      end else if (phase == COLUMN && t == 10'd0 && has_next && (index[3] ^ 1'b1) == i[3]) begin
        acc[i] <= lambda_t(pos, 3'(i), product);
      end else if (phase == BACKWARD && t == 10'd0 && (index == last_row || (pos == 3'd7 && has_prev && (index[3] ^ 1'b1) == i[3]))) begin
        acc[i] <= 32'd0;
      end
    end

    // the factor row, and the products l(k) over it
    for (int i = 0; i < 16; i++) begin
      if (all_read_pipe[1]) begin
        row_buffer[i] <= i[0] ? bank_rdata[i / 2][63:32] : bank_rdata[i / 2][31:0];
      end else if (mul1_tag_row_buffer[2] && mul1_tag_slot[2] == 4'(i)) begin
        row_buffer[i] <= mul1_out;
      end
    end

    // lambda products, the constant staged a cycle ahead
    if (frame_end) begin
      setup_constant <= FP_ONE;
    end else if (phase == SETUP) begin
      case (t[2:0])
        3'd1: setup_constant <= shift_constant[0];
        3'd2: setup_constant <= shift_constant[1];
        3'd3: setup_constant <= shift_constant[2];
        3'd4: setup_constant <= shift_constant[3];
        3'd5: setup_constant <= shift_constant[4];
        3'd6: setup_constant <= shift_constant[5];
        default: setup_constant <= FP_ONE;
      endcase
    end
    if (mul1_tag_product[2]) begin
      product[mul1_tag_slot[2][2:0]] <= mul1_out;
    end

    // assembled diagonal, for the pivot floor
    if (add0_tag_diagonal[2] && add0_tag_steps[2] == 2'd0) begin
      a_diagonal <= add0_out;
    end

    // W(j, j-1), the partner of R(j)
    if (column_row_j) begin
      partner_r <= arrive_value;
    end

    if (phase == FORWARD && t == 10'd10) begin
      y_keep <= mul1_out;
    end
    if (phase == BACKWARD && t == 10'd4) begin
      y_read <= arrive_value;
    end
    if (phase == BACKWARD && t == 10'd9) begin
      g_keep <= add1_out;
    end
  end

  // output beats

  logic [7:0][31:0] coefficient;
  logic [31:0]      beat_error;
  logic [31:0]      beat_residual;
  logic [31:0]      scaled_up3;
  logic [31:0]      scaled_up6;
  logic [31:0]      scaled_down7;
  logic [31:0]      scaled_down8;
  logic [127:0]     offer_data;
  logic [63:0]      status;
  logic             offer_last;
  logic             offer_user;

  wpe_fp_scale u_h3 (
    .a      (hn[2]),
    .power  (6'sd8),
    .result (scaled_up3)
  );

  wpe_fp_scale u_h6 (
    .a      (hn[5]),
    .power  (6'sd8),
    .result (scaled_up6)
  );

  wpe_fp_scale u_h7 (
    .a      (hn[6]),
    .power  (-6'sd8),
    .result (scaled_down7)
  );

  wpe_fp_scale u_h8 (
    .a      (hn[7]),
    .power  (-6'sd8),
    .result (scaled_down8)
  );

  always_ff @(posedge gclk) begin
    if (phase == EVALUATE && t == 10'd0) begin
      coefficient <= {scaled_down8, scaled_down7, scaled_up6, hn[4], hn[3], scaled_up3, hn[1], hn[0]};
      beat_residual <= engine_residual;
    end
    if (phase == EVALUATE && step_end) begin
      beat_error <= engine_error;
    end
  end

  assign status = {23'd0, framing_error, band_accepted[index[3:0]] > 16'd64, failed[index[3:0]], fallback[index[3:0]], band_saturated[index[3:0]], index[3:0], band_clamped[index[3:0]], band_accepted[index[3:0]]};

  always_comb begin
    case (beat)
      2'd0: offer_data = {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
      2'd1: offer_data = {coefficient[7], coefficient[6], coefficient[5], coefficient[4]};
      default: offer_data = {status, beat_residual, beat_error};
    endcase
  end

  assign offer_user = index[3:0] == 4'd0 && beat == 2'd0;
  assign offer_last = index[3:0] == last_band && beat == 2'd2;

  // two-entry output buffer: its ready is high when it held fewer than two beats at the cycle start
  logic [129:0] buffer_head;
  logic         buffer_valid;
  logic         pop;
  logic [23:0]  end_counter;

  wpe_skid #(
    .WIDTH (130)
  ) u_out (
    .clk       (gclk),
    .rst_port  (rst_port),
    .rst       (rst),
    .clear     (rst),
    .enable    (1'b1),
    .in_data   ({offer_last, offer_user, offer_data}),
    .in_valid  (phase == OFFER),
    .in_ready  (buffer_room),
    .out_data  (buffer_head),
    .out_valid (buffer_valid),
    .out_take  (out_tready & ~rst_port)
  );

  // valid is also gated directly, so it is low in the first cycle of a port reset
  assign out_tvalid = buffer_valid & ~rst_port;
  assign pop = out_tvalid & out_tready;
  assign out_tdata = buffer_head[127:0];
  // sideband is low without a beat, so it is never unknown after reset
  assign out_tuser = buffer_head[128] & out_tvalid;
  assign out_tlast = buffer_head[129] & out_tvalid;

  // frame status
  always_ff @(posedge gclk) begin
    if (rst) begin
      results_done <= 1'b0;
      end_counter <= 24'd0;
      st_end_cycles <= 24'd0;
      st_saturated <= 1'b0;
    end else begin
      results_done <= pop & buffer_head[129];
      if (frame_end) begin
        end_counter <= 24'd1;
        st_saturated <= |(band_saturated & band_mask);
      end else begin
        end_counter <= end_counter + 24'd1;
      end
      if (pop && buffer_head[129]) begin
        st_end_cycles <= end_counter + 24'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      st_fallback <= 1'b0;
      st_failed_again <= 1'b0;
    end else begin
      st_fallback <= |fallback;
      st_failed_again <= |failed;
    end
  end

endmodule
