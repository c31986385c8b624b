# Slice clock tree, then setup and hold repair at the slow and the fast corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/corners.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# clock wires
# The tree runs on M4 to M6, so it is estimated with M5's values rather than the
# platform's clock figure, which is more than twice as resistive.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# tree from the root clock gate
# The SRAMs' clock pins stay on the register tree. The builder balances them with the
# registers here, where taking them off and giving each a buffer of its own on the tree
# changed neither their arrival nor the hold cells to speak of.
set cts_buffers {}
foreach size $::env(CTS_BUFFER_SIZES) {
  lappend cts_buffers BUF${size}_ASAP7_75t_L
}
clock_tree_synthesis -buf_list $cts_buffers \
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
# The kit's hold buffers (HB*) fall under the bar on narrow cells and are freed for
# hold repair alone. They give more delay per cell than BUFx2, which halved the
# hold cells here.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    incr hold_cells
  }
}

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
