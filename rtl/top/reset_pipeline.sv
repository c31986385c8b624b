// Retimed core reset and its local copies
module reset_pipeline
  import demap_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               core_reset_n,
  output logic               west_reset_n,
  output logic               east_reset_n,
  output logic [SLICES-1:0]  slice_reset_n,
  output logic [1:0]         held_reset_n
);

  // The port is registered once beside its pin. Every other copy is one more
  // register placed where it is used: the input stage and aligner at the west
  // end, the gearbox and output registers at the east end, one beside each
  // slice column, and two beside the root clock gate. They all hold the same
  // value, and synthesis must keep them apart.
  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
    west_reset_n <= core_reset_n;
    east_reset_n <= core_reset_n;
    slice_reset_n <= {SLICES{core_reset_n}};
    held_reset_n <= {held_reset_n[0], core_reset_n};
  end

endmodule
