module wpe_status_receive (
  input  logic        clk,
  input  logic        rst,
  input  logic        st_req,
  input  logic [84:0] st_bundle,
  output logic        st_ack,
  output logic [20:0] st_frame,
  output logic [15:0] st_block_max,
  output logic [23:0] st_match_cycles,
  output logic [23:0] st_end_cycles
);

  logic req_sync;
  logic take;

  wpe_sync u_req_sync (
    .clk      (clk),
    .async_in (st_req),
    .sync_out (req_sync)
  );

  assign take = req_sync & ~st_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_ack <= 1'b0;
    end else if (take) begin
      st_ack <= 1'b1;
    end else if (~req_sync) begin
      st_ack <= 1'b0;
    end
  end

  // all four status registers change at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      st_frame <= 21'd0;
      st_block_max <= 16'd0;
      st_match_cycles <= 24'd0;
      st_end_cycles <= 24'd0;
    end else if (take) begin
      {st_end_cycles, st_match_cycles, st_block_max, st_frame} <= st_bundle;
    end
  end

endmodule
