# Slice routing: global route and repair, detailed route, fill, checks and extracted timing

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# The router writes its congestion report only where overflow is left, and goes on
# all the same, so the stage stops here on any entry in it.
proc stop_on_overflow {report_file} {
  if {![file exists $report_file]} {
    return
  }
  set edges 0
  set tracks 0
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr edges
      incr tracks $excess
    }
  }
  close $stream
  if {$edges == 0 && [file size $report_file] > 0} {
    error "route: $report_file holds no congestion entry that could be read"
  }
  if {$edges > 0} {
    error "route: overflow on the $edges gcell edges listed in $report_file, $tracks tracks in all"
  }
}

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
foreach corner {slow fast} {
  puts [format "global route, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
repair_design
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
detailed_placement

# global route again, in full
# An incremental update after the repair left an overflow of one track at the mouth of
# a channel, which a full route clears.
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion_repair.rpt -verbose
stop_on_overflow $reports/congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route repaired, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing on ASAP7.
check_antennas -report_file $reports/antenna.rpt

# fill
filler_placement $::env(FILL_CELLS)
global_connect

# final checks
check_placement -verbose
puts "check_placement: no faults"
drt::check_drc -output_file $reports/final_drc.rpt
set drc_count [[$block findMarkerCategory DRC] getMarkerCount]
puts "check_drc: $drc_count markers"

write_db $results/$design.odb
write_def $results/$design.def
# taps and fill have no function, so the netlist for simulation and equivalence leaves them out
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(FILL_CELLS)] $results/$design.v

# extracted timing at both corners
# ASAP7 has one set of extraction rules. Its SPEF is read for each corner on its own,
# since one read for all corners left the fast corner's hold a few ps off sign-off's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$design.spef
}
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $flow_dir/common/corner_report.tcl
set summary [open $reports/summary.txt a]
puts $summary "hold_cells_added $hold_cells"
puts $summary "drc_markers $drc_count"
close $summary
