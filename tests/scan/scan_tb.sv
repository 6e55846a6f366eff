`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  wpe_top dut (
    .cur_tdata      (64'd0),
    .cur_tvalid     (1'b0),
    .cur_tready     (),
    .cur_tlast      (1'b0),
    .cur_tuser      (1'b0),
    .ref_tdata      (64'd0),
    .ref_tvalid     (1'b0),
    .ref_tready     (),
    .ref_tlast      (1'b0),
    .ref_tuser      (1'b0),
    .gyro_data      (64'd0),
    .gyro_valid     (1'b0),
    .gyro_ready     (),
    .out_tdata      (),
    .out_tvalid     (),
    .out_tready     (1'b0),
    .out_tlast      (),
    .out_tuser      (),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at the shift rate, the ring clock a quarter period late
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int cycles;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [30:0] lfsr [CHAINS];

  // each chain gets its own seed of a PRBS31 sequence
  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // shift in at the falling edge, compare the output that the last rising edge gave
  task automatic shift(int chain, ref logic clock);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clock);
      if (k >= length[chain]) begin
        bit expected = pattern[chain][k - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, k, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][k];
    end
  endtask

  initial begin
    automatic int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length of one flop or more given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value) || !(value inside {0, 1})) begin
        $fatal(1, "SCAN FAIL: no inversion of 0 or 1 given for chain %0d", chain);
      end
      invert[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 31'h5a5a_0001 + 31'(chain * 7919);
    end
    cycles = longest + 256;
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d flops", cycles, PERIOD, longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int c = chain;
      fork
        if (c == RING_CHAIN) begin
          shift(c, ring_clk);
        end else begin
          shift(c, core_clk);
        end
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < 256) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains at %0.1f ns", CHAINS, $realtime);
    end
    $finish;
  end

endmodule
