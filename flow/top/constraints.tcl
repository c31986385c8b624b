# Constraints as the top's layout stages read them

# The functional constraints hold scan_en low, and the layout leaves it free so that its
# tree gets hold repair. Its setup is then given the shift mode's room of several core
# cycles (4 ns of its 10 ns go to the tester), since in functional operation it never
# switches. Timed in one core cycle, its tree across the whole die took the worst slack
# and the repair's effort from the real paths. Both counts are in clk cycles, which
# launches it, so AXI registers get the same room and keep their hold check.
proc top_read_sdc {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path -setup -start $::env(TOP_SCAN_ENABLE_CYCLES) -from [get_ports scan_en]
  set_multicycle_path -hold -start [expr {$::env(TOP_SCAN_ENABLE_CYCLES) - 1}] -from [get_ports scan_en]
}

# Every input keeps the buffer that placement gave it. Setup repair after the tree split an
# input's net once and hung a gate straight on the port, so repair leaves those nets alone.
# Output nets stay free: there repair only adds buffers, and the long scan outputs need them.
proc top_keep_port_nets {} {
  foreach port [all_inputs -no_clocks] {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# options of the hold repair that the tool settings may add
if {![info exists ::top_hold_repair_options]} {
  set ::top_hold_repair_options {}
}
