# Top placement: timed global placement, scan stitch, repair and legalization

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/platform.tcl
read_liberty $::env(SLICE_LIB)
read_sdc $::env(SDC)
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/top/scan_chains.tcl
source $flow_dir/common/spares.tcl

# The functional constraints hold scan_en low. The layout leaves it free, so that its buffer
# tree is repaired and the enable paths are timed.
unset_case_analysis [get_ports scan_en]

# east strip for the registers of TOP_STRIP_UNITS
# Left empty, the placer puts the gearbox in the corridor where the read data meet. Held to
# the east strip, it overflowed global routing at the strip's west edge (runs/top_hold.rst).
if {[llength $::env(TOP_STRIP_UNITS)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strip_x [expr {[tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMax] : 0}
  }]]}]
  set region [odb::dbRegion_create $block east_strip]
  odb::dbBox_create $region $strip_x [$core yMin] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region east_strip]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $::env(TOP_STRIP_UNITS) {
      if {[string first "$unit." [$inst getName]] == 0} {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "east strip: $count registers held east of x [expr {$strip_x / double([$block getDbUnitsPerMicron])}] um"
}

# global placement
set own_scan_ports [top_scan_own_ports]
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# spare islands, stitched with the other flops
spare_islands TOP_ $results/spares.tsv

# scan chains by location
top_scan_stitch $own_scan_ports $::env(TOP_SCAN_MAX_LENGTH) $results/scan_chains.tsv $::env(TOP_SCAN_PINS)

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legal placement
detailed_placement
improve_placement
check_placement -verbose
global_connect

write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v

# reports at the slow corner, clocks still ideal, in functional operation as the
# constraints have it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
source $flow_dir/common/report.tcl
