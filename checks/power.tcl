# Power of one layout at the typical corner, over the windows of a simulation dump

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set out_dir $::env(POWER_OUT)

read_db $::env(POWER_DB)
set timing_corners {typical TT}
source $flow_dir/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# time step of the dump
set stream [open $::env(POWER_VCD)]
set header ""
while {[gets $stream line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header $line " "
}
close $stream
if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> scale unit]} {
  error "power: no time scale in the header of $::env(POWER_VCD)"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set steps_per_ns [expr {1.0 / ($scale * $unit_ns)}]

# Each window is read afresh, and every net's signal goes to all pins on the net.
foreach {window from_ns to_ns} $::env(POWER_WINDOWS) {
  set begin [expr {round($from_ns * $steps_per_ns)}]
  set end [expr {round($to_ns * $steps_per_ns)}]
  read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)
  report_activity_annotation > $out_dir/$window.annotation.rpt
  report_power -format json -digits 6 > $out_dir/$window.power.json
  report_power -digits 3 > $out_dir/$window.power.rpt
  puts "power: window $window from $from_ns to $to_ns ns, dump steps $begin to $end"
}
