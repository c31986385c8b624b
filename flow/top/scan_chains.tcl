# Scan stitching of the top's own flops, with the procs of flow/common/scan_insert.tcl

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

proc top_scan_stitch {port_names max_length report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

  set scan_in_ports [lmap name $port_names {$block findBTerm $name}]
  set chain_count [llength $scan_in_ports]

  # flops of each clock domain
  set domains [dict create]
  set seen [dict create]
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend flops $inst
      }
    }
    if {[llength $flops] > 0} {
      dict set domains [get_name $clock] $flops
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      error "scan: [$inst getName] is reached by no clock"
    }
  }

  # each domain gets the chains it needs, and spare ports go where chains are longest
  set shares [dict create]
  set used 0
  dict for {clock flops} $domains {
    set share [expr {int(ceil(double([llength $flops]) / $max_length))}]
    dict set shares $clock $share
    incr used $share
    puts "scan: $clock has [llength $flops] flops, $share chains of at most $max_length"
  }
  if {$used > $chain_count} {
    error "scan: $used chains of at most $max_length flops are needed, and the top has $chain_count scan ports of its own"
  }
  for {} {$used < $chain_count} {incr used} {
    set longest ""
    set length 0
    dict for {clock flops} $domains {
      set per_chain [expr {double([llength $flops]) / [dict get $shares $clock]}]
      if {$per_chain > $length} {
        set longest $clock
        set length $per_chain
      }
    }
    dict incr shares $longest
  }

  # vertical strips from west to east, each walked north along its west half and back
  # south, so that both of its ends face the scan ports on the south edge
  set chains {}
  dict for {clock flops} $domains {
    set count [llength $flops]
    set share [dict get $shares $clock]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
    for {set strip 0} {$strip < $share} {incr strip} {
      set members [lrange $by_x [expr {$strip * $count / $share}] [expr {($strip + 1) * $count / $share - 1}]]
      set middle [lindex $members [expr {[llength $members] / 2}] 1]
      set up {}
      set down {}
      foreach item $members {
        lassign $item inst x
        set y [lindex [$inst getLocation] 1]
        if {$x < $middle} {
          lappend up [list $inst $y]
        } else {
          lappend down [list $inst $y]
        }
      }
      set order [concat [lsort -integer -increasing -index 1 $up] [lsort -integer -decreasing -index 1 $down]]
      lappend chains [list $clock 0 [lmap item $order {lindex $item 0}]]
    }
  }

  # strips and ports both in order from west to east
  set chains [lsort -integer -index 1 [lmap chain $chains {
    lassign $chain clock x flops
    set sum 0
    foreach inst $flops {
      incr sum [lindex [$inst getLocation] 0]
    }
    list $clock [expr {$sum / [llength $flops]}] $flops
  }]]
  set ports_by_x [lsort -integer -index 1 [lmap bterm $scan_in_ports {
    list $bterm [lindex [$bterm getFirstPinLocation] 1]
  }]]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set out [open $report_file w]
  puts $out "chain\tclock\tflops\tscan_in\tscan_out\tfirst\tlast"
  set index 0
  foreach chain $chains {
    lassign $chain clock x flops
    set in_port [lindex $ports_by_x $index 0]
    regexp {^scan_in(\[\d+\])?$} [$in_port getName] -> bit
    set out_port [$block findBTerm scan_out$bit]
    if {$out_port eq "NULL"} {
      error "scan: no scan_out$bit beside [$in_port getName]"
    }

    # enable buffer in the middle of the chain
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      incr sum_x $flop_x
      incr sum_y $flop_y
    }
    set enable_buffer [odb::dbInst_create $block $buffer_master top_scan_enable_buffer_$index]
    scan_place_at $enable_buffer [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    [$enable_buffer findITerm A] connect $scan_enable
    set enable_net [scan_new_net $block top_scan_enable_$index]
    [$enable_buffer findITerm Y] connect $enable_net

    # scan path
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [scan_new_net $block [$in_port getName]]
      $in_port connect $previous
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      set previous [scan_output_net $block [$inst findITerm QN]]
    }

    # The netlist drives the port low through a buffer; the chain takes its place.
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      top_scan_prune $old
    }
    $out_port connect $previous

    # the pair moves under the ends of its chain
    top_scan_move_port $in_port [lindex $flops 0]
    top_scan_move_port $out_port [lindex $flops end]

    puts $out [join [list $index $clock [llength $flops] [$in_port getName] [$out_port getName] \
                       [[lindex $flops 0] getName] [[lindex $flops end] getName]] "\t"]
    incr index
  }
  close $out
  puts "scan: [dict size $seen] flops in $index chains of the top, the longest\
        [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 2]}]]"
}
