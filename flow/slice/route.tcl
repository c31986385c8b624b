# Slice routing: global route and repair, detailed route, fill, checks and extracted timing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/route.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set reports $results/reports
file mkdir $reports

# global route
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion.rpt -verbose
stop_on_overflow $reports/congestion.rpt

# repair on the global routes
# The constraints are read again on the routed estimates, so that the port budgets
# count from the mean arrival as these wires time the tree.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
print_corner_slacks {global route}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set hold_cells [repair_hold $::env(HOLD_CELLS) -hold_margin $::env(HOLD_MARGIN)]
detailed_placement

# global route again, in full
# An incremental update after the repair left an overflow of one track at the mouth of
# a channel, which a full route clears.
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion_repair.rpt -verbose
stop_on_overflow $reports/congestion_repair.rpt
estimate_parasitics -global_routing
print_corner_slacks {global route repaired}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing on ASAP7.
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement $::env(FILL_CELLS)
global_connect

# final checks
set drc_count [check_routed_layout $reports/final_drc.rpt]

write_db $results/$design.odb
write_def $results/$design.def
# taps and fill have no function, so the netlist for simulation and equivalence leaves them out
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(FILL_CELLS)] $results/$design.v

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_corner_spef $results/$design.spef
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $flow_dir/common/corner_report.tcl
set summary [open $reports/summary.txt a]
puts $summary "hold_cells_added $hold_cells"
puts $summary "drc_markers $drc_count"
close $summary
