module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;
  string path;
  string open_text;
  int slot;
  bit open_fault;
  int unsigned open_at;
  bit held_open;

  // A fault for the bench's gate checks: +gate_open=TEXT holds open every gate whose instance
  // path contains TEXT, once it has passed +gate_open_at=N edges (default 0, from the start).
  initial begin
    path = $sformatf("%m");
    slot = wpe_tb_gate_pkg::enrol(path);
    open_fault = $value$plusargs("gate_open=%s", open_text) && wpe_tb_gate_pkg::contains(path, open_text);
    if (!$value$plusargs("gate_open_at=%d", open_at)) begin
      open_at = 0;
    end
    held_open = open_fault && open_at == 0;
  end

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE | held_open;
    end
  end

  assign GCLK = CLK & enable_latch;

  // edges passed, counted for the bench
  always @(posedge GCLK) begin
    if (slot >= 0) begin
      wpe_tb_gate_pkg::gate_edges[slot]++;
      if (open_fault && wpe_tb_gate_pkg::gate_edges[slot] == open_at) begin
        held_open = 1'b1;
      end
    end
  end

endmodule
