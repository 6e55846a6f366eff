module wpe_cfg_receive import wpe_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic ring_rst,
  input  logic cfg_req,
  input  cfg_t cfg_bundle,
  output logic cfg_ack,
  output logic cfg_need,
  output cfg_t cfg_next,
  output logic cfg_ok,
  output logic cfg_new
);

  logic req_sync;
  logic take;

  wpe_sync u_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (req_sync)
  );

  // The bundle has been stable since the ring raised the request. Nothing is taken while the ring reset
  // is asserted, because until that reset has acted the ring's request and bundle are unknown.
  assign take = req_sync & ~cfg_ack & ~ring_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (take) begin
      cfg_ack <= 1'b1;
    end else if (~req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  // high in the first cycle that holds a new bundle, before the front's copy of it has loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_new <= 1'b0;
    end else begin
      cfg_new <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_next <= CFG_DEFAULT;
      cfg_ok <= 1'b0;
      cfg_need <= 1'b1;
    end else if (take) begin
      cfg_next <= cfg_bundle;
      cfg_ok <= 1'b1;
      cfg_need <= 1'b0;
    end
  end

endmodule
