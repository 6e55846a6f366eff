module wpe_satadd #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic             overflow
);

  logic [WIDTH-1:0] raw;
  logic             sign;

  assign raw = a + b;
  assign sign = a[WIDTH-1];

  // operands of one sign whose sum has the other
  assign overflow = (a[WIDTH-1] == b[WIDTH-1]) && (raw[WIDTH-1] != sign);
  assign sum = overflow ? {sign, {(WIDTH-1){~sign}}} : raw;

endmodule
