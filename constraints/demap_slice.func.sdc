# Slice partition, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 912 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# The block's timing views are written with ::timing_model set, because the model writer
# would otherwise fold the clock port's driver into every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Corridor budgets, counted from the mean clock arrival at the slice registers.
# Every pin faces a top register up to about 400 um away along the corridor. An input
# spends 77 ps clock to output, up to 150 ps of repeated M6 and 25 ps for one 2:1 mux,
# 265 ps with derate, so we give it 330 ps and keep the rest for skew against the top.
# An output spends 150 ps of wire, 25 ps of mux and 25 ps setup at the landing register,
# 210 ps with derate, so it gets 300 ps. The slice keeps 552 ps (input) and 582 ps
# (output) of each 882 ps stage for its own port register path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Symbols, configuration and read requests
# sym_active and rst_n also open the root clock gate, which is clocked ahead of the register
# tree, so their paths to it keep about 300 ps inside the slice.
set corridor_inputs [get_ports -filter "direction == input" {rst_n sym_* cfg_* rd_*}]
set_input_delay {*}$outside -max 330 $corridor_inputs
set_input_delay {*}$outside -min 0 $corridor_inputs

# Read words and status
set corridor_outputs [get_ports -filter "direction == output" {rd_* sts_*}]
set_output_delay {*}$outside -max 300 $corridor_outputs
set_output_delay {*}$outside -min 0 $corridor_outputs

# Scan ports, timed like the corridor pins although they carry nothing in this mode
set_input_delay {*}$outside -max 330 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
