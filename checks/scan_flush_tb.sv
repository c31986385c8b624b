// Scan flush through every chain of a layout netlist, at the shift clock
`timescale 1ns/1ps
module scan_flush_tb;
  import scan_chains_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int PREAMBLE = 32;
  localparam int PATTERN = PREAMBLE + CHAINS + 16;
  localparam int SHIFTS = MAX_LENGTH + PATTERN;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [PORTS-1:0] scan_data_in = '0;
  logic [PORTS-1:0] scan_data_out;

  scan_dut dut (
    .shift_clock  (shift_clock),
    .scan_enable  (scan_enable),
    .scan_data_in (scan_data_in),
    .scan_data_out(scan_data_out)
  );

  // 0011 repeated, then a single one whose place differs from chain to chain, so
  // that a wrong length, a lost inversion or two crossed chains all show.
  function automatic logic stimulus(int chain, int shift);
    if (shift < PREAMBLE)
      return logic'((shift % 4) >= 2);
    return logic'(shift - PREAMBLE == chain);
  endfunction

  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_data_in[IN_BIT[chain]] = stimulus(chain, shift);
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      shift_clock = 1'b0;

      // After shift + 1 edges, scan_out shows the bit that went in LENGTH edges before.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        logic expected;
        origin = shift + 1 - LENGTH[chain];
        if (origin >= 0) begin
          expected = stimulus(chain, origin) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_data_out[OUT_BIT[chain]] !== expected) begin
            if (wrong[chain] == 0)
              $display("SCAN ERROR chain %0d: scan_out[%0d] is %b after %0d shifts, expected %b",
                       chain, OUT_BIT[chain], scan_data_out[OUT_BIT[chain]], shift + 1, expected);
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               checked[chain], wrong[chain]);
    if (wrong.sum() == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
