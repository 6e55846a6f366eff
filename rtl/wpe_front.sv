module wpe_front import wpe_pkg::*; (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        port_clear,      // both resets together: empty the port buffers
  input  logic        scan_en,
  input  logic [63:0] cur_tdata,
  input  logic        cur_tvalid,
  output logic        cur_tready,
  input  logic        cur_tlast,
  input  logic        cur_tuser,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  output logic        ref_tready,
  input  logic        ref_tlast,
  input  logic        ref_tuser,
  input  cfg_t        cfg_next,
  input  logic        cfg_ok,
  input  logic        cfg_new,
  input  logic        luma_skip,
  input  logic        luma_room,
  output logic        luma_take,
  input  logic [1:0][15:0] seed_valid,
  output logic        seed_rd_en,
  output logic [4:0]  seed_rd_addr,
  input  logic [45:0] seed_rd_data,
  output logic        seed_release,
  output logic        seed_release_half,
  output logic        frame_begin,
  output logic        frame_refused,
  output cfg_t        frame_cfg,
  output logic        frame_end,
  input  logic        results_done,
  output logic        match_valid,
  output match_t      match,
  output logic [15:0] st_block_max,
  output logic [23:0] st_match_cycles,
  output logic        st_framing_error
);

  // stream ports
  logic [65:0] cur_head;
  logic        cur_valid;
  logic        cur_take;
  logic [65:0] ref_head;
  logic        ref_valid;
  logic        ref_take;

  wpe_skid #(.WIDTH(66)) u_cur_skid (
    .clk       (clk),
    .rst_port  (rst_port),
    .rst       (rst),
    .clear     (port_clear),
    .enable    (cfg_ok),
    .in_data   ({cur_tuser, cur_tlast, cur_tdata}),
    .in_valid  (cur_tvalid),
    .in_ready  (cur_tready),
    .out_data  (cur_head),
    .out_valid (cur_valid),
    .out_take  (cur_take)
  );

  wpe_skid #(.WIDTH(66)) u_ref_skid (
    .clk       (clk),
    .rst_port  (rst_port),
    .rst       (rst),
    .clear     (port_clear),
    .enable    (cfg_ok),
    .in_data   ({ref_tuser, ref_tlast, ref_tdata}),
    .in_valid  (ref_tvalid),
    .in_ready  (ref_tready),
    .out_data  (ref_head),
    .out_valid (ref_valid),
    .out_take  (ref_take)
  );

  // control
  logic        strip_read;
  logic [6:0]  strip_read_word;
  logic        strip_write;
  logic [2:0]  strip_write_bank;
  logic [6:0]  strip_write_word;
  logic        window_read;
  logic [6:0]  window_read_word;
  logic        window_write;
  logic [3:0]  window_write_bank;
  logic [6:0]  window_write_word;
  logic [3:0]  rotate;
  logic        strip_capture;
  logic        window_capture;
  logic        block_load;
  logic [3:0]  region_load;
  logic        blk_start;
  logic [2:0]  ox;
  logic [3:0]  band;
  logic signed [10:0] x;
  logic signed [7:0]  y;
  logic signed [11:0] sx_eff;
  logic signed [11:0] sy_eff;
  logic        clamped;

  wpe_front_control u_control (
    .clk               (clk),
    .rst               (rst),
    .cur_valid         (cur_valid),
    .cur_last          (cur_head[64]),
    .cur_user          (cur_head[65]),
    .cur_take          (cur_take),
    .ref_valid         (ref_valid),
    .ref_last          (ref_head[64]),
    .ref_user          (ref_head[65]),
    .ref_take          (ref_take),
    .cfg_next          (cfg_next),
    .cfg_ok            (cfg_ok),
    .cfg_new           (cfg_new),
    .luma_skip         (luma_skip),
    .luma_room         (luma_room),
    .luma_take         (luma_take),
    .results_done      (results_done),
    .frame_begin       (frame_begin),
    .frame_refused     (frame_refused),
    .frame_cfg         (frame_cfg),
    .frame_end         (frame_end),
    .seed_release      (seed_release),
    .seed_release_half (seed_release_half),
    .seed_valid        (seed_valid),
    .seed_rd_en        (seed_rd_en),
    .seed_rd_addr      (seed_rd_addr),
    .seed_rd_data      (seed_rd_data),
    .strip_read        (strip_read),
    .strip_read_word   (strip_read_word),
    .strip_write       (strip_write),
    .strip_write_bank  (strip_write_bank),
    .strip_write_word  (strip_write_word),
    .window_read       (window_read),
    .window_read_word  (window_read_word),
    .window_write      (window_write),
    .window_write_bank (window_write_bank),
    .window_write_word (window_write_word),
    .rotate            (rotate),
    .strip_capture     (strip_capture),
    .window_capture    (window_capture),
    .block_load        (block_load),
    .region_load       (region_load),
    .blk_start         (blk_start),
    .ox                (ox),
    .band              (band),
    .x                 (x),
    .y                 (y),
    .sx_eff            (sx_eff),
    .sy_eff            (sy_eff),
    .clamped           (clamped),
    .st_block_max      (st_block_max),
    .st_match_cycles   (st_match_cycles),
    .st_framing_error  (st_framing_error)
  );

  // write data, loaded every cycle from the head beats
  logic [63:0] strip_wdata;
  logic [63:0] window_wdata;

  always_ff @(posedge clk) begin
    strip_wdata <= cur_head[63:0];
    window_wdata <= ref_head[63:0];
  end

  // Read registers are clocked only on the edges that load them, so they need no hold multiplexer. Each
  // gate passes the edge that ends a cycle in which its enable is high.
  logic       strip_capture_clock;
  logic       block_clock;
  logic       window_capture_clock;
  logic [3:0] region_clock;
  logic       operand_clock;

  wpe_clock_gate u_strip_capture_gate (
    .clk      (operand_clock),
    .enable   (strip_capture),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (strip_capture_clock)
  );

  wpe_clock_gate u_block_gate (
    .clk      (operand_clock),
    .enable   (block_load),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (block_clock)
  );

  wpe_clock_gate u_window_capture_gate (
    .clk      (operand_clock),
    .enable   (window_capture),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (window_capture_clock)
  );

  for (genvar column = 0; column < 4; column++) begin : region_column
    wpe_clock_gate u_gate (
      .clk      (operand_clock),
      .enable   (region_load[column]),
      .force_on (rst),
      .scan_en  (scan_en),
      .gclk     (region_clock[column])
    );
  end

  // strip buffer, bank = row mod 8
  logic [7:0][63:0] strip_rdata;
  logic [7:0][63:0] strip_capture_data;
  logic [7:0][7:0][7:0] block_data;

  for (genvar bank = 0; bank < 8; bank++) begin : strip_bank
    logic       ce;
    logic       we;
    logic [6:0] addr;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= strip_read | (strip_write & (strip_write_bank == 3'(bank)));
        we <= !strip_read & strip_write & (strip_write_bank == 3'(bank));
      end
      addr <= strip_read ? strip_read_word : strip_write_word;
    end

    wpe_sram_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (strip_wdata),
      .rdata   (strip_rdata[bank])
    );

    always_ff @(posedge strip_capture_clock) begin
      strip_capture_data[bank] <= strip_rdata[bank];
    end

    always_ff @(posedge block_clock) begin
      block_data[bank] <= strip_capture_data[bank];
    end
  end

  // window buffer, bank = row mod 16
  logic [15:0][63:0] window_rdata;

  for (genvar bank = 0; bank < 16; bank++) begin : win_bank
    logic       ce;
    logic       we;
    logic [6:0] addr;

    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= window_read | (window_write & (window_write_bank == 4'(bank)));
        we <= !window_read & window_write & (window_write_bank == 4'(bank));
      end
      addr <= window_read ? window_read_word : window_write_word;
    end

    wpe_sram_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (window_wdata),
      .rdata   (window_rdata[bank])
    );
  end

  // bank select in the cycle after the access, region row i from bank (T + i) mod 16
  logic [15:0][63:0] window_capture_data;
  logic [15:0][31:0][7:0] region_data;

  for (genvar row = 0; row < 16; row++) begin : region_row
    logic [3:0] source;

    // each row has its own select register, set up the cycle after the issue, so no adder sits in the read cycle
    always_ff @(posedge clk) begin
      source <= rotate + 4'(row);
    end

    always_ff @(posedge window_capture_clock) begin
      window_capture_data[row] <= window_rdata[source];
    end

    for (genvar column = 0; column < 4; column++) begin : region_word
      always_ff @(posedge region_clock[column]) begin
        region_data[row][8*column +: 8] <= window_capture_data[row];
      end
    end
  end

  wpe_sad_array u_sad (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .blk_start     (blk_start),
    .operand_load  (window_capture | strip_capture | block_load | (|region_load)),
    .region        (region_data),
    .block         (block_data),
    .ox            (ox),
    .band          (band),
    .x             (x),
    .y             (y),
    .sx_eff        (sx_eff),
    .sy_eff        (sy_eff),
    .clamped       (clamped),
    .sad_limit     (frame_cfg.sad_limit),
    .texture_min   (frame_cfg.texture_min),
    .unique_margin (frame_cfg.unique_margin),
    .match_valid   (match_valid),
    .match         (match),
    .operand_clock (operand_clock)
  );

endmodule
