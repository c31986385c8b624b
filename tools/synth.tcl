# gatesyn script for one level; tools.mk passes the settings in SYNTHESIS_* variables

set top $::env(SYNTHESIS_TOP)
set out $::env(SYNTHESIS_OUT)
set_thread_count $::env(SYNTHESIS_THREADS)

# Libraries
# The first file sets the units, so the LVT cells come first and the SRAM (in ns and pF) last.
foreach lib $::env(SYNTHESIS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTHESIS_LEFS) {
    read_lef $lef
}
flow_source $::env(SYNTHESIS_RC)

# Cells
# Flip-flops are held to DFFHQNx1 in LVT, whose scan twin SDFHx1 replaces it in the layout.
# Scan flops and clock gates come only from the layout and the RTL's own instances.
set_dont_use $::env(SYNTHESIS_DONT_USE)

# Registers as written
# Constant, equal and complementary registers stay, so that every register of the RTL
# pairs by name and polarity in the equivalence check and in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set files {}
foreach line [split [string trim [read [set list [open $::env(SYNTHESIS_FILES)]]]] "\n"] {
    lappend files [string trim $line]
}
close $list
foreach box $::env(SYNTHESIS_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$files

# Constraints
read_sdc -read_dir $::env(SYNTHESIS_SDC_DIR) $::env(SYNTHESIS_SDC)

# Port budgets count from the registers' mean clock arrival once the tree is built, so the
# clocks are taken to reach the registers with no tree. Otherwise every output would lose,
# and every input gain, the estimated depth of the tree.
set_clock_latency 0 [all_clocks]

# Kept instances
# An always-enabled gate is dropped unless it is dont_touch, and the hardened slices keep
# their instance names for the floorplan.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
foreach box $::env(SYNTHESIS_BLACKBOXES) {
    set boxes [get_cells -hierarchical -filter "ref_name == $box"]
    puts "$box instances kept: [llength $boxes]"
    if {[llength $boxes]} {
        set_dont_touch $boxes
    }
}

# The revision wrapper's tie pairs stay whole, the unloaded tie of each pair too, so that a
# revision can be changed in metal.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
puts "revision ties kept: [llength $revision_ties]"
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

# Build
synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
