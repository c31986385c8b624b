# Slice views for the top: one corner's timing model per session, and the abstract LEF

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(STAGE_DIR)
set corner $::env(CORNER)
set design $::env(DESIGN)

read_db $::env(INPUT_DB)

# kit views of this corner alone
# With several corners loaded, every view got the slow corner's clock to output.
set timing_corners [list $corner $corner]
source $flow_dir/common/corners.tcl

# The model writer folds the clock port's driving cell into every arc, so the
# constraints are read with ::timing_model set, which leaves set_driving_cell out.
set ::timing_model 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The top derates the model's arcs as cell delays, so they are written without derates
# and count once.
unset_timing_derate

# the routed slice's extraction, which is the same at every corner on this kit
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# outline, pins and a full obstruction on every layer that the slice uses
if {$::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
