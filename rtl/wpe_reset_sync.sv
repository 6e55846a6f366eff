module wpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_port,
  output logic rst_logic
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assertion and release both pass the synchronizer, so outputs only change at edges
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ports drop first, the logic behind them one cycle later
  assign rst_port = test_mode ? ~rst_n_in : stage2;
  assign rst_logic = test_mode ? ~rst_n_in : stage3;

endmodule
