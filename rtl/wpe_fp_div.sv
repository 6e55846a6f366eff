module wpe_fp_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_in,
  input  logic [31:0] a_in,
  input  logic [31:0] b_in,
  output logic [31:0] result,
  output logic        done
);

  logic              start;
  logic [31:0]       a;
  logic [31:0]       b;
  logic              a_zero;
  logic              b_zero;
  logic              a_inf;
  logic              b_inf;
  logic              a_nan;
  logic              b_nan;
  logic [23:0]       a_significand;
  logic [23:0]       b_significand;
  logic              a_smaller;
  logic [25:0]       first_remainder;

  logic [3:0]        step;
  logic              busy;
  logic              finish;
  logic [25:0]       remainder;
  logic [25:0]       divisor;
  logic [25:0]       divisor3;
  logic [24:0]       quotient;
  logic signed [9:0] exponent;
  logic              sign;
  logic              nan;
  logic              inf;
  logic              zero;

  logic [27:0]       scaled;
  logic [27:0]       minus1;
  logic [27:0]       minus2;
  logic [27:0]       minus3;
  logic [1:0]        digit;
  logic [25:0]       next_remainder;
  logic [31:0]       rounded;

  // operands are registered first, away from the callers' selection logic
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= start_in;
    end
    a <= a_in;
    b <= b_in;
  end

  // operand classes, subnormals read as zero
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // the first quotient bit is always one after pre-scaling the dividend
  assign a_smaller = a_significand < b_significand;
  assign first_remainder = a_smaller ? {1'b0, a_significand, 1'b0} - {2'b00, b_significand} : {2'b00, a_significand} - {2'b00, b_significand};

  // radix-4 step, digit chosen from three trial subtractions
  assign scaled = {remainder, 2'b00};
  assign minus1 = scaled - {2'b00, divisor};
  assign minus2 = scaled - {1'b0, divisor, 1'b0};
  assign minus3 = scaled - {2'b00, divisor3};

  always_comb begin
    if (!minus3[27]) begin
      digit = 2'd3;
      next_remainder = minus3[25:0];
    end else if (!minus2[27]) begin
      digit = 2'd2;
      next_remainder = minus2[25:0];
    end else if (!minus1[27]) begin
      digit = 2'd1;
      next_remainder = minus1[25:0];
    end else begin
      digit = 2'd0;
      next_remainder = scaled[25:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
      busy <= 1'b0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      finish <= busy && step == 4'd11;
      done <= finish;
      if (start) begin
        step <= 4'd0;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 4'd1;
        busy <= step != 4'd11;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= first_remainder;
      divisor <= {2'b00, b_significand};
      divisor3 <= {2'b00, b_significand} + {1'b0, b_significand, 1'b0};
      quotient <= 25'd1;
      exponent <= $signed({2'b00, a[30:23]}) - $signed({2'b00, b[30:23]}) + 10'sd127 - (a_smaller ? 10'sd1 : 10'sd0);
      sign <= a[31] ^ b[31];
      nan <= a_nan | b_nan | (a_inf & b_inf) | (a_zero & b_zero);
      inf <= (a_inf | b_zero) & ~a_nan & ~b_nan & ~(a_inf & b_inf) & ~(a_zero & b_zero);
      zero <= (a_zero | b_inf) & ~a_nan & ~b_nan & ~(a_inf & b_inf) & ~(a_zero & b_zero);
    end else if (busy) begin
      remainder <= next_remainder;
      quotient <= {quotient[22:0], digit};
    end
  end

  wpe_fp_round u_round (
    .sign        (sign),
    .exponent    (exponent),
    .significand (quotient[24:1]),
    .guard       (quotient[0]),
    .sticky      (remainder != 26'd0),
    .is_nan      (nan),
    .is_inf      (inf),
    .is_zero     (zero),
    .result      (rounded)
  );

  // loaded once after the last step and held until the next result
  always_ff @(posedge clk) begin
    if (finish) begin
      result <= rounded;
    end
  end

endmodule
