module wpe_sad_lane import wpe_pkg::*; #(
  parameter int LANE  = 0,
  parameter int SLOTS = 3
) (
  input  logic                        clk,
  input  logic [SLOTS-1:0][23:0][7:0] slot,
  input  logic [PASSES-1:0]           pass_select,
  input  logic [7:0][7:0]             current,
  input  logic                        row_first,
  output logic [13:0]                 sad
);

  logic [PASSES-1:0][7:0][7:0] candidate;
  logic [7:0][7:0]             window;
  logic [7:0][7:0]             reference;
  logic [7:0][8:0]             difference;
  logic [10:0]                 row_sum_next;
  logic [10:0]                 row_sum;
  logic [13:0]                 accumulator;

  // one window per pass, the pass select is static for eight cycles
  for (genvar pass = 0; pass < PASSES; pass++) begin : candidates
    localparam int OFFSET = pass * LANES + LANE;
    localparam int SLOT   = OFFSET < OFFSETS ? OFFSET / 17 - (pass * LANES) / 17 : 0;
    localparam int COLUMN = OFFSET < OFFSETS ? OFFSET % 17 : 0;
    if (OFFSET < OFFSETS) begin : active
      assign candidate[pass] = slot[SLOT][COLUMN +: 8] & {64{pass_select[pass]}};
    end else begin : idle
      assign candidate[pass] = '0;
    end
  end

  always_comb begin
    window = '0;
    for (int pass = 0; pass < PASSES; pass++) begin
      window = window | candidate[pass];
    end
  end

  always_ff @(posedge clk) begin
    reference <= window;
  end

  // absolute difference kept as magnitude and borrow, the row sum adds the borrow back
  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      logic [8:0] delta;
      delta = {1'b0, reference[column]} - {1'b0, current[column]};
      difference[column] <= {delta[8], delta[7:0] ^ {8{delta[8]}}};
    end
  end

  // row sum
  always_comb begin
    row_sum_next = '0;
    for (int column = 0; column < 8; column++) begin
      row_sum_next = row_sum_next + 11'(difference[column][7:0]) + 11'(difference[column][8]);
    end
  end

  always_ff @(posedge clk) begin
    row_sum <= row_sum_next;
  end

  // accumulation over the eight rows of a pass
  assign sad = row_first ? 14'(row_sum) : accumulator + 14'(row_sum);

  always_ff @(posedge clk) begin
    accumulator <= sad;
  end

endmodule
