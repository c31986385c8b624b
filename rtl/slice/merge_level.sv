// One level of a compaction tree: each pair of parts joined, second after first
module merge_level #(
  parameter int NODES = 1,
  parameter int PART_BITS = 1,
  parameter int PART_LENGTH_BITS = 1,
  parameter int BITS = 2,
  parameter int LENGTH_BITS = 2
) (
  input  logic [2*NODES-1:0][PART_BITS-1:0] part_data,
  input  logic [2*NODES-1:0][PART_LENGTH_BITS-1:0] part_length,
  output logic [NODES-1:0][BITS-1:0] data,
  output logic [NODES-1:0][LENGTH_BITS-1:0] length
);

  // Parts are zero above their length and a node's total never exceeds BITS,
  // so the shifted second part can be cut to BITS and joined with an OR.
  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic [BITS-1:0] first;
    logic [BITS-1:0] second;
    assign first = BITS'(part_data[2*node]);
    assign second = BITS'(part_data[2*node+1]);
    assign data[node] = first | (second << part_length[2*node]);
    assign length[node] = LENGTH_BITS'(part_length[2*node]) + LENGTH_BITS'(part_length[2*node+1]);
  end

endmodule
