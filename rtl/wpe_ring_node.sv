module wpe_ring_node import wpe_pkg::*; (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        cfg_need,
  input  logic        cfg_ack,
  output logic        cfg_req,
  output cfg_t        cfg_bundle,
  input  logic        st_req,
  input  logic [84:0] st_bundle,
  output logic        st_ack
);

  localparam logic [2:0] LAST_DATA = 3'd5;
  localparam logic [2:0] PAST_PACKET = 3'd6;

  logic [2:0]  position;
  logic        drop;
  logic        live;
  logic        for_node;
  logic        is_read;
  logic [7:0]  address;
  logic [31:0] read_word;
  logic [23:0] write_word;
  logic [7:0]  forward;
  logic        data_byte;
  logic [1:0]  byte_index;
  logic        out_valid;

  logic        reg_write;
  logic [31:0] reg_read_data;
  cfg_t        cfg_regs;
  logic        commit;
  logic        commit_busy;
  logic [20:0] st_frame;
  logic [15:0] st_block_max;
  logic [23:0] st_match_cycles;
  logic [23:0] st_end_cycles;

  // header decode
  logic [1:0] command;
  logic [5:0] hops;
  logic       request;
  logic       mine;

  assign command = ring_in_data[7:6];
  assign hops = ring_in_data[5:0];
  assign request = ~command[1];
  assign mine = request & (hops == 6'd0);

  // a burst cut by a reset is dropped up to its next idle cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= ring_in_valid;
    end else begin
      drop <= drop & ring_in_valid;
    end
  end

  assign live = ring_in_valid & ~drop;

  // byte position within the burst
  always_ff @(posedge clk) begin
    if (rst | ~ring_in_valid) begin
      position <= 3'd0;
    end else if (position != PAST_PACKET) begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for_node <= 1'b0;
      is_read <= 1'b0;
    end else if (live & (position == 3'd0)) begin
      for_node <= mine;
      is_read <= command[0];
    end
  end

  // address byte: the read value is taken in this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      address <= 8'd0;
      read_word <= 32'd0;
    end else if (live & (position == 3'd1) & for_node) begin
      address <= ring_in_data;
      read_word <= reg_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= 24'd0;
    end else if (live & for_node & ~is_read) begin
      case (position)
        3'd2:    write_word[7:0] <= ring_in_data;
        3'd3:    write_word[15:8] <= ring_in_data;
        3'd4:    write_word[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // outgoing byte: requests for this node turn into their replies
  assign data_byte = (position >= 3'd2) & (position <= LAST_DATA);
  assign byte_index = position[1:0] - 2'd2;

  always_comb begin
    forward = ring_in_data;
    if (position == 3'd0) begin
      if (mine) begin
        forward = {1'b1, command[0], hops};
      end else if (request) begin
        forward = {command, hops - 6'd1};
      end
    end else if (data_byte & for_node & is_read) begin
      forward = read_word[8 * byte_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      out_valid <= live;
      if (live) begin
        ring_out_data <= forward;
      end
    end
  end

  // valid falls in the first cycle of the port reset, a cycle ahead of the register
  assign ring_out_valid = out_valid & ~rst_port;

  // the sixth byte of a write for this node
  assign reg_write = live & (position == LAST_DATA) & for_node & ~is_read;

  wpe_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .write           (reg_write),
    .write_address   (address),
    .write_data      ({ring_in_data, write_word}),
    .read_address    (ring_in_data),
    .read_data       (reg_read_data),
    .cfg_regs        (cfg_regs),
    .commit          (commit),
    .commit_busy     (commit_busy),
    .st_frame        (st_frame),
    .st_block_max    (st_block_max),
    .st_match_cycles (st_match_cycles),
    .st_end_cycles   (st_end_cycles)
  );

  wpe_cfg_send u_cfg_send (
    .clk         (clk),
    .rst         (rst),
    .cfg_regs    (cfg_regs),
    .commit      (commit),
    .cfg_need    (cfg_need),
    .cfg_ack     (cfg_ack),
    .cfg_req     (cfg_req),
    .cfg_bundle  (cfg_bundle),
    .commit_busy (commit_busy)
  );

  wpe_status_receive u_status_receive (
    .clk             (clk),
    .rst             (rst),
    .st_req          (st_req),
    .st_bundle       (st_bundle),
    .st_ack          (st_ack),
    .st_frame        (st_frame),
    .st_block_max    (st_block_max),
    .st_match_cycles (st_match_cycles),
    .st_end_cycles   (st_end_cycles)
  );

endmodule
