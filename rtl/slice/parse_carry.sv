// Parse carry, the only loop of the slice datapath.
// The carry holds the entry offset into the next cycle, the parity quarter and
// the error state. Each decoded cycle moves it on by one lookup in the table of
// the start resolver, and the same register picks that cycle's group entries
// for compaction. A superframe start, travelling in the slot of its alignment
// cycle, restarts the carry after the cycle that shares its slot.
module parse_carry
  import demap_pkg::DIMS, demap_pkg::LONGEST;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic restart,
  input  logic table_valid,
  input  logic table_start,
  input  logic table_half,
  input  logic [LONGEST-1:0][$clog2(LONGEST)-1:0] exit_offset,
  input  logic [LONGEST-1:0] exit_error,
  input  logic [DIMS/4-1:1][LONGEST-1:0][$clog2(LONGEST)-1:0] group_entry,
  output logic carried_append,
  output logic carried_start,
  output logic carried_half,
  output logic [1:0] carried_quarter,
  output logic [DIMS/4-1:0][$clog2(LONGEST)-1:0] carried_entry,
  output logic parse_error,
  output logic busy
);

  localparam int ENTRY_BITS = $clog2(LONGEST);
  localparam int ENTRIES = 1 << ENTRY_BITS;
  localparam int GROUPS = DIMS / 4;

  // Tables padded to a power of two. The entry offset never passes LONGEST-1,
  // but the padding keeps the netlist's value defined there.
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] exit_offset_table;
  logic [ENTRIES-1:0] exit_error_table;
  logic [GROUPS-1:1][ENTRIES-1:0][ENTRY_BITS-1:0] group_entry_table;

  always_comb begin
    exit_offset_table = '0;
    exit_error_table = '0;
    group_entry_table = '0;
    exit_offset_table[LONGEST-1:0] = exit_offset;
    exit_error_table[LONGEST-1:0] = exit_error;
    for (int group = 1; group < GROUPS; group++) begin
      group_entry_table[group][LONGEST-1:0] = group_entry[group];
    end
  end

  logic [ENTRY_BITS-1:0] entry;
  logic [1:0] quarter;
  logic error_state;
  logic armed;
  logic cycle_error;
  logic exit_armed;

  assign cycle_error = table_valid & ~error_state & exit_error_table[entry];

  // Error exit. A restart arms the exit until the next superframe start,
  // whether it comes before or after the error, and a restart in the clock of
  // a start takes effect at that start, since the start clears the arm. An
  // error found in the cycle that shares its slot with the start is set all
  // the same, so it wins.
  assign exit_armed = table_start & (armed | restart);

  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      armed <= 1'b0;
    end else begin
      armed <= ~table_start & (armed | restart);
    end
  end

  // carry
  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      entry <= '0;
      quarter <= '0;
      error_state <= 1'b0;
    end else begin
      if (table_start) begin
        entry <= '0;
        quarter <= '0;
      end else if (table_valid) begin
        entry <= exit_offset_table[entry];
        quarter <= quarter + 2'd1;
      end
      error_state <= cycle_error | (error_state & ~exit_armed);
    end
  end

  // carry stage
  always_ff @(posedge clk) begin
    if (!rst_n || !in_active) begin
      carried_append <= 1'b0;
      carried_start <= 1'b0;
      parse_error <= 1'b0;
    end else begin
      carried_append <= table_valid & ~error_state & ~exit_error_table[entry];
      carried_start <= table_start;
      parse_error <= cycle_error;
    end
  end

  always_ff @(posedge clk) begin
    carried_half <= table_half;
    carried_quarter <= quarter;
    carried_entry[0] <= entry;
    for (int group = 1; group < GROUPS; group++) begin
      carried_entry[group] <= group_entry_table[group][entry];
    end
  end

  assign busy = error_state | carried_append | carried_start | parse_error;

endmodule
