module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input  wire [4:0]  addr_in,
  input  wire        we_in,
  input  wire [45:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [45:0] mem [0:31];

  initial begin
    for (int i = 0; i < 32; i++) begin
      mem[i] = {$urandom, $urandom};
    end
  end

  // the kit's own model ORs a write into the old word; a plain write is the macro's behaviour
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
