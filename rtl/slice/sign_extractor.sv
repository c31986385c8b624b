// Data signs of one carried cycle, compacted in dimension order in step with
// the group and segment stages of the payload compactor
module sign_extractor
  import demap_pkg::DIMS;
(
  input  logic clk,
  input  logic [DIMS-1:0] carried_sign,
  input  logic [1:0] carried_quarter,
  input  logic [4*DIMS-1:0] parity,
  output logic [DIMS-1:0] sign_data,
  output logic [$clog2(DIMS+1)-1:0] sign_length
);

  logic [DIMS-1:0] data_sign;
  logic [DIMS-1:0] kept_sign;

  // parity quarter of this cycle
  always_comb begin
    data_sign = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (carried_quarter == 2'(quarter)) begin
        data_sign = ~parity[DIMS*quarter+:DIMS];
      end
    end
  end

  assign kept_sign = carried_sign & data_sign;

  // pairs to octets
  logic [31:0][1:0] pair_data;
  logic [31:0][1:0] pair_length;
  logic [15:0][3:0] group_data;
  logic [15:0][2:0] group_length;
  logic [7:0][7:0] octet_data;
  logic [7:0][3:0] octet_length;

  merge_level #(
    .NODES(32),
    .PART_BITS(1),
    .PART_LENGTH_BITS(1),
    .BITS(2),
    .LENGTH_BITS(2)
  ) u_pairs (
    .part_data(kept_sign),
    .part_length(data_sign),
    .data(pair_data),
    .length(pair_length)
  );

  merge_level #(
    .NODES(16),
    .PART_BITS(2),
    .PART_LENGTH_BITS(2),
    .BITS(4),
    .LENGTH_BITS(3)
  ) u_groups (
    .part_data(pair_data),
    .part_length(pair_length),
    .data(group_data),
    .length(group_length)
  );

  merge_level #(
    .NODES(8),
    .PART_BITS(4),
    .PART_LENGTH_BITS(3),
    .BITS(8),
    .LENGTH_BITS(4)
  ) u_octets (
    .part_data(group_data),
    .part_length(group_length),
    .data(octet_data),
    .length(octet_length)
  );

  // octet stage
  logic [7:0][7:0] octet_data_q;
  logic [7:0][3:0] octet_length_q;

  always_ff @(posedge clk) begin
    octet_data_q <= octet_data;
    octet_length_q <= octet_length;
  end

  // segments and halves
  logic [3:0][15:0] segment_data;
  logic [3:0][4:0] segment_length;
  logic [1:0][31:0] half_data;
  logic [1:0][5:0] half_length;

  merge_level #(
    .NODES(4),
    .PART_BITS(8),
    .PART_LENGTH_BITS(4),
    .BITS(16),
    .LENGTH_BITS(5)
  ) u_segments (
    .part_data(octet_data_q),
    .part_length(octet_length_q),
    .data(segment_data),
    .length(segment_length)
  );

  merge_level #(
    .NODES(2),
    .PART_BITS(16),
    .PART_LENGTH_BITS(5),
    .BITS(32),
    .LENGTH_BITS(6)
  ) u_halves (
    .part_data(segment_data),
    .part_length(segment_length),
    .data(half_data),
    .length(half_length)
  );

  // half stage
  logic [1:0][31:0] half_data_q;
  logic [1:0][5:0] half_length_q;

  always_ff @(posedge clk) begin
    half_data_q <= half_data;
    half_length_q <= half_length;
  end

  // whole cycle
  merge_level #(
    .NODES(1),
    .PART_BITS(32),
    .PART_LENGTH_BITS(6),
    .BITS(DIMS),
    .LENGTH_BITS($clog2(DIMS+1))
  ) u_cycle (
    .part_data(half_data_q),
    .part_length(half_length_q),
    .data(sign_data),
    .length(sign_length)
  );

endmodule
