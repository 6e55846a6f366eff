`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.69;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_EDGES = 4;
  localparam int RING_CYCLES = 300;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cur_tvalid = 1'b0;
  logic ring_in_valid = 1'b0;

  logic cur_tready;
  logic ref_tready;
  logic gyro_ready;
  logic out_tvalid;
  logic out_tlast;
  logic out_tuser;
  logic ring_out_valid;
  logic [15:0] scan_out;

  wpe_top dut (
    .cur_tdata      (64'd0),
    .cur_tvalid     (cur_tvalid),
    .cur_tready     (cur_tready),
    .cur_tlast      (1'b0),
    .cur_tuser      (1'b0),
    .ref_tdata      (64'd0),
    .ref_tvalid     (1'b0),
    .ref_tready     (ref_tready),
    .ref_tlast      (1'b0),
    .ref_tuser      (1'b0),
    .gyro_data      (64'd0),
    .gyro_valid     (1'b0),
    .gyro_ready     (gyro_ready),
    .out_tdata      (),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b1),
    .out_tlast      (out_tlast),
    .out_tuser      (out_tuser),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // each domain is checked from the edge at which its synchronized reset has reached the port registers
  int core_edges = 0;
  int ring_edges = 0;
  int unknown = 0;
  int samples = 0;
  bit finished = 1'b0;
  int unknown_by_output [string];

  task automatic report(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown < 8) $display("%0.2f ns: %s is %b", $realtime, name, value);
      unknown++;
      unknown_by_output[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES && !finished) begin
      report("cur_tready", 16'(cur_tready));
      report("ref_tready", 16'(ref_tready));
      report("gyro_ready", 16'(gyro_ready));
      report("out_tvalid", 16'(out_tvalid));
      report("out_tlast", 16'(out_tlast));
      report("out_tuser", 16'(out_tuser));
      report("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES && !finished) begin
      report("ring_out_valid", 16'(ring_out_valid));
    end
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // both resets together at power-up, the core released first
  initial begin
    string fault;
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (fault != "" && fault != "x_input") $fatal(1, "XCHECK FAIL: unknown fault %s", fault);
    #(RING_PERIOD * (RESET_CYCLES + 2));
    core_rst_n = 1'b1;
    #(RING_PERIOD * 1.5);
    ring_rst_n = 1'b1;

    // the altered run drives unknown valids into both domains, which must show at the outputs
    if (fault == "x_input") begin
      $display("fault: cur_tvalid and ring_in_valid unknown after the release");
      cur_tvalid = 1'bx;
      ring_in_valid = 1'bx;
    end

    repeat (RING_CYCLES) @(posedge ring_clk);
    finished = 1'b1;
    $display("%0d core and %0d ring cycles, %0d samples of the control outputs, %0d unknown",
             core_edges, ring_edges, samples, unknown);
    foreach (unknown_by_output[name]) begin
      $display("unknown output: %s in %0d samples", name, unknown_by_output[name]);
    end
    if (unknown != 0 || samples == 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
