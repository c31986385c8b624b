# Reports of a stage at the slow and the fast corner, sourced at the end of the stage script

set reports $results/reports
file mkdir $reports

# paths and limits
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 \
    -fields {slew capacitance fanout input_pins} -digits 1 > $reports/setup_paths_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 20 \
    -fields {slew capacitance fanout input_pins} -digits 1 > $reports/hold_paths_$corner.txt
  report_clock_skew -corner $corner -digits 1 > $reports/skew_$corner.txt
  report_clock_latency -corner $corner -digits 1 > $reports/latency_$corner.txt
}
report_checks -path_delay max -corner slow -group_path_count 20 -format json > $reports/setup_paths.json
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# late clock arrival at the registers and at each macro, the latest over the corners
set arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend macro_arrivals [get_full_name $pin] $arrival
  } else {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]

# cell figures
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set flop_count 0
set buffer_count 0
set clock_buffer_count 0
set tap_count 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr flop_count
  }
  if {[string match BUF* [$master getName]]} {
    incr buffer_count
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr clock_buffer_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]

set summary [open $reports/summary.txt w]
puts $summary "stage [file tail $results]"

# clock latency at register and macro clock pins, derates included, and its spread
foreach corner {slow fast} {
  with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
  if {![regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $latency -> early late spread]} {
    error "report: no clock latency in\n$latency"
  }
  puts $summary "${corner}_clock_latency_ps $early $late"
  puts $summary "${corner}_clock_skew_ps $spread"
}
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    set worst [sta::worst_slack -corner $corner -$delay]
    set failing [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]]
    puts $summary [format "%s_%s_wns_ps %.1f" $corner $side [expr {min(0.0, $worst)}]]
    puts $summary [format "%s_%s_tns_ps %.1f" $corner $side [sta::total_negative_slack -corner $corner -$delay]]
    puts $summary [format "%s_%s_worst_slack_ps %.1f" $corner $side $worst]
    puts $summary "${corner}_${side}_failing_endpoints $failing"
  }
}
puts $summary [format "register_clock_arrival_ps %.1f %.1f %.1f" [lindex $arrivals 0] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
foreach {pin arrival} $macro_arrivals {
  puts $summary [format "macro_clock_arrival_ps %.1f %s" $arrival $pin]
}
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary "buffers $buffer_count"
puts $summary "clock_buffers $clock_buffer_count"
puts $summary "taps $tap_count"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
# spare islands, by their names
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  }
}
puts $summary "spare_cells $spare_count"
puts $summary [format "spare_area_um2 %.1f" $spare_area]
# cells, taps and macros over the core
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
