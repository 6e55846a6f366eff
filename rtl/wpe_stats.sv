module wpe_stats import wpe_pkg::*; (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              frame_begin,
  input  logic [2:0]        stat_shift,
  input  logic              match_valid,
  input  match_t            match,
  input  logic              sum_rd_en,
  input  logic [3:0]        sum_rd_band,
  input  logic [4:0]        sum_rd_word,
  output logic [63:0]       sum_rd_data,
  input  logic              match_rd_en,
  input  logic [3:0]        match_rd_band,
  input  logic [5:0]        match_rd_index,
  output logic [63:0]       match_rd_data,
  output logic [15:0][15:0] band_accepted,
  output logic [15:0][15:0] band_clamped,
  output logic [15:0]       band_saturated
);

  localparam int SUM_WORDS = 23;
  localparam int TABLE_SIZE = 64;
  localparam logic [3:0] NO_ENTRY = 4'd15;
  localparam logic [4:0] LAST_WORD = 5'(SUM_WORDS - 1);

  // equation entries multiplied for each sum, entry 8 being the right-hand side
  function automatic logic [TABLE_SIZE-1:0][7:0] sum_entry_table();
    logic [TABLE_SIZE-1:0][7:0] entries;
    int                         sum;
    entries = {TABLE_SIZE{NO_ENTRY, NO_ENTRY}};
    sum = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first; second < 8; second++) begin
        entries[sum] = {4'(first), 4'(second)};
        sum++;
      end
    end
    for (int first = 0; first < 8; first++) begin
      entries[sum] = {4'(first), 4'd8};
      sum++;
    end
    entries[44] = {4'd8, 4'd8};
    return entries;
  endfunction

  localparam logic [TABLE_SIZE-1:0][7:0] SUM_ENTRIES = sum_entry_table();

  // unit clock
  logic gclk;
  logic busy;
  logic unit_enable;

  assign unit_enable = match_valid | frame_begin | sum_rd_en | match_rd_en | busy;

  wpe_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (unit_enable),
    .force_on (rst),
    .scan_en  (scan_en),
    .gclk     (gclk)
  );

  // record
  logic       record_valid;
  match_t     record;
  logic [2:0] record_shift;

  always_ff @(posedge gclk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= match_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (match_valid) begin
      record <= match;
      record_shift <= stat_shift;
    end
  end

  // band counters
  logic [15:0] accepted_before;
  logic [15:0] clamped_before;

  assign accepted_before = band_accepted[record.band];
  assign clamped_before = band_clamped[record.band];

  always_ff @(posedge gclk) begin
    if (rst || frame_begin) begin
      band_accepted <= '0;
      band_clamped <= '0;
    end else if (record_valid) begin
      if (record.accepted && accepted_before != 16'hFFFF) begin
        band_accepted[record.band] <= accepted_before + 16'd1;
      end
      if (record.clamped && clamped_before != 16'hFFFF) begin
        band_clamped[record.band] <= clamped_before + 16'd1;
      end
    end
  end

  // match store request
  logic       store_write;
  logic [2:0] store_bank;
  logic [6:0] store_address;

  assign store_write = record_valid && record.accepted && accepted_before < 16'd64;
  assign store_bank = accepted_before[2:0];
  assign store_address = {record.band, accepted_before[5:3]};

  // equation values of the record
  logic               equation_valid;
  logic signed [12:0] x_ref;
  logic signed [12:0] y_ref;
  logic signed [17:0] x_fixed;
  logic signed [14:0] y_fixed;
  logic [15:0]        one_fixed;
  logic signed [18:0] ex_fixed;
  logic signed [18:0] ey_fixed;

  always_ff @(posedge gclk) begin
    if (rst) begin
      equation_valid <= 1'b0;
    end else begin
      equation_valid <= record_valid && record.accepted;
    end
  end

  always_ff @(posedge gclk) begin
    if (record_valid) begin
      x_ref <= 13'(record.x) + 13'(record.dxm);
      y_ref <= 13'(record.y) + 13'(record.dym);
      x_fixed <= 18'(record.x) <<< record_shift;
      y_fixed <= 15'(record.y) <<< record_shift;
      one_fixed <= 16'd256 << record_shift;
      ex_fixed <= 19'(record.dxm) <<< record_shift;
      ey_fixed <= 19'(record.dym) <<< record_shift;
    end
  end

  // multiplier stages
  // The record's four coordinate products (X X', X Y', Y X', Y Y') go through the
  // multipliers once, ahead of the 23 words. No equation entry needs more than 24 bits.
  logic [3:0][23:0] operand_a;
  logic [3:0][23:0] operand_b;
  logic [3:0][31:0] product;
  logic [3:0]       product_overflow;
  logic             op_coord;
  logic             op_valid;
  logic [4:0]       op_word;
  logic             middle_coord;
  logic             middle_valid;
  logic [4:0]       middle_word;
  logic             last_coord;
  logic             last_valid;
  logic [4:0]       last_word;
  logic             product_coord;
  logic             product_valid;
  logic [4:0]       product_word;

  for (genvar unit = 0; unit < 4; unit++) begin : multiplier
    wpe_satmul #(
      .WIDTH (32)
    ) u_satmul (
      .clk      (gclk),
      .a        (32'(signed'(operand_a[unit]))),
      .b        (32'(signed'(operand_b[unit]))),
      .product  (product[unit]),
      .overflow (product_overflow[unit])
    );
  end

  // coordinate terms
  // the coordinate products stay below 2^23 in magnitude
  function automatic logic signed [23:0] coordinate_term(input logic signed [23:0] value, input logic [2:0] shift);
    return -(value >>> (4'd8 - 4'(shift)));
  endfunction

  logic signed [23:0] xx_term;
  logic signed [23:0] xy_term;
  logic signed [23:0] yx_term;
  logic signed [23:0] yy_term;

  always_ff @(posedge gclk) begin
    if (product_coord) begin
      xx_term <= coordinate_term(product[0][23:0], record_shift);
      xy_term <= coordinate_term(product[1][23:0], record_shift);
      yx_term <= coordinate_term(product[2][23:0], record_shift);
      yy_term <= coordinate_term(product[3][23:0], record_shift);
    end
  end

  // word issue
  logic        issue_active;
  logic [4:0]  issue_word;
  logic [3:0]  flight_band;
  logic        flight_replace;
  logic [15:0] band_written;

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_word <= '0;
    end else if (product_coord) begin
      issue_active <= 1'b1;
      issue_word <= '0;
    end else if (issue_active) begin
      issue_active <= issue_word != LAST_WORD;
      issue_word <= issue_word + 5'd1;
    end
  end

  // the first record of a band in a frame writes its terms without reading
  always_ff @(posedge gclk) begin
    if (product_coord) begin
      flight_band <= record.band;
      flight_replace <= ~band_written[record.band];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || frame_begin) begin
      band_written <= '0;
    end else if (product_coord) begin
      band_written[record.band] <= 1'b1;
    end
  end

  // operand select
  logic [8:0][23:0] x_row;
  logic [8:0][23:0] y_row;
  logic [3:0]       low_first;
  logic [3:0]       low_second;
  logic [3:0]       high_first;
  logic [3:0]       high_second;

  assign x_row[0] = 24'(x_fixed);
  assign x_row[1] = 24'(y_fixed);
  assign x_row[2] = 24'(one_fixed);
  assign x_row[3] = '0;
  assign x_row[4] = '0;
  assign x_row[5] = '0;
  assign x_row[6] = 24'(xx_term);
  assign x_row[7] = 24'(yx_term);
  assign x_row[8] = 24'(ex_fixed);
  assign y_row[0] = '0;
  assign y_row[1] = '0;
  assign y_row[2] = '0;
  assign y_row[3] = 24'(x_fixed);
  assign y_row[4] = 24'(y_fixed);
  assign y_row[5] = 24'(one_fixed);
  assign y_row[6] = 24'(xy_term);
  assign y_row[7] = 24'(yy_term);
  assign y_row[8] = 24'(ey_fixed);

  always_comb begin
    {low_first, low_second} = {NO_ENTRY, NO_ENTRY};
    {high_first, high_second} = {NO_ENTRY, NO_ENTRY};
    if (issue_active) begin
      {low_first, low_second} = SUM_ENTRIES[{issue_word, 1'b0}];
      {high_first, high_second} = SUM_ENTRIES[{issue_word, 1'b1}];
    end
  end

  function automatic logic [23:0] entry_value(input logic [8:0][23:0] row, input logic [3:0] entry);
    return (entry <= 4'd8) ? row[entry] : '0;
  endfunction

  always_ff @(posedge gclk) begin
    if (equation_valid) begin
      operand_a[0] <= 24'(record.x);
      operand_b[0] <= 24'(x_ref);
      operand_a[1] <= 24'(record.x);
      operand_b[1] <= 24'(y_ref);
      operand_a[2] <= 24'(record.y);
      operand_b[2] <= 24'(x_ref);
      operand_a[3] <= 24'(record.y);
      operand_b[3] <= 24'(y_ref);
    end else begin
      operand_a[0] <= entry_value(x_row, low_first);
      operand_b[0] <= entry_value(x_row, low_second);
      operand_a[1] <= entry_value(y_row, low_first);
      operand_b[1] <= entry_value(y_row, low_second);
      operand_a[2] <= entry_value(x_row, high_first);
      operand_b[2] <= entry_value(x_row, high_second);
      operand_a[3] <= entry_value(y_row, high_first);
      operand_b[3] <= entry_value(y_row, high_second);
    end
  end

  // stage tags
  always_ff @(posedge gclk) begin
    if (rst) begin
      op_coord <= 1'b0;
      op_valid <= 1'b0;
      middle_coord <= 1'b0;
      middle_valid <= 1'b0;
      last_coord <= 1'b0;
      last_valid <= 1'b0;
      product_coord <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      op_coord <= equation_valid;
      op_valid <= issue_active;
      middle_coord <= op_coord;
      middle_valid <= op_valid;
      last_coord <= middle_coord;
      last_valid <= middle_valid;
      product_coord <= last_coord;
      product_valid <= last_valid;
    end
  end

  always_ff @(posedge gclk) begin
    op_word <= issue_word;
    middle_word <= op_word;
    last_word <= middle_word;
    product_word <= last_word;
  end

  // terms of the word
  logic [31:0] term_low_next;
  logic [31:0] term_high_next;
  logic        term_low_overflow;
  logic        term_high_overflow;
  logic        term_valid;
  logic [4:0]  term_word;
  logic [63:0] term;
  logic        term_flag;

  wpe_satadd #(
    .WIDTH (32)
  ) u_term_low (
    .a        (product[0]),
    .b        (product[1]),
    .sum      (term_low_next),
    .overflow (term_low_overflow)
  );

  wpe_satadd #(
    .WIDTH (32)
  ) u_term_high (
    .a        (product[2]),
    .b        (product[3]),
    .sum      (term_high_next),
    .overflow (term_high_overflow)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge gclk) begin
    term_word <= product_word;
    term <= {term_high_next, term_low_next};
    term_flag <= |product_overflow | term_low_overflow | term_high_overflow;
  end

  // accumulate
  logic [63:0] sum_read_word;
  logic [31:0] total_low_next;
  logic [31:0] total_high_next;
  logic        total_low_overflow;
  logic        total_high_overflow;
  logic        total_valid;
  logic [4:0]  total_word;
  logic [63:0] total;
  logic        total_flag;

  wpe_satadd #(
    .WIDTH (32)
  ) u_total_low (
    .a        (sum_read_word[31:0]),
    .b        (term[31:0]),
    .sum      (total_low_next),
    .overflow (total_low_overflow)
  );

  wpe_satadd #(
    .WIDTH (32)
  ) u_total_high (
    .a        (sum_read_word[63:32]),
    .b        (term[63:32]),
    .sum      (total_high_next),
    .overflow (total_high_overflow)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= term_valid;
    end
  end

  always_ff @(posedge gclk) begin
    total_word <= term_word;
    total <= {total_high_next, total_low_next};
    total_flag <= term_flag | total_low_overflow | total_high_overflow;
  end

  always_ff @(posedge gclk) begin
    if (rst || frame_begin) begin
      band_saturated <= '0;
    end else if (total_valid && total_flag) begin
      band_saturated[flight_band] <= 1'b1;
    end
  end

  // sum bank requests
  // Word w lies in bank (w div 2) mod 4 at address 8b + 2 (w div 8) + (w mod 2). Updates
  // read two words of a bank in a row and write them four cycles later, so an update
  // never meets itself. Solver reads come after the frame's last update.
  logic       write_request;
  logic [1:0] write_bank;
  logic [6:0] write_address;
  logic       read_request;
  logic       read_zero;
  logic [1:0] read_bank;
  logic [6:0] read_address;

  assign write_request = total_valid;
  assign write_bank = total_word[2:1];
  assign write_address = {flight_band, total_word[4:3], total_word[0]};

  always_comb begin
    read_request = middle_valid | sum_rd_en;
    if (middle_valid) begin
      read_zero = flight_replace;
      read_bank = middle_word[2:1];
      read_address = {flight_band, middle_word[4:3], middle_word[0]};
    end else begin
      read_zero = ~band_written[sum_rd_band];
      read_bank = sum_rd_word[2:1];
      read_address = {sum_rd_band, sum_rd_word[4:3], sum_rd_word[0]};
    end
  end

  // sum bank ports
  logic [3:0]       sum_ce;
  logic [3:0]       sum_we;
  logic [3:0][6:0]  sum_address;
  logic [63:0]      sum_wdata;
  logic [3:0][63:0] sum_rdata;
  logic [3:0]       write_hit;
  logic [3:0]       read_hit;

  for (genvar bank = 0; bank < 4; bank++) begin : sum_bank
    assign write_hit[bank] = write_request && write_bank == 2'(bank);
    assign read_hit[bank] = read_request && !read_zero && read_bank == 2'(bank);

    always_ff @(posedge gclk) begin
      if (rst) begin
        sum_ce[bank] <= 1'b0;
        sum_we[bank] <= 1'b0;
      end else begin
        sum_ce[bank] <= write_hit[bank] | read_hit[bank];
        sum_we[bank] <= write_hit[bank];
      end
    end

    always_ff @(posedge gclk) begin
      sum_address[bank] <= write_hit[bank] ? write_address : read_address;
    end

    wpe_sram_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (sum_ce[bank]),
      .we      (sum_we[bank]),
      .addr    (sum_address[bank]),
      .wdata   (sum_wdata),
      .rdata   (sum_rdata[bank])
    );
  end

  always_ff @(posedge gclk) begin
    if (write_request) begin
      sum_wdata <= total;
    end
  end

  // sum read pipeline
  logic       read_port_valid;
  logic       read_port_zero;
  logic [1:0] read_port_bank;
  logic       read_data_valid;
  logic       read_data_zero;
  logic [1:0] read_data_bank;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_port_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_port_valid <= read_request;
      read_data_valid <= read_port_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read_port_zero <= read_zero;
    read_port_bank <= read_bank;
    read_data_zero <= read_port_zero;
    read_data_bank <= read_port_bank;
  end

  always_ff @(posedge gclk) begin
    if (read_data_valid) begin
      sum_read_word <= read_data_zero ? '0 : sum_rdata[read_data_bank];
    end
  end

  assign sum_rd_data = sum_read_word;

  // match bank ports
  logic [7:0]       match_ce;
  logic             match_we;
  logic [6:0]       match_address;
  logic [63:0]      match_wdata;
  logic [7:0][63:0] match_rdata;

  always_ff @(posedge gclk) begin
    if (rst) begin
      match_ce <= '0;
      match_we <= 1'b0;
    end else if (store_write) begin
      match_ce <= 8'd1 << store_bank;
      match_we <= 1'b1;
    end else if (match_rd_en) begin
      match_ce <= 8'd1 << match_rd_index[2:0];
      match_we <= 1'b0;
    end else begin
      match_ce <= '0;
      match_we <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (store_write) begin
      match_address <= store_address;
      match_wdata <= {7'd0, record.sad, record.dym, record.dxm, record.y, record.x};
    end else begin
      match_address <= {match_rd_band, match_rd_index[5:3]};
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : match_bank
    wpe_sram_128x64 u_ram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (match_ce[bank]),
      .we      (match_we),
      .addr    (match_address),
      .wdata   (match_wdata),
      .rdata   (match_rdata[bank])
    );
  end

  // match read pipeline
  logic       match_port_valid;
  logic [2:0] match_port_bank;
  logic       match_data_valid;
  logic [2:0] match_data_bank;

  always_ff @(posedge gclk) begin
    if (rst) begin
      match_port_valid <= 1'b0;
      match_data_valid <= 1'b0;
    end else begin
      match_port_valid <= match_rd_en && !store_write;
      match_data_valid <= match_port_valid;
    end
  end

  always_ff @(posedge gclk) begin
    match_port_bank <= match_rd_index[2:0];
    match_data_bank <= match_port_bank;
  end

  always_ff @(posedge gclk) begin
    if (match_data_valid) begin
      match_rd_data <= match_rdata[match_data_bank];
    end
  end

  // work in flight keeps the unit clock running
  assign busy = record_valid | equation_valid | issue_active
              | op_coord | op_valid | middle_coord | middle_valid | last_coord | last_valid
              | product_coord | product_valid
              | term_valid | total_valid
              | read_port_valid | read_data_valid | match_port_valid | match_data_valid
              | (|sum_ce) | (|match_ce);

endmodule
