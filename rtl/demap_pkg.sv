// Shared sizes of the demapper
package demap_pkg;

  // framing
  localparam int SLICES = 8;
  localparam int DIMS = 64;
  localparam int AMP_BITS = 2 * DIMS;
  localparam int SF_CYCLES = 256;
  localparam int LAST_PAYLOAD_CYCLE = SF_CYCLES - 1;

  // codewords
  localparam int LONGEST = demap_codebook_pkg::LONGEST;
  localparam int CODEBOOKS = 4;

  // words and buffer
  localparam int WORD_BITS = 256;
  localparam int MAX_WORDS = 96;
  localparam int WORD_COUNT_BITS = 7;
  localparam int HALF_WORDS = 128;
  localparam int RAM_ADDR_BITS = 8;
  localparam int LANES = 3;

  // alignment word, compared as {sign[63:0], amp[127:0]}
  localparam logic [AMP_BITS-1:0] ALIGN_AMP = 128'hae822674_121e4f14_ad8a8a93_0c0041f4;
  localparam logic [DIMS-1:0] ALIGN_SIGN = 64'h8f9c1493_725652af;
  localparam int ALIGN_ERRORS = 3;
  localparam int LOCK_MISSES = 4;
  localparam int CARRIER_TIMEOUT = 512;

  // gearbox schedule against the slice read port
  localparam int READ_START_DELAY = 32;
  localparam int FIRST_POP_DELAY = 8;

  // scan
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_OWN_SCAN_CHAINS = 28;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
