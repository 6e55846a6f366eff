module wpe_tb_source (
  input  logic        clk,
  input  int unsigned cycle,
  output logic [65:0] beat,
  output logic        valid,
  input  logic        ready
);

  localparam int DEPTH = 8 * 4096;

  logic [65:0] mem [DEPTH];

  int segment_first[$];
  int segment_last[$];
  int next_address = 0;
  int last_address = -1;

  int gap_percent = 0;
  bit blank = 1'b0;
  bit noise = 1'b0;

  int accepted = 0;
  int unsigned first_accept_cycle = 0;
  int unsigned last_accept_cycle = 0;

  initial begin
    beat = '0;
    valid = 1'b0;
  end

  task automatic load(input string file, input int first, input int count);
    if (count > 0) begin
      $readmemh(file, mem, first, first + count - 1);
    end
  endtask

  task automatic push(input int first, input int count);
    if (count > 0) begin
      segment_first.push_back(first);
      segment_last.push_back(first + count - 1);
    end
  endtask

  // drop what is queued but keep a beat already offered, as the stream rules ask
  task automatic flush();
    segment_first.delete();
    segment_last.delete();
    next_address = 0;
    last_address = -1;
  endtask

  // noise ignores the stream rules, so it is only used before a reset
  task automatic quiet();
    noise = 1'b0;
    valid = 1'b0;
    beat = '0;
  endtask

  function automatic bit idle();
    return valid !== 1'b1 && next_address > last_address && segment_first.size() == 0;
  endfunction

  function automatic int pending();
    int count;
    count = (valid === 1'b1) ? 1 : 0;
    if (next_address <= last_address) begin
      count += last_address - next_address + 1;
    end
    foreach (segment_first[i]) begin
      count += segment_last[i] - segment_first[i] + 1;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    bit free;

    if (noise) begin
      valid <= 1'($urandom_range(1, 0));
      beat <= {2'($urandom), $urandom, $urandom};
    end else begin
      free = (valid !== 1'b1) || (ready === 1'b1);

      if (valid === 1'b1 && ready === 1'b1) begin
        if (accepted == 0) begin
          first_accept_cycle = cycle;
        end
        accepted++;
        last_accept_cycle = cycle;
      end

      if (free) begin
        if (next_address > last_address && segment_first.size() > 0) begin
          next_address = segment_first.pop_front();
          last_address = segment_last.pop_front();
        end
        if (!blank && next_address <= last_address && $urandom_range(99, 0) >= gap_percent) begin
          beat <= mem[next_address];
          valid <= 1'b1;
          next_address++;
        end else begin
          valid <= 1'b0;
        end
      end
    end
  end

endmodule
