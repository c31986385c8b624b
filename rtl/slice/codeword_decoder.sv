// Codeword match at one amplitude position
module codeword_decoder
  import demap_codebook_pkg::KEY_BITS, demap_codebook_pkg::RANK_BITS, demap_codebook_pkg::head_rank, demap_codebook_pkg::head_in_codebook;
(
  input  logic [KEY_BITS-1:0] key,
  input  logic [1:0] codebook,
  output logic head,
  output logic match
);

  logic [RANK_BITS:0] lookup;
  logic member;

  assign lookup = head_rank(key);
  assign member = lookup[RANK_BITS] & head_in_codebook(codebook, lookup[RANK_BITS-1:0]);
  assign head = key[1:0] != 2'd0;
  assign match = ~head | member;

endmodule
