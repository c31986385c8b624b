# Slice abstract for the top: one timing view per session and corner, and the LEF

set platform $::env(PLATFORM_DIR)
set results $::env(STAGE_DIR)
set corner $::env(CORNER)
set stage $::env(SLICE_STAGE)

read_db $::env(INPUT_DB)
set_thread_count $::env(THREADS)

# Kit views of this corner alone. With several corners loaded, every view would get the
# slow corner's clock to output.
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {LVT RVT SLVT} {
  foreach {group date} $liberty_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# The model writer folds the clock port's driving cell into every arc, so the slice's
# constraints are read with ::timing_model set, which leaves set_driving_cell out.
set ::timing_model 1
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc $::env(SDC)

# The top's constraints derate the model's arcs as cell delays, so the view is written
# without derates, and they count once.
unset_timing_derate

source $platform/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

# outline, pins and a full obstruction on every layer that the slice uses
if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
