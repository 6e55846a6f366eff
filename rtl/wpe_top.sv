module wpe_top import wpe_pkg::*; (
  input  logic [63:0]  cur_tdata,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic         cur_tlast,
  input  logic         cur_tuser,
  input  logic [63:0]  ref_tdata,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic         ref_tlast,
  input  logic         ref_tuser,
  input  logic [63:0]  gyro_data,
  input  logic         gyro_valid,
  output logic         gyro_ready,
  output logic [127:0] out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic         out_tlast,
  output logic         out_tuser,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_port;
  logic core_rst;
  logic ring_rst_port;
  logic ring_rst;

  wpe_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_port  (core_rst_port),
    .rst_logic (core_rst)
  );

  wpe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_port  (ring_rst_port),
    .rst_logic (ring_rst)
  );

  // Both resets together empty the input port buffers. A core reset alone keeps their beats so that a
  // frame start already taken from one stream is not lost. The configuration receiver takes no bundle
  // while the ring reset is asserted.
  logic ring_rst_at_core;
  logic port_clear;

  wpe_reset_sync #(
    .PORT_OUT (1'b0)
  ) u_ring_reset_core_sync (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_port  (),
    .rst_logic (ring_rst_at_core)
  );

  assign port_clear = core_rst & ring_rst_at_core;

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // configuration crossing
  logic cfg_req;
  cfg_t cfg_bundle;
  logic cfg_ack;
  logic cfg_need;
  cfg_t cfg_next;
  logic cfg_ok;
  logic cfg_new;

  // frame pairing of the luma and gyro sides
  logic luma_take;
  logic luma_skip;
  logic luma_room;
  logic gyro_take;
  logic gyro_skip;
  logic gyro_room;

  wpe_frame_pair u_frame_pair (
    .clk        (core_clk),
    .rst        (core_rst),
    .port_clear (port_clear),
    .luma_take  (luma_take),
    .gyro_take  (gyro_take),
    .luma_skip  (luma_skip),
    .luma_room  (luma_room),
    .gyro_skip  (gyro_skip),
    .gyro_room  (gyro_room)
  );

  // status crossing
  logic        st_req;
  logic [84:0] st_bundle;
  logic        st_ack;

  // seed table
  logic [1:0][15:0] seed_valid;
  logic        seed_rd_en;
  logic [4:0]  seed_rd_addr;
  logic [45:0] seed_rd_data;
  logic        seed_release;
  logic        seed_release_half;

  // frame sequencing and figures
  logic        frame_begin;
  logic        frame_refused;
  cfg_t        frame_cfg;
  logic        frame_end;
  logic        results_done;
  logic        match_valid;
  match_t      match;
  logic [15:0] st_block_max;
  logic [23:0] st_match_cycles;
  logic        st_framing_error;
  logic [23:0] st_end_cycles;
  logic        st_saturated;
  logic        st_fallback;
  logic        st_failed_again;

  // solver reads of the statistics
  logic        sum_rd_en;
  logic [3:0]  sum_rd_band;
  logic [4:0]  sum_rd_word;
  logic [63:0] sum_rd_data;
  logic        match_rd_en;
  logic [3:0]  match_rd_band;
  logic [5:0]  match_rd_index;
  logic [63:0] match_rd_data;
  logic [15:0][15:0] band_accepted;
  logic [15:0][15:0] band_clamped;
  logic [15:0] band_saturated;

  wpe_front u_front (
    .clk               (core_clk),
    .rst_port          (core_rst_port),
    .rst               (core_rst),
    .port_clear        (port_clear),
    .scan_en           (scan_en),
    .cur_tdata         (cur_tdata),
    .cur_tvalid        (cur_tvalid),
    .cur_tready        (cur_tready),
    .cur_tlast         (cur_tlast),
    .cur_tuser         (cur_tuser),
    .ref_tdata         (ref_tdata),
    .ref_tvalid        (ref_tvalid),
    .ref_tready        (ref_tready),
    .ref_tlast         (ref_tlast),
    .ref_tuser         (ref_tuser),
    .cfg_next          (cfg_next),
    .cfg_ok            (cfg_ok),
    .cfg_new           (cfg_new),
    .luma_skip         (luma_skip),
    .luma_room         (luma_room),
    .luma_take         (luma_take),
    .seed_valid        (seed_valid),
    .seed_rd_en        (seed_rd_en),
    .seed_rd_addr      (seed_rd_addr),
    .seed_rd_data      (seed_rd_data),
    .seed_release      (seed_release),
    .seed_release_half (seed_release_half),
    .frame_begin       (frame_begin),
    .frame_refused     (frame_refused),
    .frame_cfg         (frame_cfg),
    .frame_end         (frame_end),
    .results_done      (results_done),
    .match_valid       (match_valid),
    .match             (match),
    .st_block_max      (st_block_max),
    .st_match_cycles   (st_match_cycles),
    .st_framing_error  (st_framing_error)
  );

  wpe_stats u_stats (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .frame_begin    (frame_begin),
    .stat_shift     (frame_cfg.stat_shift),
    .match_valid    (match_valid),
    .match          (match),
    .sum_rd_en      (sum_rd_en),
    .sum_rd_band    (sum_rd_band),
    .sum_rd_word    (sum_rd_word),
    .sum_rd_data    (sum_rd_data),
    .match_rd_en    (match_rd_en),
    .match_rd_band  (match_rd_band),
    .match_rd_index (match_rd_index),
    .match_rd_data  (match_rd_data),
    .band_accepted  (band_accepted),
    .band_clamped   (band_clamped),
    .band_saturated (band_saturated)
  );

  wpe_solver u_solver (
    .clk             (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .frame_end       (frame_end),
    .frame_cfg       (frame_cfg),
    .framing_error   (st_framing_error),
    .sum_rd_en       (sum_rd_en),
    .sum_rd_band     (sum_rd_band),
    .sum_rd_word     (sum_rd_word),
    .sum_rd_data     (sum_rd_data),
    .match_rd_en     (match_rd_en),
    .match_rd_band   (match_rd_band),
    .match_rd_index  (match_rd_index),
    .match_rd_data   (match_rd_data),
    .band_accepted   (band_accepted),
    .band_clamped    (band_clamped),
    .band_saturated  (band_saturated),
    .out_tdata       (out_tdata),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .out_tlast       (out_tlast),
    .out_tuser       (out_tuser),
    .results_done    (results_done),
    .st_end_cycles   (st_end_cycles),
    .st_saturated    (st_saturated),
    .st_fallback     (st_fallback),
    .st_failed_again (st_failed_again)
  );

  wpe_seeder u_seeder (
    .clk               (core_clk),
    .rst_port          (core_rst_port),
    .rst               (core_rst),
    .port_clear        (port_clear),
    .scan_en           (scan_en),
    .gyro_data         (gyro_data),
    .gyro_valid        (gyro_valid),
    .gyro_ready        (gyro_ready),
    .cfg_next          (cfg_next),
    .cfg_ok            (cfg_ok),
    .gyro_skip         (gyro_skip),
    .gyro_room         (gyro_room),
    .gyro_take         (gyro_take),
    .seed_rd_en        (seed_rd_en),
    .seed_rd_addr      (seed_rd_addr),
    .seed_rd_data      (seed_rd_data),
    .seed_release      (seed_release),
    .seed_release_half (seed_release_half),
    .seed_valid        (seed_valid)
  );

  // core halves of the crossings
  wpe_cfg_receive u_core_cfg (
    .clk        (core_clk),
    .rst        (core_rst),
    .ring_rst   (ring_rst_at_core),
    .cfg_req    (cfg_req),
    .cfg_bundle (cfg_bundle),
    .cfg_ack    (cfg_ack),
    .cfg_need   (cfg_need),
    .cfg_next   (cfg_next),
    .cfg_ok     (cfg_ok),
    .cfg_new    (cfg_new)
  );

  wpe_status_send u_core_status (
    .clk           (core_clk),
    .rst           (core_rst),
    .results_done  (results_done),
    .frame_refused (frame_refused),
    .framing_error (st_framing_error),
    .saturated     (st_saturated),
    .fallback      (st_fallback),
    .failed_again  (st_failed_again),
    .block_max     (st_block_max),
    .match_cycles  (st_match_cycles),
    .end_cycles    (st_end_cycles),
    .st_ack        (st_ack),
    .st_req        (st_req),
    .st_bundle     (st_bundle)
  );

  // ring node, registers and the ring halves of the crossings
  wpe_ring_node u_ring (
    .clk            (ring_clk),
    .rst_port       (ring_rst_port),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_need       (cfg_need),
    .cfg_ack        (cfg_ack),
    .cfg_req        (cfg_req),
    .cfg_bundle     (cfg_bundle),
    .st_req         (st_req),
    .st_bundle      (st_bundle),
    .st_ack         (st_ack)
  );

endmodule
