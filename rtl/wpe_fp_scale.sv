module wpe_fp_scale (
  input  logic [31:0]       a,
  input  logic signed [5:0] power,
  output logic [31:0]       result
);

  logic              a_zero;
  logic              a_inf;
  logic              a_nan;
  logic signed [9:0] exponent;

  assign a_zero = a[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign exponent = $signed({2'b00, a[30:23]}) + 10'(power);

  // an exact product by a power of two, so only the range needs rounding
  wpe_fp_round u_round (
    .sign        (a[31]),
    .exponent    (exponent),
    .significand ({1'b1, a[22:0]}),
    .guard       (1'b0),
    .sticky      (1'b0),
    .is_nan      (a_nan),
    .is_inf      (a_inf),
    .is_zero     (a_zero),
    .result      (result)
  );

endmodule
