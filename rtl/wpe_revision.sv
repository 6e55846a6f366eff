module wpe_revision #(
  parameter logic [7:0] VALUE = 8'h31
) (
  output logic [7:0] revision
);

  // Every bit has a tie cell of each value beside it, and only one of them is
  // connected. A metal-only change moves the bit's reader to the other cell, so the
  // unconnected one is kept by dont_touch through synthesis and layout.
  for (genvar index = 0; index < 8; index++) begin : gen_bit
    logic high;
    logic low;

    (* dont_touch *) TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    (* dont_touch *) TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
