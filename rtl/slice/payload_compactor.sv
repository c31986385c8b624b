// Amplitude payload compaction of one carried cycle.
// The group entry offsets mark the codeword starts, every start gives its
// payload bits in stream order, and a binary tree joins them in position order
// into one field that starts at bit 0. Fill codewords carry a single 0, so
// only head codewords put ones into the field.
module payload_compactor
  import demap_pkg::DIMS, demap_pkg::LONGEST;
  import demap_codebook_pkg::KEY_BITS, demap_codebook_pkg::RANK_BITS, demap_codebook_pkg::head_rank, demap_codebook_pkg::head_bits;
#(
  localparam int PAYLOAD_BITS = DIMS + LONGEST + (DIMS - 1) / LONGEST
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic [1:0] codebook,
  input  logic carried_append,
  input  logic carried_start,
  input  logic carried_half,
  input  logic [DIMS/4-1:0][$clog2(LONGEST)-1:0] carried_entry,
  input  logic [2*(DIMS+LONGEST-1)-1:0] carried_amp,
  output logic compact_append,
  output logic compact_start,
  output logic compact_half,
  output logic [PAYLOAD_BITS-1:0] amp_data,
  output logic [$clog2(PAYLOAD_BITS+1)-1:0] amp_length,
  output logic busy
);

  // most payload bits that the codewords starting in a block of positions carry
  function automatic int span_bits(input int positions);
    return positions + LONGEST + (positions - 1) / LONGEST;
  endfunction

  function automatic int length_bits(input int positions);
    return $clog2(span_bits(positions) + 1);
  endfunction

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = DIMS / GROUP_SIZE;
  localparam int ITEM_BITS = span_bits(1);

  // head payload in stream order: a 1, then the rank most significant bit first
  function automatic logic [ITEM_BITS-1:0] head_payload(input logic [KEY_BITS-1:0] key,
                                                        input logic [1:0] selected);
    logic [RANK_BITS:0] lookup;
    logic [ITEM_BITS-1:0] item;
    lookup = head_rank(key);
    item = '0;
    item[0] = 1'b1;
    for (int book = 0; book < 4; book++) begin
      if (selected == 2'(book)) begin
        for (int index = 1; index < head_bits(2'(book)); index++) begin
          item[index] = lookup[head_bits(2'(book))-1-index];
        end
      end
    end
    return item;
  endfunction

  logic [DIMS-1:0] long_start;
  logic [DIMS-1:0] start_mark;
  logic [DIMS-1:0][ITEM_BITS-1:0] item_data;
  logic [DIMS-1:0][length_bits(1)-1:0] item_length;

  // codeword starts
  for (genvar position = 0; position < DIMS; position++) begin : g_long
    assign long_start[position] = carried_amp[2*position+:2] != 2'd0;
  end

  always_comb begin
    int next;
    start_mark = '0;
    for (int group = 0; group < GROUPS; group++) begin
      next = int'(carried_entry[group]);
      for (int offset = 0; offset < GROUP_SIZE; offset++) begin
        if (next == offset) begin
          start_mark[GROUP_SIZE*group+offset] = 1'b1;
          next = offset + (long_start[GROUP_SIZE*group+offset] ? LONGEST : 1);
        end
      end
    end
  end

  // codeword payloads
  for (genvar position = 0; position < DIMS; position++) begin : g_item
    logic [ITEM_BITS-1:0] payload;
    assign payload = head_payload(carried_amp[2*position+:KEY_BITS], codebook);
    assign item_data[position] = (start_mark[position] & long_start[position]) ? payload : '0;
    always_comb begin
      if (!start_mark[position]) begin
        item_length[position] = '0;
      end else if (long_start[position]) begin
        item_length[position] = length_bits(1)'(head_bits(codebook));
      end else begin
        item_length[position] = length_bits(1)'(1);
      end
    end
  end

  // pairs and groups
  logic [31:0][span_bits(2)-1:0] pair_data;
  logic [31:0][length_bits(2)-1:0] pair_length;
  logic [15:0][span_bits(4)-1:0] group_data;
  logic [15:0][length_bits(4)-1:0] group_length;

  merge_level #(
    .NODES(32),
    .PART_BITS(ITEM_BITS),
    .PART_LENGTH_BITS(length_bits(1)),
    .BITS(span_bits(2)),
    .LENGTH_BITS(length_bits(2))
  ) u_pairs (
    .part_data(item_data),
    .part_length(item_length),
    .data(pair_data),
    .length(pair_length)
  );

  merge_level #(
    .NODES(16),
    .PART_BITS(span_bits(2)),
    .PART_LENGTH_BITS(length_bits(2)),
    .BITS(span_bits(4)),
    .LENGTH_BITS(length_bits(4))
  ) u_groups (
    .part_data(pair_data),
    .part_length(pair_length),
    .data(group_data),
    .length(group_length)
  );

  // group stage
  logic [15:0][span_bits(4)-1:0] group_data_q;
  logic [15:0][length_bits(4)-1:0] group_length_q;
  logic group_append;
  logic group_start;
  logic group_half;

  always_ff @(posedge clk) begin
    group_data_q <= group_data;
    group_length_q <= group_length;
    group_half <= carried_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      group_append <= 1'b0;
      group_start <= 1'b0;
    end else begin
      group_append <= carried_append;
      group_start <= carried_start;
    end
  end

  // octets and segments
  logic [7:0][span_bits(8)-1:0] octet_data;
  logic [7:0][length_bits(8)-1:0] octet_length;
  logic [3:0][span_bits(16)-1:0] segment_data;
  logic [3:0][length_bits(16)-1:0] segment_length;

  merge_level #(
    .NODES(8),
    .PART_BITS(span_bits(4)),
    .PART_LENGTH_BITS(length_bits(4)),
    .BITS(span_bits(8)),
    .LENGTH_BITS(length_bits(8))
  ) u_octets (
    .part_data(group_data_q),
    .part_length(group_length_q),
    .data(octet_data),
    .length(octet_length)
  );

  merge_level #(
    .NODES(4),
    .PART_BITS(span_bits(8)),
    .PART_LENGTH_BITS(length_bits(8)),
    .BITS(span_bits(16)),
    .LENGTH_BITS(length_bits(16))
  ) u_segments (
    .part_data(octet_data),
    .part_length(octet_length),
    .data(segment_data),
    .length(segment_length)
  );

  // segment stage
  logic [3:0][span_bits(16)-1:0] segment_data_q;
  logic [3:0][length_bits(16)-1:0] segment_length_q;

  always_ff @(posedge clk) begin
    segment_data_q <= segment_data;
    segment_length_q <= segment_length;
    compact_half <= group_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      compact_append <= 1'b0;
      compact_start <= 1'b0;
    end else begin
      compact_append <= group_append;
      compact_start <= group_start;
    end
  end

  // halves and the whole cycle
  logic [1:0][span_bits(32)-1:0] half_data;
  logic [1:0][length_bits(32)-1:0] half_length;

  merge_level #(
    .NODES(2),
    .PART_BITS(span_bits(16)),
    .PART_LENGTH_BITS(length_bits(16)),
    .BITS(span_bits(32)),
    .LENGTH_BITS(length_bits(32))
  ) u_halves (
    .part_data(segment_data_q),
    .part_length(segment_length_q),
    .data(half_data),
    .length(half_length)
  );

  merge_level #(
    .NODES(1),
    .PART_BITS(span_bits(32)),
    .PART_LENGTH_BITS(length_bits(32)),
    .BITS(PAYLOAD_BITS),
    .LENGTH_BITS($clog2(PAYLOAD_BITS+1))
  ) u_cycle (
    .part_data(half_data),
    .part_length(half_length),
    .data(amp_data),
    .length(amp_length)
  );

  assign busy = group_append | group_start | compact_append | compact_start;

endmodule
