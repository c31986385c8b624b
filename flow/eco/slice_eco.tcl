# Late change on the routed slice: the changed registers' new fan-in cones, the dead
# registers out of their scan chains, dead logic swept, then repair and an incremental route.
# Spare cells (spare_*) are never removed.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/corners.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/route.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set log [open $reports/eco_edits.txt w]

# cones from the resynthesized netlist
source $::env(ECO_CONES)

# timing of the signed-off layout
read_corner_spef $::env(INPUT_SPEF)
print_corner_slacks {before the change}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc is_spare {name} {
  return [string match spare_* $name]
}

# cells of the layout, fill and taps aside
proc cell_masters {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_physical $inst]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan stops reached from a load through the router's repeaters: scan inputs of
# registers, and scan_out ports.
proc scan_stops {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return [list [$inst getName]]
  }
  if {![is_repeater $inst]} {
    return {}
  }
  set out [output_iterm $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    return {}
  }
  set net [$out getNet]
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [$bterm getName]
    }
  }
  foreach load [net_loads $net] {
    lappend stops {*}[scan_stops $load]
  }
  return $stops
}

# True where every load behind a load reached through repeaters is a scan stop
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![is_repeater $inst]} {
    return 0
  }
  set net [[output_iterm $inst] getNet]
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [net_loads $net] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Dead logic: a cell whose outputs drive nothing goes, and the nets into it are looked
# at in turn. Registers, clock gates, memories and nets on ports stay.
set swept 0
proc sweep {nets} {
  global block log swept reasons
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[catch {$net getName}]} {
      continue
    }
    if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(DFF|SDF|ICG|fakeram|TAPCELL)} [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      puts $log "swept [$inst getName] [[$inst getMaster] getName]"
      dict set reasons [$inst getName] "dead logic: drove only removed cells or a replaced next state"
      odb::dbInst_destroy $inst
      incr swept
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# cells at the start, and the reason for each edit
set cells_before [cell_masters]
set spares_before [lsort [lsearch -all -inline [dict keys $cells_before] spare_*]]
set reasons [dict create]

# placement stays
remove_fillers
set placed_before [lock_placement]
global_route -start_incremental

# new cones
# Leaves are registers, found by name, and input ports, taken after their input buffer.
set eco_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf synth_net kind reference pin
  switch $kind {
    register {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        error "eco: leaf register $reference is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $reference]
      if {$bterm eq "NULL"} {
        error "eco: leaf port $reference is not in the layout"
      }
      set net [$bterm getNet]
      set loads [net_loads $net]
      if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
      }
    }
    default {
      error "eco: leaf $synth_net is a $kind, which the change does not handle"
    }
  }
  dict set eco_nets $synth_net $net
}

# Each new cell starts at its register and is moved nearer its inputs below.
lassign [lindex $eco_roots 0] first_root
set root_inst [$block findInst $first_root]
if {$root_inst eq "NULL"} {
  error "eco: changed register $first_root is not in the layout"
}
lassign [$root_inst getLocation] root_x root_y

set changed_nets [dict create]
set new_cells {}
set cell_index 0
set net_index 0
foreach cell $eco_cells {
  lassign $cell synth_name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_late_$cell_index]
  incr cell_index
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  puts $log "added [$inst getName] $master_name (synthesis $synth_name)"
  dict set reasons [$inst getName] "fan-in cone of the changed registers in the changed netlist (synthesis $synth_name)"
  foreach connection $connections {
    lassign $connection pin synth_net
    if {![dict exists $eco_nets $synth_net]} {
      dict set eco_nets $synth_net [odb::dbNet_create $block eco_late_net_$net_index]
      incr net_index
    }
    set net [dict get $eco_nets $synth_net]
    [$inst findITerm $pin] connect $net
    dict set changed_nets [$net getName] $net
  }
  lappend new_cells $inst
}

set old_nets {}
foreach root $eco_roots {
  lassign $root register synth_net
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: changed register $register is not in the layout"
  }
  if {![dict exists $eco_nets $synth_net]} {
    error "eco: the cone of $register has no net $synth_net"
  }
  set d [$inst findITerm D]
  lappend old_nets [$d getNet]
  $d disconnect
  $d connect [dict get $eco_nets $synth_net]
  puts $log "changed $register D"
}
sweep $old_nets

# dead registers
# A register of the frozen netlist that the changed netlist lacks leaves its chain: the
# loads of its output on the scan path move to the net on its scan input. Registers in
# neither netlist, the spare flops, stay.
set missing 0
foreach name $eco_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_register $inst]} {
    incr missing
  }
}
if {$missing > 0} {
  error "eco: $missing registers of the changed RTL are not in the layout"
}
set removed {}
foreach name $eco_dead_registers {
  if {[is_spare $name]} {
    error "eco: $name is named as a spare but is a register of the frozen netlist"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_register $inst]} {
    error "eco: register $name of the frozen netlist is not in the layout"
  }
  lappend removed $inst
}
set removed_names {}
set removed_outputs {}
set inputs {}
foreach inst $removed {
  set name [$inst getName]
  set scan_in [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  set moved 0
  foreach load [net_loads $out] {
    if {[llength [scan_stops $load]] > 0} {
      if {![scan_only $load]} {
        error "eco: [[$load getInst] getName] carries $name to its scan stop and to functional loads"
      }
      $load disconnect
      $load connect $scan_in
      incr moved
    }
  }
  if {$moved != 1} {
    error "eco: $name has $moved loads on its scan path, not one"
  }
  dict set changed_nets [$scan_in getName] $scan_in
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts $log "removed $name"
  dict set reasons $name "register of the frozen netlist that the changed netlist lacks, its scan load spliced onto its scan input"
  lappend removed_names $name
  lappend removed_outputs [$out getName]
  odb::dbInst_destroy $inst
}
sweep $inputs

# Whatever the removed registers drove must have gone with them.
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    error "eco: net $name lost its register but still has loads"
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $eco_roots] registers changed,\
  [llength $removed_names] registers removed, $swept dead cells swept"

