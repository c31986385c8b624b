# Slice clock tree, then setup and hold repair at the slow and the fast corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# clock wires
# The tree runs on M4 to M6, so it is estimated with M5's values rather than the
# platform's clock figure, which is more than twice as resistive.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# tree from the root clock gate
# The SRAMs' clock pins stay on the register tree. The builder balances them with the
# registers here, where taking them off and giving each a buffer of its own on the tree
# changed neither their arrival nor the hold cells to speak of.
clock_tree_synthesis -buf_list [clock_buffer_cells $::env(CTS_BUFFER_SIZES)] \
  -root_buf BUF$::env(CTS_ROOT_SIZE)_ASAP7_75t_L \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)

# legal places for the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_clock_skew > $reports/tree_skew.txt
report_clock_latency > $reports/tree_latency.txt

# constraints again behind the tree
# The port budgets count from the mean arrival at the registers, which the sign-off
# helper takes from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set hold_cells [repair_hold $::env(HOLD_CELLS) -hold_margin $::env(HOLD_MARGIN)]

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
set summary [open $reports/summary.txt a]
puts $summary "hold_cells_added $hold_cells"
close $summary
