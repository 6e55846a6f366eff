module wpe_seeder import wpe_pkg::*; (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        scan_en,
  input  logic [63:0] gyro_data,
  input  logic        gyro_valid,
  output logic        gyro_ready,
  input  cfg_t        cfg_next,
  input  logic        cfg_ok,
  input  logic        gyro_skip,
  input  logic        gyro_room,
  output logic        gyro_take,
  input  logic        seed_rd_en,
  input  logic [4:0]  seed_rd_addr,
  output logic [45:0] seed_rd_data,
  input  logic        seed_release,
  input  logic        seed_release_half,
  output logic [1:0][15:0] seed_valid
);

  // saturating accumulation of one rate
  function automatic logic [31:0] add_rate(input logic [31:0] total, input logic [23:0] rate);
    logic [32:0] sum;
    sum = {total[31], total} + {{9{rate[23]}}, rate};
    if (sum[32] != sum[31]) begin
      add_rate = sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      add_rate = sum[31:0];
    end
  endfunction

  // accumulator saturated to the 23-bit seed format
  function automatic logic [22:0] seed_of(input logic [31:0] total);
    if (total[31:22] == {10{total[31]}}) begin
      seed_of = total[22:0];
    end else begin
      seed_of = total[31] ? 23'h40_0000 : 23'h3F_FFFF;
    end
  endfunction

  logic        gclk;
  logic        gate_enable;

  logic        skid_ready;
  logic        pop;
  logic [63:0] head;

  logic        started;
  logic        head_begun;
  logic        waiting;
  logic        half;
  logic signed [3:0] release_slack;
  logic        legal;
  logic [4:0]  band_count;
  logic [6:0]  band_height;
  logic [4:0]  next_band;
  logic [11:0] centre;
  logic [31:0] acc_x;
  logic [31:0] acc_y;

  logic        write_valid;
  logic [4:0]  write_addr;
  logic [45:0] write_seed;
  logic        write_done;

  logic        have;
  logic        step;
  logic        head_start;
  logic        band_left;
  logic        row_reached;
  logic        half_clear;
  logic        drop_head;
  logic        begin_first;
  logic        finish_write;
  logic        switch_half;
  logic        begin_next;
  logic        begin_frame;
  logic        ordinary;
  logic        seed_write;
  logic        accumulate;

  // gated clock for everything behind the gyro buffer
  assign gate_enable = have | write_valid | seed_release;

  wpe_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // gyro port; the buffer sees no beat in the first cycle of a port reset
  wpe_skid #(.WIDTH(64)) u_gyro_skid (
    .clk       (clk),
    .rst_port  (rst_port),
    .rst       (rst),
    .clear     (port_clear),
    .enable    (cfg_ok),
    .in_data   (gyro_data),
    .in_valid  (gyro_valid & ~rst_port),
    .in_ready  (skid_ready),
    .out_data  (head),
    .out_valid (have),
    .out_take  (pop)
  );

  assign gyro_ready = skid_ready & ~rst_port;

  // One action a cycle on the head sample; a write held by a seed read stalls the sequence. A frame-start
  // sample kept in the buffer through a core reset alone waits for the bundle sent after the reset,
  // because until then the geometry is the defaults.
  assign step = have & ~(write_valid & seed_rd_en);
  assign head_start = head[63] & ~head_begun;
  assign band_left = legal & (next_band < band_count);
  assign row_reached = {3'd0, centre} <= head[62:48];
  assign half_clear = (seed_valid[half] == 16'd0) & (release_slack >= 4'sd0);

  assign drop_head = step & ~started & (~head[63] | gyro_skip);
  assign begin_first = step & ~started & head[63] & ~gyro_skip & gyro_room & cfg_ok;
  assign finish_write = step & started & head_start & ~waiting & band_left;
  assign switch_half = step & started & head_start & ~waiting & ~band_left;
  assign begin_next = step & started & head_start & waiting & half_clear & gyro_room;
  assign begin_frame = begin_first | begin_next;
  assign ordinary = step & started & ~head_start;
  assign seed_write = finish_write | (ordinary & band_left & row_reached);
  assign accumulate = ordinary & ~(band_left & row_reached);
  assign pop = drop_head | accumulate;
  assign gyro_take = pop & head[63];

  always_ff @(posedge gclk) begin
    if (rst) begin
      started <= 1'b0;
      head_begun <= 1'b0;
      waiting <= 1'b0;
      half <= 1'b0;
    end else begin
      if (begin_frame) begin
        started <= 1'b1;
      end
      if (begin_frame) begin
        head_begun <= 1'b1;
      end else if (pop) begin
        head_begun <= 1'b0;
      end
      if (switch_half) begin
        waiting <= 1'b1;
      end else if (begin_next) begin
        waiting <= 1'b0;
      end
      if (switch_half) begin
        half <= ~half;
      end
    end
  end

  // Releases received against halves entered, so that a half left empty by a refused frame is not
  // reused before the matcher has released it. The luma side runs at most six frames ahead of the
  // gyro side, which keeps the count at 7 or below.
  always_ff @(posedge gclk) begin
    if (rst) begin
      release_slack <= 4'sd1;
    end else if (seed_release & ~switch_half) begin
      release_slack <= release_slack + 4'sd1;
    end else if (switch_half & ~seed_release) begin
      release_slack <= release_slack - 4'sd1;
    end
  end

  // frame geometry and band position
  always_ff @(posedge gclk) begin
    if (rst) begin
      legal <= 1'b0;
      band_count <= 5'd0;
      band_height <= 7'd0;
      next_band <= 5'd0;
      centre <= 12'd0;
    end else if (begin_frame) begin
      legal <= cfg_legal(cfg_next);
      band_count <= cfg_next.band_count;
      band_height <= cfg_next.band_height;
      next_band <= 5'd0;
      centre <= {6'd0, cfg_next.band_height[6:1]};
    end else if (seed_write) begin
      next_band <= next_band + 5'd1;
      centre <= centre + {5'd0, band_height};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | begin_frame) begin
      acc_x <= 32'd0;
      acc_y <= 32'd0;
    end else if (accumulate) begin
      acc_x <= add_rate(acc_x, head[23:0]);
      acc_y <= add_rate(acc_y, head[47:24]);
    end
  end

  // seed write register, held while the front reads
  assign write_done = write_valid & ~seed_rd_en;

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= seed_write | (write_valid & seed_rd_en);
    end
  end

  always_ff @(posedge gclk) begin
    if (seed_write) begin
      write_addr <= {half, next_band[3:0]};
      write_seed <= {seed_of(acc_y), seed_of(acc_x)};
    end
  end

  // seed-valid flags; a write sets its flag as the macro stores the word
  always_ff @(posedge gclk) begin
    if (rst) begin
      seed_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int b = 0; b < 16; b++) begin
          if (write_done & (write_addr == {h[0], b[3:0]})) begin
            seed_valid[h][b] <= 1'b1;
          end else if (seed_release & (seed_release_half == h[0])) begin
            seed_valid[h][b] <= 1'b0;
          end
        end
      end
    end
  end

  // the front's read has the port first
  wpe_sram_32x46 seed_table (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (seed_rd_en | write_valid),
    .we      (write_done),
    .addr    (seed_rd_en ? seed_rd_addr : write_addr),
    .wdata   (write_seed),
    .rdata   (seed_rd_data)
  );

endmodule
