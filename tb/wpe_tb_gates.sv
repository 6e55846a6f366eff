module wpe_tb_gates import wpe_tb_gate_pkg::*; (
  input logic        clk,
  input int unsigned cycle,
  input logic        rst_n,
  input logic        busy,
  input logic        out_tvalid,
  input logic        out_tready,
  input logic        out_tlast
);

  // The synchronizer holds the logic in reset for three edges after the pin
  // rises, and every gate is forced open meanwhile, so the checks wait eight.
  localparam int SETTLE = 8;
  localparam int SOLVER_QUIET = 8 * wpe_pkg::PASSES + 96;

  // Groups of gates, and how late each may still pass an edge once the block is idle. The
  // seeder can still hold two gyro samples then, each taking up to 2 x 16 + 3 cycles.
  localparam int SOLVER = 0;
  localparam int SEEDER = 1;
  localparam int OTHER = 2;
  localparam int STOP [3] = '{1, 70, 0};
  localparam string GROUP_NAME [3] = '{"solver", "seeder", "others"};

  int known;
  int group [MOST_GATES];
  int unsigned counted [MOST_GATES];
  bit passed [MOST_GATES];

  bit armed;
  bit reset_seen;
  int settle;
  int idle;
  int unsigned edges;
  int unsigned done_edge;
  bit done_valid;
  bit failed;

  int expected = -1;
  bit count_checked;

  int idle_spans;
  int unsigned idle_cycles;
  int result_gaps;
  int latest [3];

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", reason, cycle, $realtime);
    failed = 1'b1;
  endtask

  // gates met for the first time
  task automatic sort_gates();
    for (; known < gate_count; known++) begin
      if (contains(gate_name[known], "u_solver")) begin
        group[known] = SOLVER;
      end else if (contains(gate_name[known], "u_seeder")) begin
        group[known] = SEEDER;
      end else begin
        group[known] = OTHER;
      end
      counted[known] = gate_edges[known];
    end
  endtask

  // A gate-level run gives the number of gates in its netlist, and a gate that the model does not
  // stand for would otherwise go unwatched without a word. Runs without it may watch none, because
  // the sign-off's gate-level runs flatten every cell, clock gates included, into plain logic.
  initial begin
    if ($value$plusargs("gates_expected=%d", expected) && expected <= 0) begin
      $display("BENCH FAIL: +gates_expected=%0d, a netlist must hold gates", expected);
      $finish;
    end
  end

  // edges passed at the clock edge half a cycle ago
  always @(negedge clk) begin
    sort_gates();
    for (int gate = 0; gate < known; gate++) begin
      passed[gate] = gate_edges[gate] != counted[gate];
      counted[gate] = gate_edges[gate];
    end
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end
  end

  // the cycle that this edge ends, and the gates that passed the edge that began it
  always @(posedge clk) begin
    int unsigned since_done;

    edges++;
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end
    armed |= reset_seen;

    if (reset_seen) begin
      settle = 0;
      done_valid = 1'b0;
    end else if (settle < SETTLE) begin
      settle++;
    end
    if (!armed || settle < SETTLE || busy !== 1'b0) begin
      idle = 0;
    end else begin
      idle++;
      idle_cycles++;
      if (idle == 1) begin
        idle_spans++;
      end
    end
    since_done = edges - 1 - done_edge;

    if (armed) begin
      if (!count_checked) begin
        count_checked = 1'b1;
        sort_gates();
        if (gates_lost > 0) begin
          fail($sformatf("%0d gates beyond the %0d that the checks hold", gates_lost, MOST_GATES));
        end
        if (expected > 0 && known != expected) begin
          fail($sformatf("%0d gates watched, %0d in the netlist", known, expected));
        end
      end
      for (int gate = 0; gate < known; gate++) begin
        if (passed[gate] && idle > 0) begin
          if (idle - 1 > STOP[group[gate]]) begin
            fail($sformatf("%s passed a clock edge %0d cycles after the block became idle, %0d allowed",
                           gate_name[gate], idle - 1, STOP[group[gate]]));
          end
          if (idle - 1 > latest[group[gate]]) begin
            latest[group[gate]] = idle - 1;
          end
        end
        if (passed[gate] && group[gate] == SOLVER && done_valid
            && since_done > STOP[SOLVER] && since_done <= SOLVER_QUIET) begin
          fail($sformatf("%s passed a clock edge %0d cycles after results done, %0d allowed",
                         gate_name[gate], since_done, STOP[SOLVER]));
        end
        passed[gate] = 1'b0;
      end
      if (failed) begin
        $finish;
      end
    end

    if (done_valid && since_done == SOLVER_QUIET) begin
      result_gaps++;
    end
    if (out_tvalid === 1'b1 && out_tready === 1'b1 && out_tlast === 1'b1 && !reset_seen) begin
      done_edge = edges;
      done_valid = 1'b1;
    end
    reset_seen = 1'b0;
  end

  function automatic string summary();
    string text;
    text = $sformatf("clock gates: %0d watched%s, %0d idle spans over %0d cycles, %0d result gaps; latest edge once idle:",
                     known, expected > 0 ? $sformatf(" of %0d", expected) : "", idle_spans, idle_cycles, result_gaps);
    for (int index = 0; index < 3; index++) begin
      text = {text, $sformatf(" %s %0d", GROUP_NAME[index], latest[index])};
    end
    return text;
  endfunction

endmodule
