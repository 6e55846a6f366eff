module wpe_fp_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [23:0]       significand,
  input  logic              guard,
  input  logic              sticky,
  input  logic              is_nan,
  input  logic              is_inf,
  input  logic              is_zero,
  output logic [31:0]       result
);

  logic              round_up;
  logic [24:0]       rounded;
  logic [22:0]       fraction;
  logic signed [9:0] exponent_rounded;
  logic              all_ones;

  // round to nearest even
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];
  assign exponent_rounded = rounded[24] ? exponent + 10'sd1 : exponent;

  // an exponent of zero rounds up to the smallest normal only from 23 fraction ones,
  // as rounding to the subnormal grid and then flushing gives
  assign all_ones = &significand[22:0];

  always_comb begin
    if (is_nan) begin
      result = 32'h7FC0_0000;
    end else if (is_inf) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (is_zero) begin
      result = {sign, 31'd0};
    end else if (exponent >= 10'sd1) begin
      if (exponent_rounded >= 10'sd255) begin
        result = {sign, 8'hFF, 23'd0};
      end else begin
        result = {sign, exponent_rounded[7:0], fraction};
      end
    end else if (exponent == 10'sd0 && all_ones) begin
      result = {sign, 8'd1, 23'd0};
    end else begin
      result = {sign, 31'd0};
    end
  end

endmodule
