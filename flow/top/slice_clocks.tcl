# Clock arrival at the slices' own flops against the top's registers, at both corners

# Each slice's internal delay is its model's max_clock_tree_path, rising, looked up at the
# slew on its clock pin. The model's table has one index, the input transition.
proc top_slice_insertion {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("?clk"?\)\s*\{(.*?)pin\(} $text -> clk_pin]} {
    error "slice clocks: no clk pin in $lib_file"
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
      $clk_pin -> template values]} {
    error "slice clocks: no max_clock_tree_path on clk in $lib_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "slice clocks: no template $template in $lib_file"
  }
  return [list [split $index ,] [split $values ,]]
}

proc top_table_lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# late rising arrival and slew of a clock at one pin, in one corner
proc top_clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
  if {![regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> arrival]} {
    error "slice clocks: no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return $arrival
}

# mean late arrival at a clock's registers, slices left out
proc top_mean_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
      set sum [expr {$sum + [top_clock_arrival $pin $corner $clock]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc top_clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
  if {![regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} {
    error "slice clocks: no rising slew at [get_full_name $pin]: $text"
  }
  return $slew
}

proc top_slice_clocks {report_file} {
  set libs [dict create slow $::env(SLICE_LIB) fast $::env(SLICE_LIB_FAST)]
  set stream [open $report_file w]
  puts $stream [format "%-6s %-20s %9s %9s %9s %9s" corner pin pin_ps slew_ps inside_ps flops_ps]
  foreach corner {slow fast} {
    set table [top_slice_insertion [dict get $libs $corner]]

    # top registers on clk
    set arrivals {}
    set slice_pins {}
    foreach pin [all_registers -clock_pins -clock clk] {
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend slice_pins $pin
      } else {
        lappend arrivals [top_clock_arrival $pin $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrivals [lsort -real $arrivals]
    foreach {name value} [list registers_min [lindex $arrivals 0] registers_mean $mean \
        registers_max [lindex $arrivals end]] {
      puts $stream [format "%-6s %-20s %9s %9s %9s %9.1f" $corner $name - - - $value]
    }

    # slices, with the late derate on their inside as on the top's own cells
    foreach pin $slice_pins {
      set arrival [top_clock_arrival $pin $corner]
      set slew [top_clock_slew $pin $corner]
      set inside [expr {1.05 * [top_table_lookup $table $slew]}]
      puts $stream [format "%-6s %-20s %9.1f %9.1f %9.1f %9.1f" $corner [get_full_name $pin] \
        $arrival $slew $inside [expr {$arrival + $inside}]]
    }
  }
  close $stream
}

# Delay buffers at the axi_aclk port, in order from the port
proc top_axi_delay_chain {} {
  set chain {}
  set net [[ord::get_db_block] findNet axi_aclk]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match axi_clock_delay* [$inst getName]] && [$iterm isInputSignal]} {
        set next $inst
      }
    }
    if {$next eq "NULL"} {
      return $chain
    }
    lappend chain $next
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Take one buffer out of a net: its loads move to the net that drives it
proc top_remove_repeater {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

# The core tree comes out some 25 ps faster on its routes than on the placement's estimate,
# and the short AXI tree does not, so axi_aclk lands late and every crossing from clk needs
# hold buffers. On the extracted layout, delay buffers come off its port until it is within
# half a buffer of clk's mean arrival at the slow corner. Returns the nets whose loads changed.
proc top_axi_rebalance {} {
  set gap [expr {[top_mean_arrival axi_aclk slow] - [top_mean_arrival clk slow]}]
  set chain [top_axi_delay_chain]
  if {[llength $chain] == 0} {
    error "axi_aclk: no delay buffers at its port"
  }
  set last [[lindex $chain end] getName]
  set step [expr {[top_clock_arrival [get_pins $last/Y] slow axi_aclk] - \
                  [top_clock_arrival [get_pins $last/A] slow axi_aclk]}]
  set count [expr {max(0, min(int(floor($gap / $step + 0.5)), [llength $chain]))}]
  set nets {}
  foreach inst [lrange $chain [expr {[llength $chain] - $count}] end] {
    lappend nets [top_remove_repeater $inst]
  }
  puts [format "axi_aclk: %.1f ps behind clk's mean arrival, %d of %d delay buffers of %.1f ps taken out" \
    $gap $count [llength $chain] $step]
  return [lsort -unique $nets]
}
