module wpe_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_port,
  input  logic             rst,
  input  logic             clear,
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_take
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] tail;
  logic             accept;
  logic             pop;
  logic             ready_q;
  logic             valid_q;

  // a port reset masks both handshake outputs from its first cycle
  assign in_ready = ready_q & !rst_port;
  assign out_valid = valid_q & !rst_port;

  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_take & !rst;

  always_comb begin
    count_next = count;
    if (accept & !pop) begin
      count_next = count + 2'd1;
    end else if (!accept & pop) begin
      count_next = count - 2'd1;
    end
  end

  // held beats survive a reset unless clear is raised with it
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= enable & !rst_port & (count_next != 2'd2);
      valid_q <= !rst_port & (count_next != 2'd0);
    end
  end

  // head and tail entries
  always_ff @(posedge clk) begin
    if (accept & ((count == 2'd0) | ((count == 2'd1) & pop))) begin
      out_data <= in_data;
    end else if (pop & (count == 2'd2)) begin
      out_data <= tail;
    end
    if (accept & (count == 2'd1) & !pop) begin
      tail <= in_data;
    end
  end

endmodule
