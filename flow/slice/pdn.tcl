# Slice power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/platform.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The slice rows draw about 6 W/mm2, 8.6 uA/um2 at 0.7 V. With a VDD and a VSS strap every
# 5.4 um on both layers, rails, M5 and the via stacks lose about 2.3 mV. The M6 straps are
# the widest M6 width, so that feeds from above 30 um apart add under 4 mV, and the slice
# stays under its 1% share of the drop.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch 5.4 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The macros bring VDD and VSS as M4 bars across their whole width. M5 straps over each
# macro pick them up and join the M6 straps above.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo $::env(SRAM_HALO)
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/$design.odb
write_def $results/$design.def
