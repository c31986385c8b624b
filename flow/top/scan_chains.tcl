# Scan stitching of the top's own flops, with the procs of flow/common/scan_stitch.tcl

proc top_scan_leads_to_block {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# A net that nothing reads any more is removed, and with it the buffers and tie cells that
# drove only it, back to the first cell that has other loads.
proc top_scan_prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      top_scan_prune $input
    }
  }
}

# The scan_in ports of the top's own chains. The others lead to a slice and carry its
# chain through the top. Call it before placement, whose repairs put buffers between the
# ports and the slices.
proc top_scan_own_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in(\[\d+\])?$} [$bterm getName]] && ![top_scan_leads_to_block [$bterm getNet]]} {
      lappend names [$bterm getName]
    }
  }
  if {[llength $names] == 0} {
    error "scan: the top has no scan_in port of its own"
  }
  return $names
}

# A port goes to the south edge under the cell that it feeds or that drives it, on the
# nearest track of its layer that keeps two pitches from every other pin there.
proc top_scan_move_port {bterm inst} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch

  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} {
      continue
    }
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMin] == [[$block getDieArea] yMin]} {
          lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }

  set target [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set track [expr {round(double($target - $origin) / $pitch)}]
  for {set step 0} {$step < $count} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {$candidate < 1 || $candidate >= $count - 1} {
        continue
      }
      set x [expr {$origin + $candidate * $pitch}]
      set free 1
      foreach other $taken {
        if {abs($other - $x) < 2 * $pitch} {
          set free 0
          break
        }
      }
      if {$free} {
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
          -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
        return
      }
    }
  }
  error "scan: no free track on [$layer getName] for [$bterm getName]"
}

# Pins kept where a table (pin, layer, x in DBU) puts them, so that a new stitch leaves the
# block's pins as released. Pins not in the table move under their chain ends.
proc top_scan_read_pins {pin_file} {
  set places [dict create]
  if {$pin_file eq ""} {
    return $places
  }
  set stream [open $pin_file]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin\t* $line]} {
      continue
    }
    lassign [split $line \t] name layer x
    if {![string is integer -strict $x]} {
      error "scan: $pin_file has a line that cannot be read: $line"
    }
    dict set places $name [list $layer $x]
  }
  close $stream
  return $places
}

proc top_scan_place_port {bterm inst places} {
  set name [$bterm getName]
  if {![dict exists $places $name]} {
    top_scan_move_port $bterm $inst
    return
  }
  lassign [dict get $places $name] layer x
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
}

proc top_scan_stitch {port_names max_length report_file {pin_file ""}} {
  set block [ord::get_db_block]
  set scan_in_ports [lmap name $port_names {$block findBTerm $name}]
  set places [top_scan_read_pins $pin_file]

  set domains [scan_domains]
  set shares [scan_shares $domains $max_length [llength $scan_in_ports]]

  # Each strip is walked north along its west half and back south, so that both of its
  # ends face the scan ports on the south edge.
  set chains [scan_strips $domains $shares north]

  # strips and ports both in order from west to east
  set chains [lsort -integer -index 1 [lmap chain $chains {
    lassign $chain clock flops
    set sum 0
    foreach inst $flops {
      incr sum [lindex [$inst getLocation] 0]
    }
    list $clock [expr {$sum / [llength $flops]}] $flops
  }]]
  set ports_by_x [scan_ports_by_x $scan_in_ports]

  # spare flops join after the chains have their ports
  set chains [lmap chain [scan_insert_spares [lmap chain $chains {lreplace $chain 1 1}] $max_length] {
    lassign $chain clock flops
    list $clock 0 $flops
  }]

  set out [open $report_file w]
  puts $out "chain\tclock\tflops\tscan_in\tscan_out\tfirst\tlast"
  set index 0
  foreach chain $chains {
    lassign $chain clock x flops
    set in_port [lindex $ports_by_x $index]
    set out_port [scan_out_port $in_port]
    set last_net [scan_connect_chain $flops $in_port top_scan_enable_buffer_$index top_scan_enable_$index]

    # The netlist drives the port low through a buffer; the chain takes its place.
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      top_scan_prune $old
    }
    $out_port connect $last_net

    # the pair moves under the ends of its chain, or to its released place
    top_scan_place_port $in_port [lindex $flops 0] $places
    top_scan_place_port $out_port [lindex $flops end] $places

    puts $out [join [list $index $clock [llength $flops] [$in_port getName] [$out_port getName] \
                       [[lindex $flops 0] getName] [[lindex $flops end] getName]] "\t"]
    incr index
  }
  close $out
  set flop_count [llength [concat {*}[lmap chain $chains {lindex $chain 2}]]]
  puts "scan: $flop_count flops in $index chains of the top, the longest\
        [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 2]}]]"
}
