// Revision bits from kept tie cells of the kit
//
// Both ties of a bit stay in every revision and VALUE only picks the one that drives it,
// so a new revision is made in metal by moving the bit's loads to the opposite tie.
module revision_ties #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
