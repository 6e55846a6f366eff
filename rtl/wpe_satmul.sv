module wpe_satmul #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] product,
  output logic             overflow
);

  typedef logic [WIDTH-1:0][WIDTH-1:0] rows_t;

  // rows left after one level of 3:2 compressors
  function automatic int reduced(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels_down_to(input int rows, input int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  // one level of carry-save compression over the first count rows, kept to WIDTH bits
  function automatic rows_t compress(input rows_t rows, input int count);
    rows_t next;
    int    groups;
    next = '0;
    groups = count / 3;
    for (int group = 0; group < WIDTH / 3; group++) begin
      if (group < groups) begin
        next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                             | (rows[3 * group] & rows[3 * group + 2])
                             | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
    end
    for (int rest = 0; rest < 2; rest++) begin
      if (rest < count % 3) begin
        next[2 * groups + rest] = rows[3 * groups + rest];
      end
    end
    return next;
  endfunction

  // lowest bit of each row that can be set after some levels, WIDTH for an empty row
  function automatic logic [WIDTH-1:0][7:0] row_lows(input int levels);
    logic [WIDTH-1:0][7:0] lows;
    int low [WIDTH];
    int next [WIDTH];
    int count;
    int groups;
    int first;
    int second;
    int third;
    int smallest;
    int middle;
    for (int index = 0; index < WIDTH; index++) begin
      low[index] = index;
    end
    count = WIDTH;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      next = low;
      for (int group = 0; group < WIDTH / 3; group++) begin
        if (group < groups) begin
          first = low[3 * group];
          second = low[3 * group + 1];
          third = low[3 * group + 2];
          smallest = (first < second) ? ((first < third) ? first : third) : ((second < third) ? second : third);
          middle = first + second + third - smallest
                 - ((first > second) ? ((first > third) ? first : third) : ((second > third) ? second : third));
          next[2 * group] = smallest;
          next[2 * group + 1] = (middle + 1 < WIDTH) ? middle + 1 : WIDTH;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < count % 3) begin
          next[2 * groups + rest] = low[3 * groups + rest];
        end
      end
      low = next;
      count = reduced(count);
    end
    for (int index = 0; index < WIDTH; index++) begin
      lows[index] = 8'(low[index]);
    end
    return lows;
  endfunction

  localparam int FIRST_LEVELS = levels_down_to(WIDTH, 7);
  localparam int FIRST_ROWS = rows_after(WIDTH, FIRST_LEVELS);
  localparam int SECOND_LEVELS = levels_down_to(FIRST_ROWS, 2);
  localparam logic [WIDTH-1:0][7:0] MIDDLE_LOWS = row_lows(FIRST_LEVELS);
  localparam logic [WIDTH-1:0][7:0] LAST_LOWS = row_lows(FIRST_LEVELS + SECOND_LEVELS);

  // partial products
  // The low WIDTH bits of a two's complement product equal those of the unsigned
  // product, so the rows need no sign correction.
  rows_t partial;

  for (genvar row = 0; row < WIDTH; row++) begin : partial_row
    assign partial[row] = b[row] ? (a << row) : '0;
  end

  // first compression stage
  rows_t first_tree;

  always_comb begin
    first_tree = partial;
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      first_tree = compress(first_tree, rows_after(WIDTH, level));
    end
  end

  // leading sign digits
  // Overflow is found from the runs of sign bits and the low product bits alone, as in
  // Gok, "Integer multiplication with overflow detection or saturation", sections 4.1
  // and 4.1.4. Runs that add up to less than WIDTH always overflow.
  logic [WIDTH-2:1] a_same;
  logic [WIDTH-2:1] b_same;
  logic [WIDTH-1:1] a_run;
  logic [WIDTH-1:1] b_run;
  logic [WIDTH-1:1] run_pair;

  assign a_same = a[WIDTH-2:1] ~^ {(WIDTH-2){a[WIDTH-1]}};
  assign b_same = b[WIDTH-2:1] ~^ {(WIDTH-2){b[WIDTH-1]}};
  assign a_run[1] = 1'b1;
  assign b_run[1] = 1'b1;

  for (genvar length = 2; length < WIDTH; length++) begin : sign_run
    assign a_run[length] = &a_same[WIDTH-2:WIDTH-length];
    assign b_run[length] = &b_same[WIDTH-2:WIDTH-length];
  end

  for (genvar length = 1; length < WIDTH; length++) begin : run_sum
    assign run_pair[length] = a_run[length] & b_run[WIDTH-length];
  end

  // first stage registers, without the row bits that are always zero
  rows_t middle_rows;
  logic  middle_a_sign;
  logic  middle_b_sign;
  logic  middle_short;
  logic  middle_zero_operand;

  for (genvar row = 0; row < WIDTH; row++) begin : middle_row
    localparam int LOW = (row < FIRST_ROWS) ? int'(MIDDLE_LOWS[row]) : WIDTH;

    if (LOW < WIDTH) begin : held
      logic [WIDTH-1:LOW] bits;

      always_ff @(posedge clk) begin
        bits <= first_tree[row][WIDTH-1:LOW];
      end

      assign middle_rows[row][WIDTH-1:LOW] = bits;
    end

    if (LOW > 0) begin : zero
      assign middle_rows[row][LOW-1:0] = '0;
    end
  end

  always_ff @(posedge clk) begin
    middle_a_sign <= a[WIDTH-1];
    middle_b_sign <= b[WIDTH-1];
    middle_short <= ~|run_pair;
    middle_zero_operand <= (a == '0) || (b == '0);
  end

  // second compression stage
  rows_t second_tree;

  always_comb begin
    second_tree = middle_rows;
    for (int level = 0; level < SECOND_LEVELS; level++) begin
      second_tree = compress(second_tree, rows_after(FIRST_ROWS, level));
    end
  end

  logic [1:0][WIDTH-1:0] last_rows;
  logic                  last_a_sign;
  logic                  last_b_sign;
  logic                  last_short;
  logic                  last_zero_operand;

  for (genvar row = 0; row < 2; row++) begin : last_row
    localparam int LOW = int'(LAST_LOWS[row]);

    if (LOW < WIDTH) begin : held
      logic [WIDTH-1:LOW] bits;

      always_ff @(posedge clk) begin
        bits <= second_tree[row][WIDTH-1:LOW];
      end

      assign last_rows[row][WIDTH-1:LOW] = bits;
    end

    if (LOW > 0) begin : zero
      assign last_rows[row][LOW-1:0] = '0;
    end
  end

  always_ff @(posedge clk) begin
    last_a_sign <= middle_a_sign;
    last_b_sign <= middle_b_sign;
    last_short <= middle_short;
    last_zero_operand <= middle_zero_operand;
  end

  // carry-propagate add
  logic [WIDTH-1:0] low;
  logic             low_zero;

  assign low = last_rows[0] + last_rows[1];

  // zero sum of the two rows, found without the carry chain
  assign low_zero = (last_rows[0] ^ last_rows[1]) == ((last_rows[0] | last_rows[1]) << 1);

  // overflow by sign case when the runs leave it open
  // Two negative operands can give a multiple of 2^WIDTH, whose low bits are all zero.
  // A zero operand gives a zero product of either sign, so it never overflows.
  logic positive_case;
  logic negative_case;
  logic mixed_case;
  logic overflow_next;

  assign positive_case = ~last_a_sign & ~last_b_sign;
  assign negative_case = last_a_sign & last_b_sign;
  assign mixed_case = last_a_sign ^ last_b_sign;
  assign overflow_next = last_short
                       | (positive_case & low[WIDTH-1])
                       | (negative_case & (low[WIDTH-1] | low_zero))
                       | (mixed_case & ~last_zero_operand & ~low[WIDTH-1]);

  always_ff @(posedge clk) begin
    product <= overflow_next ? {mixed_case, {(WIDTH-1){~mixed_case}}} : low;
    overflow <= overflow_next;
  end

endmodule
