module wpe_reset_sync #(
  parameter bit PORT_OUT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_port,
  output logic rst_logic
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic test_mode_n;

  // assertion and release both pass the synchronizer, so outputs only change at edges
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // The test-mode bypass, test_mode ? ~rst_n_in : stage, is a kit cell, so that
  // synthesis cannot merge it into the logic behind it: with test_mode at 0 the raw
  // reset then stops at this cell and reaches nothing but the synchronizer's first stage.
  assign test_mode_n = ~test_mode;

  AOI22x1_ASAP7_75t_L u_bypass_logic (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (~stage3),
    .Y  (rst_logic)
  );

  // ports drop first, the logic behind them one cycle later
  if (PORT_OUT) begin : g_port
    AOI22x1_ASAP7_75t_L u_bypass_port (
      .A1 (test_mode),
      .A2 (rst_n_in),
      .B1 (test_mode_n),
      .B2 (~stage2),
      .Y  (rst_port)
    );
  end else begin : g_no_port
    assign rst_port = 1'b0;
  end

endmodule
