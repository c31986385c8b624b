# Top clock tree, then setup and hold repair at the slow and the fast corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)

# settings of the place-and-route tool at hand, which the tools include names
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/top/constraints.tcl
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
top_read_sdc

set reports $results/reports
file mkdir $reports

# room around each cell
# Cells crowd the corridor along the slices' pin edges, where global routing kept one
# gcell edge over its capacity. Two sites of padding on each side spread them enough.
set_placement_padding -global -left $::env(TOP_CELL_PADDING) -right $::env(TOP_CELL_PADDING)
detailed_placement

# clock wires on M5, not the platform's clock estimate
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)

# trees of clk and axi_aclk
# The slices are sinks with the insertion delay that their timing models give, so the
# builder makes their clock pins early by that much and their own flops line up with ours.
# Only the upper half of the tree gets the wide rule. By default the nets into the slices
# took it too, and one of them overflowed the gcell at a slice's clock pin.
clock_tree_synthesis -buf_list [clock_buffer_cells $::env(TOP_CTS_BUFFER_SIZES)] \
  -root_buf BUF$::env(TOP_CTS_ROOT_SIZE)_ASAP7_75t_L \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(TOP_CTS_MAX_SKEW) \
  -apply_ndr $::env(TOP_CTS_NDR)

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/top/slice_clocks.tcl
top_slice_clocks $reports/tree_slice_clocks.txt

# axi_aclk root delay
# The AXI clock is made from clk outside, and its small tree arrives about 200 ps ahead
# of the core tree behind the root gate. Buffers at its port bring its registers to the
# mean arrival at clk's, or every register crossing would need that much hold delay.
set core_arrival [top_mean_arrival clk slow]
set gap [expr {$core_arrival - [top_mean_arrival axi_aclk slow]}]
set step 0.0
set axi_delay_cells 0
while {$gap > $step / 2.0} {
  if {$axi_delay_cells == $::env(TOP_AXI_DELAY_LIMIT)} {
    error "cts: axi_aclk is still $gap ps ahead of clk after $axi_delay_cells buffers"
  }
  insert_buffer -net [get_nets -of_objects [get_ports axi_aclk]] \
    -buffer_cell BUF$::env(TOP_AXI_DELAY_SIZE)_ASAP7_75t_L \
    -buffer_name axi_clock_delay -net_name axi_clock_delay
  incr axi_delay_cells
  estimate_parasitics -placement
  set last_gap $gap
  set gap [expr {$core_arrival - [top_mean_arrival axi_aclk slow]}]
  set step [expr {$last_gap - $gap}]
  if {$step <= 0} {
    error "cts: a buffer at axi_aclk made its tree no later"
  }
}
puts [format "axi_aclk: %d buffers at the port, %.1f ps from clk's mean arrival" $axi_delay_cells $gap]
detailed_placement
estimate_parasitics -placement

# constraints again behind the tree
# The port budgets count from the mean arrival at the registers once clock_tree_built is set.
set ::clock_tree_built 1
top_read_sdc
estimate_parasitics -placement
print_corner_slacks tree

# setup, then hold at both corners
top_keep_port_nets
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set hold_cells [repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_HOLD_MARGIN) \
  {*}$::top_hold_repair_options]

# legal placement
detailed_placement
check_placement -verbose
puts "check_placement: no faults"
global_connect

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/$design.v

estimate_parasitics -placement
source $flow_dir/common/corner_report.tcl
top_slice_clocks $reports/slice_clocks.txt
set summary [open $reports/summary.txt a]
puts $summary "hold_cells_added $hold_cells"
close $summary
