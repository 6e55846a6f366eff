module wpe_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] result
);

  logic              b_sign;
  logic              a_zero;
  logic              b_zero;
  logic              a_inf;
  logic              b_inf;
  logic              a_nan;
  logic              b_nan;
  logic [30:0]       a_magnitude;
  logic [30:0]       b_magnitude;
  logic              a_larger;
  logic [30:0]       greater;
  logic [30:0]       lesser;
  logic [7:0]        difference;

  logic              s1_sign;
  logic [7:0]        s1_exponent;
  logic [23:0]       s1_big;
  logic [23:0]       s1_small;
  logic [4:0]        s1_shift;
  logic              s1_far;
  logic              s1_effective_sub;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_inf_sign;
  logic              s1_both_zero;
  logic              s1_zero_sign;

  logic [26:0]       shifted;
  logic [26:0]       aligned;
  logic [26:0]       lost;

  logic              s2_sign;
  logic [7:0]        s2_exponent;
  logic [27:0]       s2_sum;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_inf_sign;
  logic              s2_both_zero;
  logic              s2_zero_sign;

  logic [4:0]        leading;
  logic [26:0]       normalized;
  logic [23:0]       significand;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;
  logic              sum_zero;
  logic              out_sign;
  logic [31:0]       rounded;

  // operand classes, subnormals read as zero
  assign b_sign = b[31] ^ subtract;
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // stage 1: order by magnitude
  assign a_larger = a_magnitude >= b_magnitude;
  assign greater = a_larger ? a_magnitude : b_magnitude;
  assign lesser = a_larger ? b_magnitude : a_magnitude;
  assign difference = greater[30:23] - lesser[30:23];

  always_ff @(posedge clk) begin
    s1_sign <= a_larger ? a[31] : b_sign;
    s1_exponent <= greater[30:23];
    s1_big <= {greater[30:23] != 8'd0, greater[22:0]};
    s1_small <= {lesser[30:23] != 8'd0, lesser[22:0]};
    s1_shift <= difference[4:0];
    s1_far <= difference > 8'd26;
    s1_effective_sub <= a[31] ^ b_sign;
    s1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b_sign));
    s1_inf <= a_inf | b_inf;
    s1_inf_sign <= a_inf ? a[31] : b_sign;
    s1_both_zero <= a_zero & b_zero;
    s1_zero_sign <= a[31] & b_sign;
  end

  // stage 2: align and add, shifted-out bits kept as sticky
  assign shifted = {s1_small, 3'b000} >> s1_shift;
  assign lost = {s1_small, 3'b000} & ~({27{1'b1}} << s1_shift);
  assign aligned = s1_far ? {26'd0, s1_small != 24'd0} : {shifted[26:1], shifted[0] | (lost != 27'd0)};

  always_ff @(posedge clk) begin
    if (s1_effective_sub) begin
      s2_sum <= {1'b0, s1_big, 3'b000} - {1'b0, aligned};
    end else begin
      s2_sum <= {1'b0, s1_big, 3'b000} + {1'b0, aligned};
    end
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf & ~s1_nan;
    s2_inf_sign <= s1_inf_sign;
    s2_both_zero <= s1_both_zero;
    s2_zero_sign <= s1_zero_sign;
  end

  // stage 3: normalize and round
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (s2_sum[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  assign normalized = s2_sum[26:0] << leading;
  assign sum_zero = s2_sum == 28'd0;

  always_comb begin
    if (s2_sum[27]) begin
      significand = s2_sum[27:4];
      guard = s2_sum[3];
      sticky = |s2_sum[2:0];
      exponent = $signed({2'b00, s2_exponent}) + 10'sd1;
    end else begin
      significand = normalized[26:3];
      guard = normalized[2];
      sticky = |normalized[1:0];
      exponent = $signed({2'b00, s2_exponent}) - $signed({5'd0, leading});
    end
  end

  // exact cancellation gives +0, two zeros keep a common negative sign
  assign out_sign = s2_inf ? s2_inf_sign : (sum_zero ? (s2_both_zero & s2_zero_sign) : s2_sign);

  wpe_fp_round u_round (
    .sign        (out_sign),
    .exponent    (exponent),
    .significand (significand),
    .guard       (guard),
    .sticky      (sticky),
    .is_nan      (s2_nan),
    .is_inf      (s2_inf),
    .is_zero     (sum_zero),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    result <= rounded;
  end

endmodule
