// Start resolution of one decoded cycle, before the parse carry is known.
// Each group of four positions is reduced to a map from its entry offset to the
// offset at which the next group is entered, with a flag for a bad start on the
// way. A prefix tree composes the sixteen maps, so that for every cycle entry
// offset we register the entry offset of each group, the exit offset into the
// next cycle and whether the cycle hits a bad start.
module start_resolver
  import demap_pkg::DIMS, demap_pkg::AMP_BITS, demap_pkg::LONGEST;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic decoded_valid,
  input  logic decoded_start,
  input  logic decoded_half,
  input  logic [AMP_BITS-1:0] decoded_amp,
  input  logic [DIMS-1:0] decoded_error,
  output logic table_valid,
  output logic table_start,
  output logic table_half,
  output logic [LONGEST-1:0][$clog2(LONGEST)-1:0] exit_offset,
  output logic [LONGEST-1:0] exit_error,
  output logic [DIMS/4-1:1][LONGEST-1:0][$clog2(LONGEST)-1:0] group_entry,
  output logic busy
);

  localparam int ENTRY_BITS = $clog2(LONGEST);
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = DIMS / GROUP_SIZE;
  localparam int LEVELS = $clog2(GROUPS);

  logic [DIMS-1:0] long_start;
  logic [ENTRY_BITS-1:0] prefix_exit [GROUPS][ENTRIES];
  logic prefix_error [GROUPS][ENTRIES];

  // head codewords take LONGEST positions, fills one
  for (genvar position = 0; position < DIMS; position++) begin : g_long
    assign long_start[position] = decoded_amp[2*position+:2] != 2'd0;
  end

  // Group maps, then a prefix tree: after level k every group holds the map
  // of all groups from the start of the cycle up to and including itself.
  always_comb begin
    // maps padded to a power of two; entries past LONGEST-1 start at zero
    logic [ENTRY_BITS-1:0] level_exit [LEVELS+1][GROUPS][ENTRIES];
    logic level_error [LEVELS+1][GROUPS][ENTRIES];
    logic [LEVELS-1:0] partner;
    logic [ENTRY_BITS-1:0] middle;
    int next;
    logic hit;

    for (int group = 0; group < GROUPS; group++) begin
      for (int entry = LONGEST; entry < ENTRIES; entry++) begin
        level_exit[0][group][entry] = '0;
        level_error[0][group][entry] = 1'b0;
      end
      for (int entry = 0; entry < LONGEST; entry++) begin
        next = entry;
        hit = 1'b0;
        for (int offset = 0; offset < GROUP_SIZE; offset++) begin
          if (next == offset) begin
            hit = hit | decoded_error[GROUP_SIZE*group+offset];
            next = offset + (long_start[GROUP_SIZE*group+offset] ? LONGEST : 1);
          end
        end
        level_exit[0][group][entry] = ENTRY_BITS'(next - GROUP_SIZE);
        level_error[0][group][entry] = hit;
      end
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < GROUPS; group++) begin
        partner = LEVELS'(((group >> level) << level) - 1);
        for (int entry = 0; entry < ENTRIES; entry++) begin
          if (((group >> level) & 1) != 0) begin
            middle = level_exit[level][partner][entry];
            level_exit[level+1][group][entry] = level_exit[level][group][middle];
            level_error[level+1][group][entry] = level_error[level][partner][entry] | level_error[level][group][middle];
          end else begin
            level_exit[level+1][group][entry] = level_exit[level][group][entry];
            level_error[level+1][group][entry] = level_error[level][group][entry];
          end
        end
      end
    end

    prefix_exit = level_exit[LEVELS];
    prefix_error = level_error[LEVELS];
  end

  // table stage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LONGEST; entry++) begin
      exit_offset[entry] <= prefix_exit[GROUPS-1][entry];
      exit_error[entry] <= prefix_error[GROUPS-1][entry];
      for (int group = 1; group < GROUPS; group++) begin
        group_entry[group][entry] <= prefix_exit[group-1][entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      table_valid <= 1'b0;
      table_start <= 1'b0;
    end else begin
      table_valid <= decoded_valid;
      table_start <= decoded_start;
    end
  end

  always_ff @(posedge clk) begin
    table_half <= decoded_half;
  end

  assign busy = table_valid | table_start;

endmodule
