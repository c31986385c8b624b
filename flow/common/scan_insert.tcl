# Scan insertion on the database: scan_swap after the floorplan, scan_stitch after a first placement

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_$flavor
  }
  return ""
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[scan_twin $master_name] ne ""} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan: $master_name ([$inst getName]) has no scan twin"
    }
  }

  # dbInst swapMaster refuses masters with other pins, so each flop is made anew under its own name
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  puts "scan: [llength $flops] flops swapped for their scan twins"
}

proc scan_new_net {block base} {
  set name $base
  set index 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr index]
  }
  return [odb::dbNet_create $block $name]
}

proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net $block scan_[[$iterm getInst] getName]]
    $iterm connect $net
  }
  return $net
}

# A scan output that the netlist ties low is taken off its net. Tie cells and buffers
# that then drive nothing are removed.
proc scan_free_port {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    scan_drop_unloaded $net
  }
}

proc scan_drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_drop_unloaded $input
  }
}

proc scan_place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc scan_stitch {max_length report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

  set scan_in_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(\[\d+\])?$} [$bterm getName]]} {
      lappend scan_in_ports $bterm
    }
  }
  set chain_count [llength $scan_in_ports]
  if {$chain_count == 0} {
    error "scan: the design has no scan_in port"
  }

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
  }
  if {$used > $chain_count} {
    error "scan: $used chains of at most $max_length flops are needed, and there are $chain_count scan ports"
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

  # vertical strips from west to east, each walked south along its west half and back north
  set chains {}
  dict for {clock flops} $domains {
    set count [llength $flops]
    set share [dict get $shares $clock]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
    for {set strip 0} {$strip < $share} {incr strip} {
      set members [lrange $by_x [expr {$strip * $count / $share}] [expr {($strip + 1) * $count / $share - 1}]]
      set middle [lindex $members [expr {[llength $members] / 2}] 1]
      set down {}
      set up {}
      foreach item $members {
        lassign $item inst x
        set y [lindex [$inst getLocation] 1]
        if {$x < $middle} {
          lappend down [list $inst $y]
        } else {
          lappend up [list $inst $y]
        }
      }
      set order [concat [lsort -integer -decreasing -index 1 $down] [lsort -integer -increasing -index 1 $up]]
      lappend chains [list $clock [lmap item $order {lindex $item 0}]]
    }
  }

  # strips take the scan ports in the order the ports stand along the edge
  set ports_by_x [lsort -integer -index 1 [lmap bterm $scan_in_ports {
    list $bterm [lindex [$bterm getFirstPinLocation] 1]
  }]]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set out [open $report_file w]
  puts $out "chain\tclock\tflops\tscan_in\tscan_out\tfirst\tlast"
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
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
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set enable_buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
    scan_place_at $enable_buffer [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    [$enable_buffer findITerm A] connect $scan_enable
    set enable_net [scan_new_net $block scan_enable_$index]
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

    # the chain ends on its port; the port buffer comes with the others
    scan_free_port $out_port
    $out_port connect $previous
    set last [lindex $flops end]

    puts $out [join [list $index $clock [llength $flops] [$in_port getName] [$out_port getName] \
                       [[lindex $flops 0] getName] [$last getName]] "\t"]
    incr index
  }
  close $out
  puts "scan: [dict size $seen] flops in $index chains, the longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]"
}
