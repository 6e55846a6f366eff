module wpe_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic              a_zero;
  logic              b_zero;
  logic              a_inf;
  logic              b_inf;
  logic              a_nan;
  logic              b_nan;
  logic [23:0]       a_significand;
  logic [23:0]       b_significand;

  logic [3:0][29:0]  s1_part;
  logic signed [9:0] s1_exponent;
  logic              s1_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_zero;

  logic [47:0]       s2_product;
  logic signed [9:0] s2_exponent;
  logic              s2_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_zero;

  logic [23:0]       significand;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;
  logic [31:0]       rounded;

  // operand classes, subnormals read as zero
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // stage 1: four partial products of six multiplier bits each
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_part[i] <= a_significand * b_significand[6 * i +: 6];
    end
    s1_exponent <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    s1_inf <= a_inf | b_inf;
    s1_zero <= a_zero | b_zero;
  end

  // stage 2: full product
  always_ff @(posedge clk) begin
    s2_product <= {18'd0, s1_part[0]} + {12'd0, s1_part[1], 6'd0} + {6'd0, s1_part[2], 12'd0} + {s1_part[3], 18'd0};
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf & ~s1_nan;
    s2_zero <= s1_zero & ~s1_nan & ~s1_inf;
  end

  // stage 3: normalize and round
  always_comb begin
    if (s2_product[47]) begin
      significand = s2_product[47:24];
      guard = s2_product[23];
      sticky = |s2_product[22:0];
      exponent = s2_exponent + 10'sd1;
    end else begin
      significand = s2_product[46:23];
      guard = s2_product[22];
      sticky = |s2_product[21:0];
      exponent = s2_exponent;
    end
  end

  wpe_fp_round u_round (
    .sign        (s2_sign),
    .exponent    (exponent),
    .significand (significand),
    .guard       (guard),
    .sticky      (sticky),
    .is_nan      (s2_nan),
    .is_inf      (s2_inf),
    .is_zero     (s2_zero),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    result <= rounded;
  end

endmodule
