# Scan stitching by location after a first placement, for both levels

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

# scan flops of each clock domain, by clock name
# Spare flops (spare_*) are left out of the domains and collected by clock in
# ::scan_spare_flops, so that the chains and the ports at their ends stay as they were
# without spares. scan_insert_spares takes them in afterwards.
proc scan_domains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  set seen [dict create]
  set ::scan_spare_flops [dict create]
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $name]} {
        dict set seen $name 1
        if {[string match spare_* $name]} {
          dict lappend ::scan_spare_flops [get_name $clock] $inst
        } else {
          lappend flops $inst
        }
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
  return $domains
}

# Each domain gets the chains it needs, and spare chains go where chains are longest.
proc scan_shares {domains max_length chain_count} {
  set shares [dict create]
  set used 0
  dict for {clock flops} $domains {
    set share [expr {int(ceil(double([llength $flops]) / $max_length))}]
    dict set shares $clock $share
    incr used $share
    puts "scan: $clock has [llength $flops] flops, $share chains of at most $max_length"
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
  return $shares
}

# Chains as vertical strips of each domain from west to east. A strip is walked along its
# west half to the north or to the south, as direction says, and back along its east half.
proc scan_strips {domains shares direction} {
  switch $direction {
    north { set west_order -increasing; set east_order -decreasing }
    south { set west_order -decreasing; set east_order -increasing }
    default { error "scan: strips are walked north or south, not $direction" }
  }
  set chains {}
  dict for {clock flops} $domains {
    set count [llength $flops]
    set share [dict get $shares $clock]
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]]
    for {set strip 0} {$strip < $share} {incr strip} {
      set members [lrange $by_x [expr {$strip * $count / $share}] [expr {($strip + 1) * $count / $share - 1}]]
      set middle [lindex $members [expr {[llength $members] / 2}] 1]
      set west {}
      set east {}
      foreach item $members {
        lassign $item inst x
        set y [lindex [$inst getLocation] 1]
        if {$x < $middle} {
          lappend west [list $inst $y]
        } else {
          lappend east [list $inst $y]
        }
      }
      set order [concat [lsort -integer $west_order -index 1 $west] [lsort -integer $east_order -index 1 $east]]
      lappend chains [list $clock [lmap item $order {lindex $item 0}]]
    }
  }
  return $chains
}

# Each spare flop goes into a chain of its own clock, between the two neighbours where it
# adds the least wire, never at a chain's end. Chains are given and returned as
# {clock flops} pairs.
proc scan_insert_spares {chains max_length} {
  set inserted 0
  dict for {clock spares} $::scan_spare_flops {
    foreach spare $spares {
      lassign [$spare getLocation] sx sy
      set best ""
      set index 0
      foreach chain $chains {
        lassign $chain chain_clock flops
        if {$chain_clock ne $clock || [llength $flops] >= $max_length || [llength $flops] < 2} {
          incr index
          continue
        }
        set previous [lindex $flops 0]
        lassign [$previous getLocation] px py
        for {set position 1} {$position < [llength $flops]} {incr position} {
          lassign [[lindex $flops $position] getLocation] nx ny
          set cost [expr {abs($px - $sx) + abs($py - $sy) + abs($nx - $sx) + abs($ny - $sy) \
                          - abs($px - $nx) - abs($py - $ny)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $position]
          }
          set px $nx
          set py $ny
        }
        incr index
      }
      if {$best eq ""} {
        error "scan: no chain of $clock has room for [$spare getName]"
      }
      lassign $best cost index position
      lassign [lindex $chains $index] chain_clock flops
      lset chains $index [list $chain_clock [linsert $flops $position $spare]]
      incr inserted
    }
  }
  puts "scan: $inserted spare flops taken into the chains"
  return $chains
}

# scan ports in the order they stand along the edge, from west to east
proc scan_ports_by_x {ports} {
  return [lmap item [lsort -integer -index 1 [lmap bterm $ports {
    list $bterm [lindex [$bterm getFirstPinLocation] 1]
  }]] {lindex $item 0}]
}

proc scan_out_port {in_port} {
  regexp {^scan_in(\[\d+\])?$} [$in_port getName] -> bit
  set out_port [[ord::get_db_block] findBTerm scan_out$bit]
  if {$out_port eq "NULL"} {
    error "scan: no scan_out$bit beside [$in_port getName]"
  }
  return $out_port
}

# One chain from its scan_in port through every flop, with a scan_en buffer of its own.
# Returns the net on the last flop's output, which the caller takes to the scan_out port.
proc scan_connect_chain {flops in_port buffer_name enable_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # enable buffer in the middle of the chain
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set enable_buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  scan_place_at $enable_buffer [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  [$enable_buffer findITerm A] connect $scan_enable
  set enable_net [scan_new_net $block $enable_name]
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
  return $previous
}

# Chains of the whole design, on every scan_in port
proc scan_stitch {max_length report_file} {
  set block [ord::get_db_block]
  set scan_in_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(\[\d+\])?$} [$bterm getName]]} {
      lappend scan_in_ports $bterm
    }
  }
  if {[llength $scan_in_ports] == 0} {
    error "scan: the design has no scan_in port"
  }

  set domains [scan_domains]
  set shares [scan_shares $domains $max_length [llength $scan_in_ports]]
  set chains [scan_insert_spares [scan_strips $domains $shares south] $max_length]
  set ports_by_x [scan_ports_by_x $scan_in_ports]

  set out [open $report_file w]
  puts $out "chain\tclock\tflops\tscan_in\tscan_out\tfirst\tlast"
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    set in_port [lindex $ports_by_x $index]
    set out_port [scan_out_port $in_port]
    set last_net [scan_connect_chain $flops $in_port scan_enable_buffer_$index scan_enable_$index]

    # the chain ends on its port; the port buffer comes with the others
    scan_free_port $out_port
    $out_port connect $last_net

    puts $out [join [list $index $clock [llength $flops] [$in_port getName] [$out_port getName] \
                       [[lindex $flops 0] getName] [[lindex $flops end] getName]] "\t"]
    incr index
  }
  close $out
  set flop_count [llength [concat {*}[lmap chain $chains {lindex $chain 1}]]]
  puts "scan: $flop_count flops in $index chains, the longest [tcl::mathfunc::max {*}[lmap chain $chains {llength [lindex $chain 1]}]]"
}
