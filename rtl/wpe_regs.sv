module wpe_regs import wpe_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output cfg_t        cfg_regs,
  output logic        commit,
  input  logic        commit_busy,
  input  logic [20:0] st_frame,
  input  logic [15:0] st_block_max,
  input  logic [23:0] st_match_cycles,
  input  logic [23:0] st_end_cycles
);

  localparam logic [7:0] ADDR_ID              = 8'h00;
  localparam logic [7:0] ADDR_WIDTH           = 8'h01;
  localparam logic [7:0] ADDR_BAND_HEIGHT     = 8'h02;
  localparam logic [7:0] ADDR_BAND_COUNT      = 8'h03;
  localparam logic [7:0] ADDR_SAD_LIMIT       = 8'h04;
  localparam logic [7:0] ADDR_TEXTURE_MIN     = 8'h05;
  localparam logic [7:0] ADDR_UNIQUE_MARGIN   = 8'h06;
  localparam logic [7:0] ADDR_LAMBDA          = 8'h07;
  localparam logic [7:0] ADDR_MU              = 8'h08;
  localparam logic [7:0] ADDR_STAT_SHIFT      = 8'h09;
  localparam logic [7:0] ADDR_COMMIT          = 8'h0A;
  localparam logic [7:0] ADDR_ST_FRAME        = 8'h10;
  localparam logic [7:0] ADDR_ST_BLOCK_MAX    = 8'h11;
  localparam logic [7:0] ADDR_ST_MATCH_CYCLES = 8'h12;
  localparam logic [7:0] ADDR_ST_END_CYCLES   = 8'h13;

  localparam logic [23:0] BLOCK_CODE = 24'h57_5045;

  // revision byte of the identity, from tie cells that a metal-only change can rewire
  logic [7:0] revision;

  wpe_revision #(
    .VALUE (8'h31)
  ) u_revision (
    .revision (revision)
  );

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_regs <= CFG_DEFAULT;
    end else if (write) begin
      case (write_address)
        ADDR_WIDTH:         cfg_regs.width <= write_data[10:0];
        ADDR_BAND_HEIGHT:   cfg_regs.band_height <= write_data[6:0];
        ADDR_BAND_COUNT:    cfg_regs.band_count <= write_data[4:0];
        ADDR_SAD_LIMIT:     cfg_regs.sad_limit <= write_data[13:0];
        ADDR_TEXTURE_MIN:   cfg_regs.texture_min <= write_data[14:0];
        ADDR_UNIQUE_MARGIN: cfg_regs.unique_margin <= write_data[13:0];
        ADDR_LAMBDA:        cfg_regs.lambda <= write_data;
        ADDR_MU:            cfg_regs.mu <= write_data;
        ADDR_STAT_SHIFT:    cfg_regs.stat_shift <= write_data[2:0];
        default:            ;
      endcase
    end
  end

  assign commit = write & (write_address == ADDR_COMMIT);

  // read side, unused bits and addresses read zero
  always_comb begin
    case (read_address)
      ADDR_ID:              read_data = {BLOCK_CODE, revision};
      ADDR_WIDTH:           read_data = {21'd0, cfg_regs.width};
      ADDR_BAND_HEIGHT:     read_data = {25'd0, cfg_regs.band_height};
      ADDR_BAND_COUNT:      read_data = {27'd0, cfg_regs.band_count};
      ADDR_SAD_LIMIT:       read_data = {18'd0, cfg_regs.sad_limit};
      ADDR_TEXTURE_MIN:     read_data = {17'd0, cfg_regs.texture_min};
      ADDR_UNIQUE_MARGIN:   read_data = {18'd0, cfg_regs.unique_margin};
      ADDR_LAMBDA:          read_data = cfg_regs.lambda;
      ADDR_MU:              read_data = cfg_regs.mu;
      ADDR_STAT_SHIFT:      read_data = {29'd0, cfg_regs.stat_shift};
      ADDR_COMMIT:          read_data = {31'd0, commit_busy};
      ADDR_ST_FRAME:        read_data = {11'd0, st_frame};
      ADDR_ST_BLOCK_MAX:    read_data = {16'd0, st_block_max};
      ADDR_ST_MATCH_CYCLES: read_data = {8'd0, st_match_cycles};
      ADDR_ST_END_CYCLES:   read_data = {8'd0, st_end_cycles};
      default:              read_data = 32'd0;
    endcase
  end

endmodule
