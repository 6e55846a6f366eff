module wpe_sram_32x46 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic gclk;

  wpe_clock_gate u_gate (
    .clk      (clk),
    .enable   (ce),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  fakeram_32x46 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
