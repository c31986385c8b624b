# Slice placement: timed global placement, scan stitch, repair and legalization

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/platform.tcl
read_sdc $::env(SDC)
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/spares.tcl

# The functional constraints hold scan_en low. The layout leaves it free, so that its buffer
# tree is repaired and the enable paths are timed.
unset_case_analysis [get_ports scan_en]

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# spare islands, stitched with the other flops
spare_islands "" $results/spares.tsv

# scan chains by location
scan_stitch $::env(SCAN_MAX_LENGTH) $results/scan_chains.tsv

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legal placement
detailed_placement
improve_placement
check_placement -verbose
puts "check_placement: no faults"
global_connect

write_db $results/$design.odb
write_def $results/$design.def
# taps have no function, so the netlist for simulation and equivalence leaves them out
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results/$design.v

# reports at the slow corner, clocks still ideal
estimate_parasitics -placement
source $flow_dir/common/report.tcl
