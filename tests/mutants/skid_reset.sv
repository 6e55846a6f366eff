module wpe_skid_reset (
  input  logic        clk,
  input  logic        rst_n_in,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        enable,
  input  logic [65:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  output logic [65:0] out_data,
  output logic        out_valid,
  input  logic        out_take
);

  logic rst_port;
  logic rst;

  // the reference skid as wpe_front connects it, behind the core reset's synchronizer
  wpe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_port  (rst_port),
    .rst_logic (rst)
  );

  wpe_skid #(
    .WIDTH (66)
  ) u_ref_skid (
    .clk       (clk),
    .rst_port  (rst_port),
    .rst       (rst),
    .clear     (clear),
    .enable    (enable),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_take  (out_take)
  );

endmodule
