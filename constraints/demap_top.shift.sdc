# Demapper top, scan shift mode (ps, fF)

# Tester clocks
# The tester drives both clock ports at 100 MHz in phase, and the two are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_aclk -period 10000 [get_ports axi_aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The slices' SRAMs are loaded only in flat timing, and have a typical view only, so their
# delays then carry twice the derate.
set typical_only [get_lib_cells -quiet */fakeram_256x64]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {sym_* rst_n scan_en scan_in*}]
set_load 5 [get_ports {s_axi_* axi_aresetn alarm_*}]
set_load 10 [get_ports {col_* scan_out*}]

# Tester budgets
# The tester gets 4 ns of each 10 ns cycle on every pin, which leaves 6 ns for the top's
# longest chain wires of a few hundred picoseconds.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_aclk]

# Scan chains
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Core-domain pins
set_input_delay {*}$core_outside -max 4000 [get_ports {sym_* rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_* rst_n}]
set_output_delay {*}$core_outside -max 4000 [get_ports col_*]
set_output_delay {*}$core_outside -min 0 [get_ports col_*]

# AXI-domain pins
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {s_axi_* alarm_*}]
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
