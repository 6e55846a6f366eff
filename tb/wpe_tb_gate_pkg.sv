package wpe_tb_gate_pkg;

  localparam int MOST_GATES = 64;

  // each clock gate model enrols once and counts the edges it lets through
  int gate_count = 0;
  int gates_lost = 0;
  string gate_name [MOST_GATES];
  int unsigned gate_edges [MOST_GATES];

  function automatic int enrol(input string name);
    if (gate_count == MOST_GATES) begin
      gates_lost++;
      return -1;
    end
    gate_name[gate_count] = name;
    gate_edges[gate_count] = 0;
    gate_count++;
    return gate_count - 1;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
