// Word packer of one slice.
// The fill stage keeps the bit count of the open word and the word count of the
// superframe, and decides whether a cycle completes a word and whether that word
// is kept. The word stage rotates the amplitude payload to the fill position and
// the signs behind it, takes the low bits of the open word from the accumulator,
// and leaves the bits that spill past bit 255 in the accumulator as the next word.
module word_packer
  import demap_pkg::DIMS, demap_pkg::LONGEST, demap_pkg::WORD_BITS, demap_pkg::WORD_COUNT_BITS;
#(
  localparam int AMP_PAYLOAD_BITS = DIMS + LONGEST + (DIMS - 1) / LONGEST
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic [WORD_COUNT_BITS-1:0] cfg_words,
  input  logic compact_append,
  input  logic compact_start,
  input  logic compact_half,
  input  logic [AMP_PAYLOAD_BITS-1:0] amp_data,
  input  logic [$clog2(AMP_PAYLOAD_BITS+1)-1:0] amp_length,
  input  logic [DIMS-1:0] sign_data,
  input  logic [$clog2(DIMS+1)-1:0] sign_length,
  output logic word_valid,
  output logic [WORD_BITS-1:0] word_data,
  output logic [WORD_COUNT_BITS-1:0] word_index,
  output logic word_half,
  output logic sf_begin,
  output logic sf_begin_half,
  output logic busy
);

  localparam int FILL_BITS = $clog2(WORD_BITS);

  logic [FILL_BITS-1:0] fill;
  logic [WORD_COUNT_BITS-1:0] word_count;
  logic frame_half;
  logic [FILL_BITS-1:0] cycle_length;
  logic [FILL_BITS:0] fill_sum;
  logic complete;
  logic keep;

  // A cycle adds fewer bits than a word, so it completes at most one word.
  assign cycle_length = FILL_BITS'(amp_length) + FILL_BITS'(sign_length);
  assign fill_sum = {1'b0, fill} + {1'b0, cycle_length};
  assign complete = fill_sum[FILL_BITS];
  assign keep = complete & (word_count < cfg_words);

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      fill <= '0;
      word_count <= '0;
    end else if (compact_start) begin
      fill <= '0;
      word_count <= '0;
    end else if (compact_append) begin
      fill <= fill_sum[FILL_BITS-1:0];
      if (keep) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compact_start) begin
      frame_half <= compact_half;
    end
  end

  // fill stage
  logic pack_append;
  logic pack_keep;
  logic pack_start;
  logic pack_complete;
  logic pack_half;
  logic pack_start_half;
  logic [WORD_COUNT_BITS-1:0] pack_index;
  logic [FILL_BITS-1:0] pack_fill;
  logic [FILL_BITS-1:0] pack_sign_fill;
  logic [AMP_PAYLOAD_BITS-1:0] pack_amp;
  logic [DIMS-1:0] pack_sign;

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      pack_append <= 1'b0;
      pack_keep <= 1'b0;
      pack_start <= 1'b0;
    end else begin
      pack_append <= compact_append;
      pack_keep <= compact_append & keep;
      pack_start <= compact_start;
    end
  end

  always_ff @(posedge clk) begin
    pack_complete <= complete;
    pack_half <= frame_half;
    pack_start_half <= compact_half;
    pack_index <= word_count;
    pack_fill <= fill;
    pack_sign_fill <= fill + FILL_BITS'(amp_length);
    pack_amp <= amp_data;
    pack_sign <= sign_data;
  end

  // payload rotated to the fill position
  logic [FILL_BITS:0][WORD_BITS-1:0] amp_rotation;
  logic [FILL_BITS:0][WORD_BITS-1:0] sign_rotation;
  logic [WORD_BITS-1:0] merged;
  logic [WORD_BITS-1:0] low;
  logic [WORD_BITS-1:0] word;
  logic [WORD_BITS-1:0] accumulator;

  assign amp_rotation[0] = WORD_BITS'(pack_amp);
  assign sign_rotation[0] = WORD_BITS'(pack_sign);

  for (genvar stage = 0; stage < FILL_BITS; stage++) begin : g_rotate
    localparam int STEP = 1 << stage;
    assign amp_rotation[stage+1] = pack_fill[stage] ? {amp_rotation[stage][WORD_BITS-STEP-1:0], amp_rotation[stage][WORD_BITS-1:WORD_BITS-STEP]} : amp_rotation[stage];
    assign sign_rotation[stage+1] = pack_sign_fill[stage] ? {sign_rotation[stage][WORD_BITS-STEP-1:0], sign_rotation[stage][WORD_BITS-1:WORD_BITS-STEP]} : sign_rotation[stage];
  end

  assign merged = amp_rotation[FILL_BITS] | sign_rotation[FILL_BITS];

  // open word: bits below the fill from the accumulator
  assign low = ~({WORD_BITS{1'b1}} << pack_fill);
  assign word = (accumulator & low) | (merged & ~low);

  // Word stage. After a complete word the accumulator takes the whole rotated
  // payload. Only the bits that wrapped below the new fill count, and the
  // select above masks the rest.
  always_ff @(posedge clk) begin
    if (pack_append) begin
      accumulator <= pack_complete ? merged : word;
    end
    if (pack_keep) begin
      word_data <= word;
    end
  end

  // The start is shown one clock after the word stage, so sf_begin never shares
  // a clock with a word of the superframe before it.
  logic begin_pending;
  logic begin_pending_half;

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      word_valid <= 1'b0;
      word_index <= '0;
      word_half <= 1'b0;
      begin_pending <= 1'b0;
      begin_pending_half <= 1'b0;
      sf_begin <= 1'b0;
      sf_begin_half <= 1'b0;
    end else begin
      word_valid <= pack_keep;
      if (pack_keep) begin
        word_index <= pack_index;
        word_half <= pack_half;
      end
      begin_pending <= pack_start;
      if (pack_start) begin
        begin_pending_half <= pack_start_half;
      end
      sf_begin <= begin_pending;
      if (begin_pending) begin
        sf_begin_half <= begin_pending_half;
      end
    end
  end

  assign busy = pack_append | pack_start | word_valid | begin_pending | sf_begin;

endmodule