# places of the new cells
# Each goes to the mean of the placed cells that it connects, which the legaliser then
# turns into the nearest free sites.
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $placed_before [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells connect no placed cell"
}
global_connect
detailed_placement

# repair on the extracted wires, with estimates for the new nets
# Hold is repaired only where the change breaks it. With a margin the repair pads every
# endpoint of the signed-off layout that meets hold narrowly (over 300 buffers), which
# the change has no need of.
estimate_parasitics -placement
read_corner_spef $::env(INPUT_SPEF)
print_corner_slacks {after the change}
set cells_before_repair [cell_masters]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_CELLS) -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement

set placed_since [unlock_placement $placed_before]
set cells_after_repair [cell_masters]
foreach name [dict keys $cells_before_repair] {
  if {![dict exists $cells_after_repair $name]} {
    dict set reasons $name "timing repair after the change"
  }
}
set repair_cells 0
foreach inst $placed_since {
  if {![string match eco_late_* [$inst getName]]} {
    incr repair_cells
    dict set reasons [$inst getName] "timing repair after the change"
  }
}
set changed_nets [dict merge $changed_nets [signal_nets $placed_since]]
puts "eco: $repair_cells repair cells added, [dict size $changed_nets] nets rerouted"
destroy_wires $changed_nets
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# detailed route of the changed nets, then fill
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# final checks
set drc_count [check_routed_layout $reports/final_drc.rpt]

# edits of this run
# Every cell added or removed must have its reason, and every spare must still be there.
# The list is the source of the [frozen] exceptions of the change's sign-off.
set cells_after [cell_masters]
set edits [open $results/edits.tsv w]
puts $edits "edit\tcell\tmaster\treason"
set unexplained {}
foreach {edit from to} [list added $cells_after $cells_before removed $cells_before $cells_after] {
  foreach name [lsort [dict keys $from]] {
    if {[dict exists $to $name]} {
      continue
    }
    if {![dict exists $reasons $name]} {
      lappend unexplained "$edit $name"
      continue
    }
    puts $edits [join [list $edit $name [dict get $from $name] [dict get $reasons $name]] \t]
  }
}
close $edits
if {[llength $unexplained] > 0} {
  error "eco: cells changed with no recorded reason: [lrange $unexplained 0 9]"
}
set spares_after [lsort [lsearch -all -inline [dict keys $cells_after] spare_*]]
if {$spares_after ne $spares_before} {
  error "eco: spare cells changed: [llength $spares_before] before, [llength $spares_after] after"
}

write_db $results/$design.odb
write_def $results/$design.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(FILL_CELLS)] $results/$design.v

# scan chains after the change
# Each chain is traced again from its scan_in port, and the list is written anew with
# the new lengths.
set chains_in [open $::env(INPUT_CHAINS)]
set header [gets $chains_in]
set chains_out [open $results/scan_chains.tsv w]
puts $chains_out $header
while {[gets $chains_in line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] chain clock length scan_in scan_out first last
  set net [[$block findBTerm $scan_in] getNet]
  set count 0
  set first_now ""
  set last_now ""
  while 1 {
    set stops {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach load [net_loads $net] {
      foreach stop [scan_stops $load] {
        lappend stops [list load $load $stop]
      }
    }
    if {[llength $stops] != 1} {
      error "eco: chain $chain has [llength $stops] scan stops after $count registers ($last_now): $stops"
    }
    lassign [lindex $stops 0] kind item stop
    if {$kind eq "port"} {
      set end $item
      break
    }
    set inst [$block findInst $stop]
    if {$inst eq "NULL"} {
      set end $stop
      break
    }
    incr count
    if {$first_now eq ""} {
      set first_now $stop
    }
    set last_now $stop
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne $scan_out} {
    error "eco: chain $chain from $scan_in ends at $end, not $scan_out"
  }
  if {$count != $length} {
    puts $log "chain $chain: $length registers before, $count after"
  }
  puts $chains_out [join [list $chain $clock $count $scan_in $scan_out $first_now $last_now] \t]
}
close $chains_in
close $chains_out

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_corner_spef $results/$design.spef
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
source $flow_dir/common/corner_report.tcl
set summary [open $reports/summary.txt a]
puts $summary "eco_cells_added [llength $new_cells]"
puts $summary "eco_registers_removed [llength $removed_names]"
puts $summary "eco_cells_swept $swept"
puts $summary "eco_spare_cells [llength $spares_after]"
puts $summary "eco_repair_cells $repair_cells"
puts $summary "drc_markers $drc_count"
close $summary
close $log
