# Top views for the chip: one corner's timing model per session, and the abstract LEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(STAGE_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN)

read_db $::env(INPUT_DB)

# kit and slice views of this corner alone
# With several corners loaded, the fast view got the slow corner's clock to output.
set timing_corners [list $corner $corner]
source $flow_dir/common/corners.tcl
read_liberty -corner $corner $::env(SLICE_LIB)

# The model writer folds the clock ports' driving cell into every arc, and the top's
# constraints set it without a switch, so they are read from a copy without those lines.
set sdc_in [open $::env(SDC)]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set model_sdc $results/${design}_$corner.model.sdc
set sdc_out [open $model_sdc w]
set dropped 0
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[regexp {\\\s*$} $line]} {
      error "views: a set_driving_cell line of $::env(SDC) goes on to the next line"
    }
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
puts "views: $dropped set_driving_cell lines left out of $::env(SDC)"

set ::timing_model 1
set ::clock_tree_built 1
read_sdc $model_sdc

# The chip derates the model's arcs as cell delays, so they are written without derates
# and count once.
unset_timing_derate

read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# outline, edge pins, a full obstruction on every layer in use, and the supply pins on M9
if {$::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
