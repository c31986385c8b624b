// One slice of the demapper: it decodes the payload cycles of one 16-symbol
// group into 256-bit words, keeps two superframes of words in its reassembly
// buffer and hands them to the top's gearbox on request. Every input is
// registered at the pin edge and the whole slice runs on the clock of one
// root gate, which opens one clock ahead of the data whenever sym_active is
// high, something is held, or the reset has to reach the registers.
module demap_slice
  import demap_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         sym_active,
  input  logic                         sym_valid,
  input  logic                         sym_sf_start,
  input  logic                         sym_half,
  input  logic [AMP_BITS-1:0]          sym_amp,
  input  logic [DIMS-1:0]              sym_sign,

  input  logic [1:0]                   cfg_codebook,
  input  logic [WORD_COUNT_BITS-1:0]   cfg_words,
  input  logic [4*DIMS-1:0]            cfg_parity,
  input  logic                         cfg_restart,

  input  logic                         rd_sf_start,
  input  logic                         rd_half,
  input  logic                         rd_pop,
  output logic [WORD_BITS-1:0]         rd_data,
  output logic                         rd_valid,

  output logic                         sts_parse_error,
  output logic                         sts_lost_word,
  output logic                         sts_short_frame,

  input  logic                         scan_en,
  // The chains are stitched in the layout, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic                       gated_clk;
  logic                       gate_enable;
  logic                       gate_hold;

  logic                       sym_active_q;
  logic                       sym_valid_q;
  logic                       sym_sf_start_q;
  logic                       sym_half_q;
  logic [AMP_BITS-1:0]        sym_amp_q;
  logic [DIMS-1:0]            sym_sign_q;
  logic [1:0]                 cfg_codebook_q;
  logic [WORD_COUNT_BITS-1:0] cfg_words_q;
  logic [4*DIMS-1:0]          cfg_parity_q;
  logic                       cfg_restart_q;
  logic                       rd_sf_start_q;
  logic                       rd_half_q;
  logic                       rd_pop_q;

  logic                       word_valid;
  logic [WORD_BITS-1:0]       word_data;
  logic [WORD_COUNT_BITS-1:0] word_index;
  logic                       word_half;
  logic                       sf_begin;
  logic                       sf_begin_half;
  logic                       parse_error;
  logic                       datapath_busy;

  logic                       read_turn;
  logic                       read_request;
  logic [RAM_ADDR_BITS-1:0]   read_address;
  logic [WORD_BITS-1:0]       ram_data;
  logic [WORD_COUNT_BITS-1:0] written_count;
  logic                       word_lost;
  logic                       underflow;
  logic                       short_frame;
  logic                       buffer_busy_next;
  logic                       read_busy_next;
  logic                       status_busy_next;

  // root clock gate
  // The raw sym_active pin opens the gate one clock before its registered
  // copy, so the first alignment cycle is captured. gate_hold keeps the gate
  // open while the storage side holds anything, and for one clock after the
  // reset and after sym_active_q falls, so that the reset and the discard
  // reach every register.
  assign gate_enable = sym_active | sym_active_q | datapath_busy | gate_hold | !rst_n;

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gate_hold <= !rst_n | sym_active_q | buffer_busy_next | read_busy_next | status_busy_next;
  end

  // port registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sym_active_q <= 1'b0;
      sym_valid_q <= 1'b0;
      sym_sf_start_q <= 1'b0;
      cfg_restart_q <= 1'b0;
      rd_sf_start_q <= 1'b0;
      rd_pop_q <= 1'b0;
    end else begin
      sym_active_q <= sym_active;
      sym_valid_q <= sym_valid;
      sym_sf_start_q <= sym_sf_start;
      cfg_restart_q <= cfg_restart;
      rd_sf_start_q <= rd_sf_start;
      rd_pop_q <= rd_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    sym_half_q <= sym_half;
    sym_amp_q <= sym_amp;
    sym_sign_q <= sym_sign;
    cfg_codebook_q <= cfg_codebook;
    cfg_words_q <= cfg_words;
    cfg_parity_q <= cfg_parity;
    rd_half_q <= rd_half;
  end

  // decode and pack
  slice_datapath u_datapath (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .in_active    (sym_active_q),
    .in_valid     (sym_valid_q),
    .in_sf_start  (sym_sf_start_q),
    .in_half      (sym_half_q),
    .in_amp       (sym_amp_q),
    .in_sign      (sym_sign_q),
    .cfg_codebook (cfg_codebook_q),
    .cfg_words    (cfg_words_q),
    .cfg_parity   (cfg_parity_q),
    .restart      (cfg_restart_q),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .word_half    (word_half),
    .sf_begin     (sf_begin),
    .sf_begin_half(sf_begin_half),
    .parse_error  (parse_error),
    .busy         (datapath_busy)
  );

  // reassembly buffer
  reassembly_buffer u_buffer (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .active       (sym_active_q),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .word_half    (word_half),
    .sf_begin     (sf_begin),
    .sf_begin_half(sf_begin_half),
    .read_turn    (read_turn),
    .read_request (read_request),
    .read_address (read_address),
    .ram_data     (ram_data),
    .count_half   (rd_half_q),
    .written_count(written_count),
    .word_lost    (word_lost),
    .busy_next    (buffer_busy_next)
  );

  // read port
  read_port u_read_port (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .active       (sym_active_q),
    .sf_start     (rd_sf_start_q),
    .half         (rd_half_q),
    .pop          (rd_pop_q),
    .words        (cfg_words_q),
    .read_turn    (read_turn),
    .read_request (read_request),
    .read_address (read_address),
    .ram_data     (ram_data),
    .written_count(written_count),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .short_frame  (short_frame),
    .underflow    (underflow),
    .busy_next    (read_busy_next)
  );

  // status
  slice_status u_status (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .parse_error    (parse_error),
    .word_lost      (word_lost),
    .underflow      (underflow),
    .short_frame    (short_frame),
    .sts_parse_error(sts_parse_error),
    .sts_lost_word  (sts_lost_word),
    .sts_short_frame(sts_short_frame),
    .busy_next      (status_busy_next)
  );

  assign scan_out = '0;

endmodule
