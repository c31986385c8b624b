// Parse and pack datapath of one slice.
// Each payload cycle is decoded with the lookahead of its successor, resolved
// for every entry offset, fixed by the one-clock parse carry, compacted with its
// data signs and appended to the word packer. The superframe start travels with
// the slot of its alignment cycle, behind the last payload cycle that shares it.
module slice_datapath
  import demap_pkg::DIMS, demap_pkg::AMP_BITS, demap_pkg::LONGEST, demap_pkg::WORD_BITS, demap_pkg::WORD_COUNT_BITS;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic in_valid,
  input  logic in_sf_start,
  input  logic in_half,
  input  logic [AMP_BITS-1:0] in_amp,
  input  logic [DIMS-1:0] in_sign,
  input  logic [1:0] cfg_codebook,
  input  logic [WORD_COUNT_BITS-1:0] cfg_words,
  input  logic [4*DIMS-1:0] cfg_parity,
  input  logic restart,
  output logic word_valid,
  output logic [WORD_BITS-1:0] word_data,
  output logic [WORD_COUNT_BITS-1:0] word_index,
  output logic word_half,
  output logic sf_begin,
  output logic sf_begin_half,
  output logic parse_error,
  output logic busy
);

  localparam int ENTRY_BITS = $clog2(LONGEST);
  localparam int GROUPS = DIMS / 4;
  localparam int WINDOW_BITS = 2 * (DIMS + LONGEST - 1);
  localparam int AMP_PAYLOAD_BITS = DIMS + LONGEST + (DIMS - 1) / LONGEST;

  // window
  logic decode_valid;
  logic decode_last;
  logic frame_start;
  logic frame_half;
  logic [WINDOW_BITS-1:0] window_amp;
  logic [DIMS-1:0] window_sign;
  logic window_busy;

  symbol_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .in_active(in_active),
    .in_valid(in_valid),
    .in_sf_start(in_sf_start),
    .in_half(in_half),
    .in_amp(in_amp),
    .in_sign(in_sign),
    .decode_valid(decode_valid),
    .decode_last(decode_last),
    .frame_start(frame_start),
    .frame_half(frame_half),
    .window_amp(window_amp),
    .window_sign(window_sign),
    .busy(window_busy)
  );

  // codeword decoders
  logic [DIMS-1:0] position_error;

  for (genvar position = 0; position < DIMS; position++) begin : g_decoder
    logic head;
    logic match;
    logic overrun;

    codeword_decoder u_decoder (
      .key(window_amp[2*position+:2*LONGEST]),
      .codebook(cfg_codebook),
      .head(head),
      .match(match)
    );

    // in the last payload cycle a head start past this point runs off the superframe
    if (position > DIMS - LONGEST) begin : g_tail
      assign overrun = decode_last;
    end else begin : g_body
      assign overrun = 1'b0;
    end

    assign position_error[position] = head ? (~match | overrun) : 1'b0;
  end

  // decode stage
  logic decoded_valid;
  logic decoded_start;
  logic decoded_half;
  logic [DIMS-1:0] decoded_error;
  logic [WINDOW_BITS-1:0] decoded_amp;
  logic [DIMS-1:0] decoded_sign;

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      decoded_valid <= 1'b0;
      decoded_start <= 1'b0;
    end else begin
      decoded_valid <= decode_valid;
      decoded_start <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    decoded_half <= frame_half;
    decoded_error <= position_error;
    decoded_amp <= window_amp;
    decoded_sign <= window_sign;
  end

  // start resolution
  logic table_valid;
  logic table_start;
  logic table_half;
  logic [LONGEST-1:0][ENTRY_BITS-1:0] exit_offset;
  logic [LONGEST-1:0] exit_error;
  logic [GROUPS-1:1][LONGEST-1:0][ENTRY_BITS-1:0] group_entry;
  logic resolver_busy;

  start_resolver u_resolver (
    .clk(clk),
    .rst_n(rst_n),
    .in_active(in_active),
    .decoded_valid(decoded_valid),
    .decoded_start(decoded_start),
    .decoded_half(decoded_half),
    .decoded_amp(decoded_amp[AMP_BITS-1:0]),
    .decoded_error(decoded_error),
    .table_valid(table_valid),
    .table_start(table_start),
    .table_half(table_half),
    .exit_offset(exit_offset),
    .exit_error(exit_error),
    .group_entry(group_entry),
    .busy(resolver_busy)
  );

  logic [WINDOW_BITS-1:0] table_amp;
  logic [DIMS-1:0] table_sign;

  always_ff @(posedge clk) begin
    table_amp <= decoded_amp;
    table_sign <= decoded_sign;
  end

  // parse carry
  logic carried_append;
  logic carried_start;
  logic carried_half;
  logic [1:0] carried_quarter;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] carried_entry;
  logic carry_busy;

  parse_carry u_carry (
    .clk(clk),
    .rst_n(rst_n),
    .in_active(in_active),
    .restart(restart),
    .table_valid(table_valid),
    .table_start(table_start),
    .table_half(table_half),
    .exit_offset(exit_offset),
    .exit_error(exit_error),
    .group_entry(group_entry),
    .carried_append(carried_append),
    .carried_start(carried_start),
    .carried_half(carried_half),
    .carried_quarter(carried_quarter),
    .carried_entry(carried_entry),
    .parse_error(parse_error),
    .busy(carry_busy)
  );

  logic [WINDOW_BITS-1:0] carried_amp;
  logic [DIMS-1:0] carried_sign;

  always_ff @(posedge clk) begin
    carried_amp <= table_amp;
    carried_sign <= table_sign;
  end

  // compaction
  logic compact_append;
  logic compact_start;
  logic compact_half;
  logic [AMP_PAYLOAD_BITS-1:0] amp_data;
  logic [$clog2(AMP_PAYLOAD_BITS+1)-1:0] amp_length;
  logic [DIMS-1:0] sign_data;
  logic [$clog2(DIMS+1)-1:0] sign_length;
  logic compactor_busy;

  payload_compactor u_compactor (
    .clk(clk),
    .rst_n(rst_n),
    .in_active(in_active),
    .codebook(cfg_codebook),
    .carried_append(carried_append),
    .carried_start(carried_start),
    .carried_half(carried_half),
    .carried_entry(carried_entry),
    .carried_amp(carried_amp),
    .compact_append(compact_append),
    .compact_start(compact_start),
    .compact_half(compact_half),
    .amp_data(amp_data),
    .amp_length(amp_length),
    .busy(compactor_busy)
  );

  sign_extractor u_signs (
    .clk(clk),
    .carried_sign(carried_sign),
    .carried_quarter(carried_quarter),
    .parity(cfg_parity),
    .sign_data(sign_data),
    .sign_length(sign_length)
  );

  // words
  logic packer_busy;

  word_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .in_active(in_active),
    .cfg_words(cfg_words),
    .compact_append(compact_append),
    .compact_start(compact_start),
    .compact_half(compact_half),
    .amp_data(amp_data),
    .amp_length(amp_length),
    .sign_data(sign_data),
    .sign_length(sign_length),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .word_half(word_half),
    .sf_begin(sf_begin),
    .sf_begin_half(sf_begin_half),
    .busy(packer_busy)
  );

  // Busy is registered from the next-state view so that it can drive the root
  // clock gate from a single flop. Every control flop clears in a clock with
  // in_active low, so nothing can be held after such a clock.
  logic held;

  assign held = window_busy | decoded_valid | decoded_start | resolver_busy | carry_busy | compactor_busy | packer_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_active & (in_sf_start | held);
    end
  end

endmodule
