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
source $flow_dir/top/constraints.tcl
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set ::clock_tree_built 1
top_read_sdc
set_wire_rc -clock -layer $::env(TOP_CTS_WIRE_LAYER)

# the clock tree stage's room around each cell, for legalization here
set_placement_padding -global -left $::env(TOP_CELL_PADDING) -right $::env(TOP_CELL_PADDING)

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

# The router writes its congestion report only where overflow is left, and goes on all
# the same, so the stage stops on any entry in it.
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

proc hold_cell_count {block names_before} {
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      incr count
    }
  }
  return $count
}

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
foreach corner {slow fast} {
  puts [format "global route, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
top_keep_port_nets
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
unset_dont_use $::env(TOP_HOLD_CELLS)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
set_dont_use $::env(TOP_HOLD_CELLS)
set hold_cells [hold_cell_count $block $names_before]
detailed_placement

# global route again, in full
global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion_repair.rpt \
  -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -critical_nets_percentage 0 -verbose
stop_on_overflow $reports/congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route repaired, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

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
check_placement -verbose
puts "check_placement: no faults"
drt::check_drc -output_file $reports/final_drc.rpt
set drc_count [[$block findMarkerCategory DRC] getMarkerCount]
puts "check_drc: $drc_count markers"

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(TOP_FILL_CELLS)] $results/$design.v

# extracted timing at both corners, the one SPEF read for each
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/$design.spef
}
top_read_sdc
source $flow_dir/common/corner_report.tcl
source $flow_dir/top/slice_clocks.tcl
top_slice_clocks $reports/slice_clocks.txt
set summary [open $reports/summary.txt a]
puts $summary "hold_cells_added $hold_cells"
puts $summary "drc_markers $drc_count"
close $summary
