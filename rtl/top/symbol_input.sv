// Port registers of the symbol bus, on the ungated core clock
module symbol_input
  import demap_pkg::*;
(
  input  logic                        clk,
  input  logic                        sym_valid,
  input  logic [SLICES*AMP_BITS-1:0]  sym_amp,
  input  logic [SLICES*DIMS-1:0]      sym_sign,
  output logic                        valid,
  output logic [SLICES*AMP_BITS-1:0]  amp,
  output logic [SLICES*DIMS-1:0]      sign
);

  // The valid flag loads every clock, also during a core reset. The aligner
  // drops the cycles of the reset where its own reset copy reaches them.
  always_ff @(posedge clk) begin
    valid <= sym_valid;
  end

  // symbol data loads only with a symbol cycle
  always_ff @(posedge clk) begin
    if (sym_valid) begin
      amp <= sym_amp;
      sign <= sym_sign;
    end
  end

endmodule
