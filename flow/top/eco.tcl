# Top hold ECO on the routed layout: repair on the extracted parasitics, then an
# incremental route of the changed nets

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(INPUT_DB)

# settings of the place-and-route tool at hand, which the tools include names
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/route.tcl
source $flow_dir/top/constraints.tcl
source $flow_dir/top/slice_clocks.tcl
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set ::clock_tree_built 1
top_read_sdc
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)
set_placement_padding -global -left $::env(TOP_CELL_PADDING) -right $::env(TOP_CELL_PADDING)

set reports $results/reports
file mkdir $reports

# extracted timing of the routed layout
read_corner_spef $::env(INPUT_SPEF)
print_corner_slacks routed

# axi_aclk delay and hold repair
# Detailed routing takes a few ps from the hold that repair left on the global routes,
# and flat timing reads port paths against the mean arrival of every register, slices
# included, a few ps earlier than the top alone. Repair here works on the extracted
# wires with the ECO's own margin. Only new cells move.
remove_fillers
set placed_before [lock_placement]
global_route -start_incremental
set clock_nets [top_axi_rebalance]
top_keep_port_nets
# Port paths against the flat reference
# Port budgets count from the register whose clock arrives nearest the mean. Flat timing
# takes that mean over the slices' registers too, whose clocks arrive earlier, so there the
# reference, and with it each clk input's earliest arrival, lies some ps before the top's
# own (6 ps at FF in releases 1.0 and 1.1, where a scan input's flat hold was the thinnest
# of the design). Repair reads those inputs' minimum delay that much earlier; the
# constraints are read again before the final reports, so only this repair sees it.
if {$::env(TOP_ECO_PORT_HOLD_OFFSET) != 0} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(TOP_ECO_PORT_HOLD_OFFSET)}] \
    [get_ports {sym_* rst_n scan_in*}]
}
repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN) \
  {*}$::top_hold_repair_options
detailed_placement
set new_cells [unlock_placement $placed_before]
set eco_cells [llength $new_cells]
set changed_nets [signal_nets $new_cells]
foreach net $clock_nets {
  dict set changed_nets [$net getName] $net
}
puts "eco: $eco_cells hold cells added, [dict size $changed_nets] nets rerouted"
destroy_wires $changed_nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# detailed route of the changed nets, then fill
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
filler_placement $::env(TOP_FILL_CELLS)
global_connect

# final checks
set drc_count [check_routed_layout $reports/final_drc.rpt]

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(TOP_FILL_CELLS)] $results/$design.v

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_corner_spef $results/$design.spef
top_read_sdc
source $flow_dir/common/corner_report.tcl
top_slice_clocks $reports/slice_clocks.txt
set summary [open $reports/summary.txt a]
puts $summary "eco_cells_added $eco_cells"
puts $summary "drc_markers $drc_count"
close $summary
