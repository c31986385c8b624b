// Input registers of one slice, placed beside its column
module slice_distribution
  import demap_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 in_active,
  input  logic                 in_valid,
  input  logic                 in_sf_start,
  input  logic                 in_half,
  input  logic [AMP_BITS-1:0]  in_amp,
  input  logic [DIMS-1:0]      in_sign,
  input  logic                 pop_request,
  input  logic                 read_start_request,
  input  logic                 read_half,
  output logic                 sym_active,
  output logic                 sym_valid,
  output logic                 sym_sf_start,
  output logic                 sym_half,
  output logic [AMP_BITS-1:0]  sym_amp,
  output logic [DIMS-1:0]      sym_sign,
  output logic                 rd_pop,
  output logic                 rd_sf_start,
  output logic                 rd_half
);

  // The strobes clear with the column's reset copy, the one its slice takes.
  // Otherwise they would load the aligner's and gearbox's values from before
  // their reset in the slice's last reset clock, and a one-clock reset could
  // wake the slice for a clock after it.

  // strobes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sym_active <= 1'b0;
      sym_valid <= 1'b0;
      sym_sf_start <= 1'b0;
      rd_pop <= 1'b0;
      rd_sf_start <= 1'b0;
    end else begin
      sym_active <= in_active;
      sym_valid <= in_valid;
      sym_sf_start <= in_sf_start;
      rd_pop <= pop_request & in_active;
      rd_sf_start <= read_start_request & in_active;
    end
  end

  // symbol group and halves
  always_ff @(posedge clk) begin
    sym_half <= in_half;
    sym_amp <= in_amp;
    sym_sign <= in_sign;
    rd_half <= read_half;
  end

endmodule
