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

# The functional constraints hold scan_en low. The layout leaves it free, so that its buffer
# tree is repaired and the enable paths are timed.
unset_case_analysis [get_ports scan_en]

# global placement
set own_scan_ports [top_scan_own_ports]
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

# scan chains by location
top_scan_stitch $own_scan_ports $::env(TOP_SCAN_MAX_LENGTH) $results/scan_chains.tsv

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
