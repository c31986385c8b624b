// The top takes the symbol bus, finds the superframe, hands each slice its
// group and sends the slices' words to the column outputs. The symbol data
// goes from the input registers straight to the distribution registers, and
// the aligner tags it on entry. The aligner, the distribution registers and
// the gearbox run on the root-gated core clock, and the input registers,
// reset copies, configuration copies and status counters on the ungated one.
module demap_top
  import demap_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          axi_aclk,
  input  logic                          axi_aresetn,
  input  logic                          sym_valid,
  input  logic [SLICES*AMP_BITS-1:0]    sym_amp,
  input  logic [SLICES*DIMS-1:0]        sym_sign,
  output logic [LANES*WORD_BITS-1:0]    col_data,
  output logic [LANES-1:0]              col_valid,
  output logic                          col_sf_start,
  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  // Every write writes all 32 bits, so the strobes have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,
  output logic                          alarm_lof,
  output logic                          alarm_parse,
  output logic                          alarm_lost_word,
  input  logic                          scan_en,
  // The top's own chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  // resets
  logic core_reset_n;
  logic west_reset_n;
  logic east_reset_n;
  logic [SLICES-1:0] slice_reset_n;
  logic [1:0] held_reset_n;
  logic output_clear;

  reset_pipeline u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_reset_n  (core_reset_n),
    .west_reset_n  (west_reset_n),
    .east_reset_n  (east_reset_n),
    .slice_reset_n (slice_reset_n),
    .held_reset_n  (held_reset_n)
  );

  // Besides its input register, this gate is the only load of the rst_n pin.
  // It holds the column outputs low from the first clock of a core reset
  // until the east copy takes over.
  assign output_clear = ~rst_n | ~core_reset_n;

  // symbol input
  logic input_valid;
  logic [SLICES*AMP_BITS-1:0] input_amp;
  logic [SLICES*DIMS-1:0] input_sign;

  symbol_input u_symbol_input (
    .clk       (clk),
    .sym_valid (sym_valid),
    .sym_amp   (sym_amp),
    .sym_sign  (sym_sign),
    .valid     (input_valid),
    .amp       (input_amp),
    .sign      (input_sign)
  );

  // Root gate of the core datapath. Every term is a register output, so the
  // gate opens one clock ahead of the data it has to clock. The reset terms
  // keep it open while any reset copy is low and for one clock after.
  logic compare_busy;
  logic locked;
  logic confirming;
  logic gearbox_busy;
  logic core_enable;
  logic core_clk;

  assign core_enable = input_valid
                    | compare_busy
                    | locked
                    | confirming
                    | gearbox_busy
                    | ~core_reset_n
                    | ~held_reset_n[0]
                    | ~held_reset_n[1];

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // registers and configuration
  logic cfg_enable;
  logic [1:0] cfg_codebook;
  logic [WORD_COUNT_BITS-1:0] cfg_words;
  logic [4*DIMS-1:0] cfg_parity;
  logic [SLICES-1:0] cfg_restart;
  logic status_locked;
  logic [4:1] status_sticky;
  logic [15:0] parse_errors;
  logic [15:0] lost_words;
  logic [15:0] short_frames;
  logic [15:0] superframes;
  logic axi_reset;
  logic [3:0] counter_clear;
  logic [4:1] status_clear;
  logic [2:0] alarm_mask;

  register_block u_registers (
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .clk           (clk),
    .cfg_enable    (cfg_enable),
    .cfg_codebook  (cfg_codebook),
    .cfg_words     (cfg_words),
    .cfg_parity    (cfg_parity),
    .cfg_restart   (cfg_restart),
    .status_locked (status_locked),
    .status_sticky (status_sticky),
    .parse_errors  (parse_errors),
    .lost_words    (lost_words),
    .short_frames  (short_frames),
    .superframes   (superframes),
    .axi_reset     (axi_reset),
    .counter_clear (counter_clear),
    .status_clear  (status_clear),
    .alarm_mask    (alarm_mask)
  );

  // frame aligner
  logic aligned_active;
  logic aligned_valid;
  logic aligned_sf_start;
  logic aligned_half;
  logic superframe_toggle;

  frame_aligner u_aligner (
    .clk               (core_clk),
    .reset_n           (west_reset_n),
    .cfg_enable        (cfg_enable),
    .sym_valid         (sym_valid),
    .in_valid          (input_valid),
    .in_amp            (input_amp[AMP_BITS-1:0]),
    .in_sign           (input_sign[DIMS-1:0]),
    .out_active        (aligned_active),
    .out_valid         (aligned_valid),
    .out_sf_start      (aligned_sf_start),
    .out_half          (aligned_half),
    .compare_busy      (compare_busy),
    .locked            (locked),
    .confirming        (confirming),
    .superframe_toggle (superframe_toggle)
  );

  // gearbox
  logic [SLICES-1:0] pop_request;
  logic read_start_request;
  logic read_half;
  logic [SLICES*WORD_BITS-1:0] rd_data;
  logic [SLICES-1:0] rd_valid;

  gearbox u_gearbox (
    .clk                (core_clk),
    .reset_n            (east_reset_n),
    .output_clear       (output_clear),
    .cfg_words          (cfg_words),
    .in_active          (aligned_active),
    .in_sf_start        (aligned_sf_start),
    .in_half            (aligned_half),
    .pop_request        (pop_request),
    .read_start_request (read_start_request),
    .read_half          (read_half),
    .rd_data            (rd_data),
    .rd_valid           (rd_valid),
    .col_data           (col_data),
    .col_valid          (col_valid),
    .col_sf_start       (col_sf_start),
    .busy               (gearbox_busy)
  );

  // distribution, one register stage beside each slice column
  logic [SLICES-1:0] sym_active;
  logic [SLICES-1:0] slice_valid;
  logic [SLICES-1:0] sym_sf_start;
  logic [SLICES-1:0] sym_half;
  logic [AMP_BITS-1:0] slice_amp [SLICES];
  logic [DIMS-1:0] slice_sign [SLICES];
  logic [SLICES-1:0] rd_pop;
  logic [SLICES-1:0] rd_sf_start;
  logic [SLICES-1:0] rd_half;

  for (genvar k = 0; k < SLICES; k++) begin : gen_column
    slice_distribution u_distribution (
      .clk                (core_clk),
      .reset_n            (slice_reset_n[k]),
      .in_active          (aligned_active),
      .in_valid           (aligned_valid),
      .in_sf_start        (aligned_sf_start),
      .in_half            (aligned_half),
      .in_amp             (input_amp[k*AMP_BITS +: AMP_BITS]),
      .in_sign            (input_sign[k*DIMS +: DIMS]),
      .pop_request        (pop_request[k]),
      .read_start_request (read_start_request),
      .read_half          (read_half),
      .sym_active         (sym_active[k]),
      .sym_valid          (slice_valid[k]),
      .sym_sf_start       (sym_sf_start[k]),
      .sym_half           (sym_half[k]),
      .sym_amp            (slice_amp[k]),
      .sym_sign           (slice_sign[k]),
      .rd_pop             (rd_pop[k]),
      .rd_sf_start        (rd_sf_start[k]),
      .rd_half            (rd_half[k])
    );
  end

  // slices
  logic [SLICES-1:0] sts_parse_error;
  logic [SLICES-1:0] sts_lost_word;
  logic [SLICES-1:0] sts_short_frame;

  demap_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_reset_n[0]),
    .sym_active      (sym_active[0]),
    .sym_valid       (slice_valid[0]),
    .sym_sf_start    (sym_sf_start[0]),
    .sym_half        (sym_half[0]),
    .sym_amp         (slice_amp[0]),
    .sym_sign        (slice_sign[0]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[0]),
    .rd_sf_start     (rd_sf_start[0]),
    .rd_half         (rd_half[0]),
    .rd_pop          (rd_pop[0]),
    .rd_data         (rd_data[0*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[0]),
    .sts_parse_error (sts_parse_error[0]),
    .sts_lost_word   (sts_lost_word[0]),
    .sts_short_frame (sts_short_frame[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_reset_n[1]),
    .sym_active      (sym_active[1]),
    .sym_valid       (slice_valid[1]),
    .sym_sf_start    (sym_sf_start[1]),
    .sym_half        (sym_half[1]),
    .sym_amp         (slice_amp[1]),
    .sym_sign        (slice_sign[1]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[1]),
    .rd_sf_start     (rd_sf_start[1]),
    .rd_half         (rd_half[1]),
    .rd_pop          (rd_pop[1]),
    .rd_data         (rd_data[1*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[1]),
    .sts_parse_error (sts_parse_error[1]),
    .sts_lost_word   (sts_lost_word[1]),
    .sts_short_frame (sts_short_frame[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_reset_n[2]),
    .sym_active      (sym_active[2]),
    .sym_valid       (slice_valid[2]),
    .sym_sf_start    (sym_sf_start[2]),
    .sym_half        (sym_half[2]),
    .sym_amp         (slice_amp[2]),
    .sym_sign        (slice_sign[2]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[2]),
    .rd_sf_start     (rd_sf_start[2]),
    .rd_half         (rd_half[2]),
    .rd_pop          (rd_pop[2]),
    .rd_data         (rd_data[2*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[2]),
    .sts_parse_error (sts_parse_error[2]),
    .sts_lost_word   (sts_lost_word[2]),
    .sts_short_frame (sts_short_frame[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_reset_n[3]),
    .sym_active      (sym_active[3]),
    .sym_valid       (slice_valid[3]),
    .sym_sf_start    (sym_sf_start[3]),
    .sym_half        (sym_half[3]),
    .sym_amp         (slice_amp[3]),
    .sym_sign        (slice_sign[3]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[3]),
    .rd_sf_start     (rd_sf_start[3]),
    .rd_half         (rd_half[3]),
    .rd_pop          (rd_pop[3]),
    .rd_data         (rd_data[3*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[3]),
    .sts_parse_error (sts_parse_error[3]),
    .sts_lost_word   (sts_lost_word[3]),
    .sts_short_frame (sts_short_frame[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_reset_n[4]),
    .sym_active      (sym_active[4]),
    .sym_valid       (slice_valid[4]),
    .sym_sf_start    (sym_sf_start[4]),
    .sym_half        (sym_half[4]),
    .sym_amp         (slice_amp[4]),
    .sym_sign        (slice_sign[4]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[4]),
    .rd_sf_start     (rd_sf_start[4]),
    .rd_half         (rd_half[4]),
    .rd_pop          (rd_pop[4]),
    .rd_data         (rd_data[4*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[4]),
    .sts_parse_error (sts_parse_error[4]),
    .sts_lost_word   (sts_lost_word[4]),
    .sts_short_frame (sts_short_frame[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_reset_n[5]),
    .sym_active      (sym_active[5]),
    .sym_valid       (slice_valid[5]),
    .sym_sf_start    (sym_sf_start[5]),
    .sym_half        (sym_half[5]),
    .sym_amp         (slice_amp[5]),
    .sym_sign        (slice_sign[5]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[5]),
    .rd_sf_start     (rd_sf_start[5]),
    .rd_half         (rd_half[5]),
    .rd_pop          (rd_pop[5]),
    .rd_data         (rd_data[5*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[5]),
    .sts_parse_error (sts_parse_error[5]),
    .sts_lost_word   (sts_lost_word[5]),
    .sts_short_frame (sts_short_frame[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (slice_reset_n[6]),
    .sym_active      (sym_active[6]),
    .sym_valid       (slice_valid[6]),
    .sym_sf_start    (sym_sf_start[6]),
    .sym_half        (sym_half[6]),
    .sym_amp         (slice_amp[6]),
    .sym_sign        (slice_sign[6]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[6]),
    .rd_sf_start     (rd_sf_start[6]),
    .rd_half         (rd_half[6]),
    .rd_pop          (rd_pop[6]),
    .rd_data         (rd_data[6*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[6]),
    .sts_parse_error (sts_parse_error[6]),
    .sts_lost_word   (sts_lost_word[6]),
    .sts_short_frame (sts_short_frame[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  demap_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (slice_reset_n[7]),
    .sym_active      (sym_active[7]),
    .sym_valid       (slice_valid[7]),
    .sym_sf_start    (sym_sf_start[7]),
    .sym_half        (sym_half[7]),
    .sym_amp         (slice_amp[7]),
    .sym_sign        (slice_sign[7]),
    .cfg_codebook    (cfg_codebook),
    .cfg_words       (cfg_words),
    .cfg_parity      (cfg_parity),
    .cfg_restart     (cfg_restart[7]),
    .rd_sf_start     (rd_sf_start[7]),
    .rd_half         (rd_half[7]),
    .rd_pop          (rd_pop[7]),
    .rd_data         (rd_data[7*WORD_BITS +: WORD_BITS]),
    .rd_valid        (rd_valid[7]),
    .sts_parse_error (sts_parse_error[7]),
    .sts_lost_word   (sts_lost_word[7]),
    .sts_short_frame (sts_short_frame[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // own chains
  assign scan_out[SLICES*SLICE_SCAN_CHAINS +: TOP_OWN_SCAN_CHAINS] = '0;

  // status
  status_counters u_status (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .held_reset_n       (held_reset_n),
    .axi_reset          (axi_reset),
    .parse_error        (sts_parse_error),
    .lost_word          (sts_lost_word),
    .short_frame        (sts_short_frame),
    .aligner_locked     (locked),
    .aligner_superframe (superframe_toggle),
    .counter_clear      (counter_clear),
    .status_clear       (status_clear),
    .locked             (status_locked),
    .sticky             (status_sticky),
    .parse_errors       (parse_errors),
    .lost_words         (lost_words),
    .short_frames       (short_frames),
    .superframes        (superframes)
  );

  // alarms
  alarm_outputs u_alarms (
    .axi_aclk        (axi_aclk),
    .axi_aresetn     (axi_aresetn),
    .status_lof      (status_sticky[1]),
    .status_parse    (status_sticky[2]),
    .status_lost     (status_sticky[3]),
    .alarm_mask      (alarm_mask),
    .alarm_lof       (alarm_lof),
    .alarm_parse     (alarm_parse),
    .alarm_lost_word (alarm_lost_word)
  );

endmodule
