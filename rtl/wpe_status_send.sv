module wpe_status_send (
  input  logic        clk,
  input  logic        rst,
  input  logic        results_done,
  input  logic        frame_refused,
  input  logic        framing_error,
  input  logic        saturated,
  input  logic        fallback,
  input  logic        failed_again,
  input  logic [15:0] block_max,
  input  logic [23:0] match_cycles,
  input  logic [23:0] end_cycles,
  input  logic        st_ack,
  output logic        st_req,
  output logic [84:0] st_bundle
);

  logic        ack_sync;
  logic        finished;
  logic        idle;
  logic        load;
  logic        pending;
  logic [15:0] frame_count;
  logic [15:0] count_next;
  logic [84:0] live;
  logic [84:0] held;

  wpe_sync u_ack_sync (
    .clk      (clk),
    .async_in (st_ack),
    .sync_out (ack_sync)
  );

  // A result and the next frame's refusal can finish in the same cycle. The framing error input still
  // holds the previous legal frame's flag at a refusal, so a refused frame reports none.
  assign finished = results_done | frame_refused;
  assign count_next = frame_count + {15'd0, results_done} + {15'd0, frame_refused};

  // bundle fields in register order: end cycles, match cycles, block max, frame word
  always_comb begin
    if (frame_refused) begin
      live = {24'd0, 24'd0, 16'd0, 4'd0, 1'b1, count_next};
    end else begin
      live = {end_cycles, match_cycles, block_max, failed_again, fallback, saturated, framing_error, 1'b0, count_next};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 16'd0;
    end else begin
      frame_count <= count_next;
    end
  end

  assign idle = ~st_req & ~ack_sync;
  assign load = idle & (finished | pending) & ~rst;

  // newest finished frame, kept until the crossing is idle
  always_ff @(posedge clk) begin
    if (finished) begin
      held <= live;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (load) begin
      pending <= 1'b0;
    end else if (finished) begin
      pending <= 1'b1;
    end
  end

  // no reset, so a sample already under way in the ring domain reads stable data
  always_ff @(posedge clk) begin
    if (load) begin
      st_bundle <= finished ? live : held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_req <= 1'b0;
    end else if (load) begin
      st_req <= 1'b1;
    end else if (ack_sync) begin
      st_req <= 1'b0;
    end
  end

endmodule
