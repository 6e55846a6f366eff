`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_PERIOD_PS = 690;
  localparam int CORE_PERIOD_LIMIT_PS = 2500;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int LATER_CORE_CYCLES = 8;
  localparam int PORT_EDGE = 2;
  localparam int LOGIC_EDGE = 4;
  localparam int RING_CYCLES = 120;
  localparam real TIME_LIMIT = 4000.0;
  localparam int SHOWN = 4;
  localparam logic [1:0] READ_REQUEST = 2'b01;
  localparam logic [1:0] READ_DATA = 2'b11;
  localparam int PACKET_BYTES = 6;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cur_tvalid = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic test_mode = 1'b0;

  logic cur_tready;
  logic ref_tready;
  logic gyro_ready;
  logic out_tvalid;
  logic out_tlast;
  logic out_tuser;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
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
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // run options
  string order;
  string fault;
  int phase_ps;
  int core_period_ps;
  bit test_mode_pulse;
  bit status_read;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "core_first";
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 3300;
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) core_period_ps = CORE_PERIOD_PS;
    test_mode_pulse = $test$plusargs("test_mode_pulse");
    status_read = $test$plusargs("status_read");
  end

  // edge counts from power-up and from the ring release
  int core_edges = 0;
  int ring_edges = 0;
  int ring_released_edges = 0;

  always @(posedge core_clk) core_edges++;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n === 1'b1) ring_released_edges++;
  end

  // Both resets are asserted from time 0, so the ring registers hold their reset values from the
  // fourth ring edge, and the ring logic runs again from the fourth edge after its release.
  wire ring_reset_done = ring_edges >= LOGIC_EDGE;
  wire ring_running = ring_released_edges >= LOGIC_EDGE;

  // clocks, the ring's first rising edge at the phase
  initial begin
    #0;
    // The altered run keeps the core clock stopped until the ring runs, so the core's half of the
    // status crossing is never reset before the ring samples it.
    if (fault == "core_clock_late") begin
      wait (ring_running);
      $display("fault: core clock started at ring cycle %0d", ring_edges);
    end
    forever #(core_period_ps / 2000.0) core_clk = ~core_clk;
  end

  initial begin
    #0;
    #(phase_ps / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // failures and samples
  int failures = 0;
  int unknown = 0;
  int samples = 0;
  int window_samples = 0;
  int take_samples = 0;
  bit finished = 1'b0;
  int unknown_by_output [string];

  function automatic void fail(string message);
    if (failures < SHOWN) begin
      $display("XCHECK FAIL: %s at %0.2f ns (core cycle %0d, ring cycle %0d)", message, $realtime,
               core_edges, ring_edges);
    end
    failures++;
  endfunction

  function automatic void known(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (!unknown_by_output.exists(name)) begin
        fail($sformatf("%s unknown after its reset acted", name));
        unknown_by_output[name] = 0;
      end
      unknown++;
      unknown_by_output[name]++;
    end
  endfunction

  function automatic void low_before_configuration(string name, logic value);
    window_samples++;
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b before the ring was out of reset and had sent its configuration", name, value));
    end
  endfunction

  // control outputs known once the port reset has acted, ready outputs low until the ring runs
  always @(negedge core_clk) begin
    if (core_edges >= PORT_EDGE && !finished) begin
      if (!ring_running) begin
        low_before_configuration("cur_tready", cur_tready);
        low_before_configuration("ref_tready", ref_tready);
        low_before_configuration("gyro_ready", gyro_ready);
      end
      known("cur_tready", 16'(cur_tready));
      known("ref_tready", 16'(ref_tready));
      known("gyro_ready", 16'(gyro_ready));
      known("out_tvalid", 16'(out_tvalid));
      known("out_tlast", 16'(out_tlast));
      known("out_tuser", 16'(out_tuser));
    end
`ifdef XCHECK_RTL
    // a routed netlist's scan outputs are the chains' last flops, which hold data without a reset
    if (core_edges >= LOGIC_EDGE && !finished) known("scan_out", scan_out);
`endif
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= PORT_EDGE && !finished) known("ring_out_valid", 16'(ring_out_valid));
  end

  // On the RTL the configuration receiver is watched directly: an unknown take counts as a take,
  // because a netlist turns the same unknown request into unknown state.
`ifdef XCHECK_RTL
  bit taken = 1'b0;

  always @(posedge core_clk) begin
    if (core_edges >= LOGIC_EDGE && !finished) begin
      if (!ring_reset_done) take_samples++;
      if (dut.u_core_cfg.rst !== 1'b1 && dut.u_core_cfg.take !== 1'b0) begin
        if (!ring_reset_done) begin
          fail($sformatf("bundle taken (take %b, cfg_req %b) before the ring reset took effect",
                         dut.u_core_cfg.take, dut.cfg_req));
        end else if (!taken && dut.u_core_cfg.cfg_bundle !== wpe_pkg::CFG_DEFAULT) begin
          fail("first bundle taken is not the register defaults");
        end
        taken = 1'b1;
      end
    end
  end
