module wpe_int_to_fp (
  input  logic              clk,
  input  logic [31:0]       value,
  input  logic signed [6:0] scale,
  output logic [31:0]       result
);

  logic [31:0]       magnitude;
  logic [4:0]        leading;

  logic [31:0]       s1_magnitude;
  logic [4:0]        s1_leading;
  logic              s1_sign;
  logic              s1_zero;
  logic signed [6:0] s1_scale;

  logic [31:0]       normalized;
  logic signed [9:0] exponent;
  logic [31:0]       rounded;

  // stage 1: magnitude and leading zeros
  assign magnitude = value[31] ? 32'd0 - value : value;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i <= 31; i++) begin
      if (magnitude[i]) begin
        leading = 5'(31 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_magnitude <= magnitude;
    s1_leading <= leading;
    s1_sign <= value[31];
    s1_zero <= value == 32'd0;
    s1_scale <= scale;
  end

  // stage 2: normalize, round, scale by a power of two
  assign normalized = s1_magnitude << s1_leading;
  assign exponent = 10'sd158 - $signed({5'd0, s1_leading}) + 10'(s1_scale);

  wpe_fp_round u_round (
    .sign        (s1_sign),
    .exponent    (exponent),
    .significand (normalized[31:8]),
    .guard       (normalized[7]),
    .sticky      (normalized[6:0] != 7'd0),
    .is_nan      (1'b0),
    .is_inf      (1'b0),
    .is_zero     (s1_zero),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    result <= rounded;
  end

endmodule
