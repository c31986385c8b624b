// Four-state reset check of demap_slice alone: from X through reset into a short run
`timescale 1ns/1ps
module reset_x_slice_tb;
  import demap_pkg::*;

  localparam real PERIOD_NS = 0.912;
  localparam int RESET_CLOCKS = 8;
  localparam int SUPERFRAMES = 3;
  localparam int WORDS = 8;

  logic clk = 1'b0;
  int clocks = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      clocks++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Every input but the clock, the reset and scan_en starts unknown.
  logic rst_n = 1'b0;
  logic sym_active;
  logic sym_valid;
  logic sym_sf_start;
  logic sym_half;
  logic [AMP_BITS-1:0] sym_amp;
  logic [DIMS-1:0] sym_sign;
  logic [1:0] cfg_codebook;
  logic [WORD_COUNT_BITS-1:0] cfg_words;
  logic [4*DIMS-1:0] cfg_parity;
  logic cfg_restart;
  logic rd_sf_start;
  logic rd_half;
  logic rd_pop;
  logic scan_en = 1'b0;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;

  logic [WORD_BITS-1:0] rd_data;
  logic rd_valid;
  logic sts_parse_error;
  logic sts_lost_word;
  logic sts_short_frame;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  demap_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_active     (sym_active),
    .sym_valid      (sym_valid),
    .sym_sf_start   (sym_sf_start),
    .sym_half       (sym_half),
    .sym_amp        (sym_amp),
    .sym_sign       (sym_sign),
    .cfg_codebook   (cfg_codebook),
    .cfg_words      (cfg_words),
    .cfg_parity     (cfg_parity),
    .cfg_restart    (cfg_restart),
    .rd_sf_start    (rd_sf_start),
    .rd_half        (rd_half),
    .rd_pop         (rd_pop),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .sts_parse_error(sts_parse_error),
    .sts_lost_word  (sts_lost_word),
    .sts_short_frame(sts_short_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // output checks, in the middle of every clock after reset
  bit checking_after = 0;
  int cycles_after = 0;
  int errors = 0;
  int unknown_clocks [string];
  int valid_clocks = 0;

  task automatic expect_known(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      errors++;
      unknown_clocks[name]++;
      if (errors <= 20)
        $display("RESET ERROR at %0.3f ns, clock %0d: %s is %0h", $realtime, clocks, name, value);
    end
  endtask

  task automatic check_outputs();
    if (!checking_after)
      return;
    cycles_after++;
    expect_known("rd_valid", rd_valid);
    expect_known("sts_parse_error", sts_parse_error);
    expect_known("sts_lost_word", sts_lost_word);
    expect_known("sts_short_frame", sts_short_frame);
    if (rd_valid === 1'b1) begin
      expect_known("rd_data", rd_data);
      valid_clocks++;
    end
    // scan_out shows the last flop of its chain, often a data register with no
    // reset, so it is a test output: the scan flush checks it, not this bench.
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
  endtask

  // Inputs change in the middle of a clock, right after the outputs are checked.
  task automatic inputs_idle();
    sym_active = 1'b0;
    sym_valid = 1'b0;
    sym_sf_start = 1'b0;
    sym_half = 1'b0;
    sym_amp = 'x;
    sym_sign = 'x;
    cfg_codebook = 2'd0;
    cfg_words = WORD_COUNT_BITS'(WORDS);
    cfg_parity = {(2 * DIMS){2'b10}};
    cfg_restart = 1'b0;
    rd_sf_start = 1'b0;
    rd_half = 1'b0;
    rd_pop = 1'b0;
    scan_in = '0;
  endtask

  // Superframes of fill codewords and random signs, in the order the top hands them
  // over: the start strobe with the alignment cycle, the buffer half turning at each
  // start, and from the second start on a read of the half before, a word every
  // third clock.
  task automatic run_traffic();
    logic half = 1'b0;
    int pops_left = 0;
    int read_in = -1;
    for (int frame = 0; frame < SUPERFRAMES; frame++) begin
      for (int cycle = 0; cycle < SF_CYCLES; cycle++) begin
        sym_active = 1'b1;
        sym_valid = 1'b1;
        sym_sf_start = cycle == 0;
        if (cycle == 0)
          half = ~half;
        sym_half = half;
        sym_amp = '0;
        sym_sign = {$urandom(), $urandom()};
        rd_sf_start = 1'b0;
        rd_pop = 1'b0;
        if (frame > 0 && cycle == READ_START_DELAY) begin
          rd_sf_start = 1'b1;
          rd_half = ~half;
          pops_left = WORDS;
          read_in = FIRST_POP_DELAY;
        end else if (read_in > 0) begin
          read_in--;
        end else if (read_in == 0 && pops_left > 0 && cycle % 3 == 0) begin
          rd_pop = 1'b1;
          pops_left--;
        end
        next_cycle();
      end
    end
    inputs_idle();
  endtask

  initial begin

    repeat (RESET_CLOCKS) next_cycle();
    inputs_idle();
    rst_n = 1'b1;
    checking_after = 1;
    $display("RESET NOTE reset rose at %0.3f ns", $realtime);

    repeat (64) next_cycle();
    run_traffic();
    repeat (200) next_cycle();

    $display("RESET NOTE %0d clocks after reset, %0d with rd_valid", cycles_after, valid_clocks);
    foreach (unknown_clocks[name])
      $display("RESET NOTE %s unknown in %0d clocks after reset", name, unknown_clocks[name]);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    $display("RESET FAIL: watchdog");
    $error("reset check did not finish");
    $finish;
  end

endmodule