`endif

  // The test_mode pulse is raised once the core's port reset has acted and lowered one cycle of the
  // first released clock before that release, so both resets are asserted throughout. The altered run
  // leaves test_mode high.
  initial begin
    #0;
    if (test_mode_pulse) begin
      repeat (PORT_EDGE) @(posedge core_clk);
      @(negedge core_clk);
      test_mode = 1'b1;
      $display("test_mode raised at core cycle %0d, ring cycle %0d", core_edges, ring_edges);
      if (order == "core_first") begin
        wait (core_edges == CORE_RESET_CYCLES - 1);
        @(negedge core_clk);
      end else begin
        wait (ring_edges == RING_RESET_CYCLES - 1);
        @(negedge ring_clk);
      end
      if (fault == "test_mode_high") begin
        $display("fault: test_mode left high");
      end else begin
        test_mode = 1'b0;
        $display("test_mode lowered at core cycle %0d, ring cycle %0d, core_rst_n %b, ring_rst_n %b",
                 core_edges, ring_edges, core_rst_n, ring_rst_n);
      end
    end
  end

  // status read over the ring
  int reads = 0;

  task automatic ring_read(logic [7:0] address, logic [31:0] expected);
    logic [47:0] request;
    logic [47:0] reply;
    int length;

    request = {32'd0, address, READ_REQUEST, 6'd0};
    reply = '0;
    length = 0;
    for (int i = 0; i < PACKET_BYTES + 3; i++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        if (length < PACKET_BYTES) reply[8 * length +: 8] = ring_out_data;
        length++;
      end
      ring_in_valid = i < PACKET_BYTES;
      ring_in_data = (i < PACKET_BYTES) ? request[8 * i +: 8] : 8'd0;
    end

    reads++;
    if (length != PACKET_BYTES || reply !== {expected, address, READ_DATA, 6'd0}) begin
      fail($sformatf("register %h reads %h over the ring (%0d bytes, header %h, address %h), expected %h",
                     address, reply[47:16], length, reply[7:0], reply[15:8], expected));
    end
  endtask

  // reset sequence
  task automatic release_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core reset released at core cycle %0d", core_edges);
  endtask

  task automatic release_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("ring reset released at ring cycle %0d", ring_edges);
  endtask

  initial begin
    #0;
    if (!(fault inside {"", "x_input", "test_mode_high", "core_clock_late"})) begin
      $fatal(1, "XCHECK FAIL: unknown fault %s", fault);
    end
    if (phase_ps <= 0 || phase_ps >= 10000) $fatal(1, "XCHECK FAIL: phase %0d ps outside the ring period", phase_ps);
    if (core_period_ps <= 0 || core_period_ps > CORE_PERIOD_LIMIT_PS) begin
      $fatal(1, "XCHECK FAIL: core period %0d ps outside the four-to-one limit", core_period_ps);
    end
    $display("order %s, ring phase %0.2f ns, core period %0.2f ns", order, phase_ps / 1000.0, core_period_ps / 1000.0);

    case (order)
      "core_first": begin
        fork
          release_core(CORE_RESET_CYCLES);
          release_ring(RING_RESET_CYCLES);
        join
      end
      "ring_first": begin
        release_ring(RING_RESET_CYCLES);
        release_core(LATER_CORE_CYCLES);
      end
      "together": begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("both resets released at core cycle %0d, ring cycle %0d", core_edges, ring_edges);
      end
      default: $fatal(1, "XCHECK FAIL: unknown order %s", order);
    endcase

    // the altered run drives unknown valids into both domains, which must show at the outputs
    if (fault == "x_input") begin
      $display("fault: cur_tvalid and ring_in_valid unknown after the release");
      cur_tvalid = 1'bx;
      ring_in_valid = 1'bx;
    end

    // identity first, so that a ring that answers zeros cannot pass the status registers
    if (status_read) begin
      wait (ring_running);
      ring_read(8'h00, 32'h5750_4531);
      for (int address = 8'h10; address <= 8'h13; address++) ring_read(8'(address), 32'd0);
    end

    repeat (RING_CYCLES) @(posedge ring_clk);
    finished = 1'b1;
    $display("%0d core and %0d ring cycles, %0d samples of the control outputs, %0d unknown",
             core_edges, ring_edges, samples, unknown);
    $display("%0d samples of the ready outputs before the ring ran", window_samples);
    if (status_read) $display("%0d register reads over the ring", reads);
`ifdef XCHECK_RTL
    $display("%0d core edges with the take watched before the ring reset took effect", take_samples);
    if (take_samples == 0) fail("the take was never watched before the ring reset took effect");
`endif
    foreach (unknown_by_output[name]) begin
      $display("unknown output: %s in %0d samples", name, unknown_by_output[name]);
    end
    if (samples == 0 || window_samples == 0) fail("a check window had no samples");
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d failures", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "XCHECK FAIL: time-out at %0.0f ns", TIME_LIMIT);
  end

endmodule
