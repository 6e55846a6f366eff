package wpe_pkg;

  // sizing
  parameter int LANES = 8;
  parameter int OFFSETS = 153;
  parameter int PASSES = (OFFSETS + LANES - 1) / LANES;
  parameter int WORDS = 128;

  typedef struct packed {
    logic [10:0] width;
    logic [6:0]  band_height;
    logic [4:0]  band_count;
    logic [13:0] sad_limit;
    logic [14:0] texture_min;
    logic [13:0] unique_margin;
    logic [31:0] lambda;
    logic [31:0] mu;
    logic [2:0]  stat_shift;
  } cfg_t;

  typedef struct packed {
    logic               accepted;
    logic               clamped;
    logic [3:0]         band;
    logic signed [10:0] x;
    logic signed [7:0]  y;
    logic signed [11:0] dxm;
    logic signed [11:0] dym;
    logic [13:0]        sad;
  } match_t;

  parameter cfg_t CFG_DEFAULT = '{
    width:         11'd1024,
    band_height:   7'd48,
    band_count:    5'd16,
    sad_limit:     14'd1536,
    texture_min:   15'd512,
    unique_margin: 14'd32,
    lambda:        32'h3F80_0000,
    mu:            32'h3A83_126F,
    stat_shift:    3'd0
  };

  // geometry that the block accepts
  function automatic logic cfg_legal(input cfg_t cfg);
    logic [11:0] frame_rows;
    frame_rows = cfg.band_height * cfg.band_count;
    cfg_legal = (cfg.width >= 11'd32) && (cfg.width <= 11'd1024) && (cfg.width[4:0] == 5'd0)
             && (cfg.band_height >= 7'd8) && (cfg.band_height <= 7'd64) && (cfg.band_height[2:0] == 3'd0)
             && (cfg.band_count >= 5'd1) && (cfg.band_count <= 5'd16)
             && (frame_rows >= 12'd16);
  endfunction

endpackage
