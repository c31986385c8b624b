# Demapper top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 912 [get_ports clk]

# AXI clock
# It is made outside from clk by two and enters on its own port, rising with every other
# clk edge, so both domains are timed together as one synchronous pair.
create_generated_clock -name axi_aclk -source [get_ports clk] -divide_by 2 [get_ports axi_aclk]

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

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {sym_* rst_n scan_en scan_in*}]
set_load 5 [get_ports {s_axi_* axi_aresetn alarm_*}]
set_load 10 [get_ports {col_* scan_out*}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_aclk]

# Symbol bus from the decoder
set_input_delay {*}$core_outside -max 365 [get_ports sym_*]
set_input_delay {*}$core_outside -min 0 [get_ports sym_*]

# Core reset
# The specification gives it no budget, so it takes the symbol bus's.
set_input_delay {*}$core_outside -max 365 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Column bus to the framer
set_output_delay {*}$core_outside -max 455 [get_ports col_*]
set_output_delay {*}$core_outside -min 0 [get_ports col_*]

# AXI4-Lite slave and its reset
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set_input_delay {*}$axi_outside -max 820 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -max 820 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Alarms
set_output_delay {*}$axi_outside -max 820 [get_ports alarm_*]
set_output_delay {*}$axi_outside -min 0 [get_ports alarm_*]

# Scan ports
# They carry nothing in this mode, but the scan flops' SI pins are timed all the same, so
# they take the symbol and column budgets.
set_input_delay {*}$core_outside -max 365 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 455 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
