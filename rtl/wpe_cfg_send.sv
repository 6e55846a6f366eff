module wpe_cfg_send import wpe_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  cfg_t cfg_regs,
  input  logic commit,
  input  logic cfg_need,
  input  logic cfg_ack,
  output logic cfg_req,
  output cfg_t cfg_bundle,
  output logic commit_busy
);

  logic need_sync;
  logic ack_sync;
  logic commit_wait;
  logic commit_carry;
  logic idle;
  logic start;
  logic take_commit;

  wpe_sync u_need_sync (
    .clk      (clk),
    .async_in (cfg_need),
    .sync_out (need_sync)
  );

  wpe_sync u_ack_sync (
    .clk      (clk),
    .async_in (cfg_ack),
    .sync_out (ack_sync)
  );

  // a transfer starts only once the previous handshake has fully returned to zero
  assign idle = ~cfg_req & ~ack_sync;
  assign take_commit = commit | commit_wait;
  assign start = idle & (take_commit | need_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req <= 1'b0;
    end else if (start) begin
      cfg_req <= 1'b1;
    end else if (ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // committed copy, changed only while the request is low
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_bundle <= CFG_DEFAULT;
    end else if (start & take_commit) begin
      cfg_bundle <= cfg_regs;
    end
  end

  // commit waiting for the crossing, and commit riding on the current transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_wait <= 1'b0;
      commit_carry <= 1'b0;
    end else begin
      commit_wait <= take_commit & ~start;
      if (start) begin
        commit_carry <= take_commit;
      end else if (idle) begin
        commit_carry <= 1'b0;
      end
    end
  end

  assign commit_busy = commit_wait | commit_carry;

endmodule
