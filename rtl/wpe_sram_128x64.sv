module wpe_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // the macro clock runs only in access cycles
  wpe_clock_gate u_gate (
    .clk      (clk),
    .enable   (ce),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
