// Slice ports under random stimulus from reset, printed every clock for a trace comparison
`timescale 1ns/1ps
module port_trace_tb;
  import demap_pkg::*;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         sym_active = 1'b0;
  logic                         sym_valid = 1'b0;
  logic                         sym_sf_start = 1'b0;
  logic                         sym_half = 1'b0;
  logic [AMP_BITS-1:0]          sym_amp = '0;
  logic [DIMS-1:0]              sym_sign = '0;
  logic [1:0]                   cfg_codebook = '0;
  logic [WORD_COUNT_BITS-1:0]   cfg_words = '0;
  logic [4*DIMS-1:0]            cfg_parity = '0;
  logic                         cfg_restart = 1'b0;
  logic                         rd_sf_start = 1'b0;
  logic                         rd_half = 1'b0;
  logic                         rd_pop = 1'b0;
  logic [WORD_BITS-1:0]         rd_data;
  logic                         rd_valid;
  logic                         sts_parse_error;
  logic                         sts_lost_word;
  logic                         sts_short_frame;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  demap_slice dut (
    .clk, .rst_n, .sym_active, .sym_valid, .sym_sf_start, .sym_half, .sym_amp, .sym_sign,
    .cfg_codebook, .cfg_words, .cfg_parity, .cfg_restart, .rd_sf_start, .rd_half, .rd_pop,
    .rd_data, .rd_valid, .sts_parse_error, .sts_lost_word, .sts_short_frame,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  always #0.456 clk = !clk;

  int unsigned cycles = 20000;
  int unsigned seed = 1;
  int unsigned active_left = 0;
  int unsigned position = 0;

  // Activity comes in runs whose lengths are often one or two clocks, so that the
  // short gaps and short bursts are reached in every trace.
  function automatic int unsigned run_length();
    int unsigned pick = $urandom_range(0, 9);
    if (pick < 3) return 1;
    if (pick < 5) return 2;
    if (pick < 7) return $urandom_range(3, 12);
    return $urandom_range(13, 200);
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg_words = WORD_COUNT_BITS'($urandom_range(1, 12));
    cfg_codebook = 2'($urandom_range(0, 3));
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      $display("TRACE %0d %b %b %b %b %h %h", cycle, rd_valid, sts_parse_error, sts_lost_word,
               sts_short_frame, scan_out, rd_data);
      #0.1;
      if (active_left == 0) begin
        sym_active = !sym_active;
        active_left = run_length();
      end
      active_left--;
      sym_valid = $urandom_range(0, 3) != 0;
      position = sym_valid ? (position + 1) % 24 : position;
      sym_sf_start = sym_valid && position == 0;
      sym_half = sym_sf_start ? !sym_half : sym_half;
      // Random amplitudes seldom parse, and a parse error holds until the next start, so
      // most cycles carry fill codewords alone.
      for (int index = 0; index < AMP_BITS; index += 32) begin
        sym_amp[index +: 32] = $urandom_range(0, 7) == 0 ? $urandom() : '0;
      end
      for (int index = 0; index < DIMS; index += 32) begin
        sym_sign[index +: 32] = $urandom();
      end
      rd_sf_start = $urandom_range(0, 29) == 0;
      rd_half = rd_sf_start ? !rd_half : rd_half;
      rd_pop = $urandom_range(0, 1) == 1;
    end
    $display("TRACE END %0d", cycles);
    $finish;
  end

endmodule
