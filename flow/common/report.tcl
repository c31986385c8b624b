# Reports of a stage at the slow corner, sourced at the end of the stage script

set reports $results/reports
file mkdir $reports

# paths
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pins} \
  -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 20 -format json > $reports/setup_paths.json
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt

# cell figures
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set flop_count 0
set buffer_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr tap_count
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} {
    incr flop_count
  }
  if {[string match BUF* [$master getName]]} {
    incr buffer_count
  }
}

set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]

set summary [open $reports/summary.txt w]
puts $summary "stage [file tail $results]"
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary "setup_failing_endpoints $failing"
puts $summary [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary "buffers $buffer_count"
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
close $summary
