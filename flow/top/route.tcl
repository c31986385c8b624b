# Top routing: global route and repair, detailed route, fill, checks and extracted timing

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
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set ::clock_tree_built 1
top_read_sdc
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)

# the clock tree stage's room around each cell, for legalization here
set_placement_padding -global -left $::env(TOP_CELL_PADDING) -right $::env(TOP_CELL_PADDING)

set reports $results/reports
file mkdir $reports

# global route
# The slices' abstracts block M1 to M6, so only M7 runs over them. Nets are routed without
# timing: the timed route put critical nets through the corridor's tightest spots and
# left an overflow of one track there.
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion.rpt \
  -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -critical_nets_percentage 0 -verbose
stop_on_overflow $reports/congestion.rpt

# repair on the global routes
# Buffering of the nets into and over the slices against crosstalk must stay off, which
# the tool settings do. No limit asks for it, and here it took 18,000 buffers and
# overflowed the corridor.
estimate_parasitics -global_routing
top_read_sdc
print_corner_slacks {global route}
top_keep_port_nets
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set hold_cells [repair_hold $::env(TOP_HOLD_CELLS) -hold_margin $::env(TOP_HOLD_MARGIN) \
  {*}$::top_hold_repair_options]
detailed_placement

# global route again, in full
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion_repair.rpt \
  -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -critical_nets_percentage 0 -verbose
stop_on_overflow $reports/congestion_repair.rpt
estimate_parasitics -global_routing
print_corner_slacks {global route repaired}

# detailed route
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# The kit's technology LEF has no antenna rules, so this finds nothing on ASAP7.
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement $::env(TOP_FILL_CELLS)
global_connect

# final checks
set drc_count [check_routed_layout $reports/final_drc.rpt]

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(TOP_FILL_CELLS)] $results/$design.v

# extracted timing at both corners, the one SPEF read for each
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_corner_spef $results/$design.spef
top_read_sdc
source $flow_dir/common/corner_report.tcl
source $flow_dir/top/slice_clocks.tcl
top_slice_clocks $reports/slice_clocks.txt
set summary [open $reports/summary.txt a]
puts $summary "hold_cells_added $hold_cells"
puts $summary "drc_markers $drc_count"
close $summary
