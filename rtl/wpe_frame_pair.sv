module wpe_frame_pair (
  input  logic clk,
  input  logic rst,
  input  logic port_clear,
  input  logic luma_take,
  input  logic gyro_take,
  output logic luma_skip,
  output logic luma_room,
  output logic gyro_skip,
  output logic gyro_room
);

  // gyro frames begun less luma frames started, since both resets
  logic signed [3:0] lead;
  logic signed [3:0] lead_next;
  logic [1:0]        luma_skip_count;
  logic [2:0]        gyro_skip_count;

  assign lead_next = lead + {3'd0, gyro_take} - {3'd0, luma_take};

  // Like the port buffers, the count survives a core reset alone, because the frames that each side
  // passed before the reset are what the other side has to drop after it.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      lead <= 4'sd0;
    end else begin
      lead <= lead_next;
    end
  end

  // frames to drop after a core reset alone
  always_ff @(posedge clk) begin
    if (port_clear) begin
      luma_skip_count <= 2'd0;
      gyro_skip_count <= 3'd0;
    end else if (rst) begin
      luma_skip_count <= (lead_next > 4'sd0) ? 2'(lead_next) : 2'd0;
      gyro_skip_count <= (lead_next < 4'sd0) ? 3'(-lead_next) : 3'd0;
    end else begin
      if (luma_take & luma_skip) begin
        luma_skip_count <= luma_skip_count - 2'd1;
      end
      if (gyro_take & gyro_skip) begin
        gyro_skip_count <= gyro_skip_count - 3'd1;
      end
    end
  end

  assign luma_skip = luma_skip_count != 2'd0;
  assign gyro_skip = gyro_skip_count != 3'd0;

  // bounds: luma at most six frames ahead, gyro at most two
  assign luma_room = lead > -4'sd6;
  assign gyro_room = lead < 4'sd2;

endmodule
