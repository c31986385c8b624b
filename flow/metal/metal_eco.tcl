# Metal-only change of the top (ALARM_MASK bit 3, ID 0x50534D02) on its routed database

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

read_db $::env(INPUT_DB)

# settings of the place-and-route tool at hand, which the tools include names
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

source $flow_dir/common/corners.tcl
source $flow_dir/common/route.tcl
source $flow_dir/top/constraints.tcl
source $flow_dir/top/slice_clocks.tcl
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set ::clock_tree_built 1
top_read_sdc

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

# Census
# Name, master, place, orientation and status of every instance.
proc census {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

set cells_before [census]
puts "metal: [dict size $cells_before] instances before the change"

# Lookups
# The database keeps the netlist's escapes in names (alarm_mask\[2\]), which are dropped
# before matching.
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] instances match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# A buffer or hold cell passes its one input on unchanged.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# The net ahead of any buffers and hold cells that drive the given one
proc source_net {net} {
  while {[set driver [driver_of $net]] ne "" && [is_buffer [$driver getInst]]} {
    set net [net_of [$driver getInst] A]
  }
  return $net
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Taps
# Nets are found from registers of known names and the form of the logic around them, so
# that the script reads the netlist of the database it is given. Each step stops with a
# message if the form is not the expected one.
set mask_flop [find_one {u_registers.alarm_mask\[2\]*}]
set mask_next [[driver_of [net_of $mask_flop D]] getInst]
if {![string match AO221* [master_of $mask_next]]} {
  error "metal: alarm_mask\[2\] is loaded through [master_of $mask_next], expected an AO221"
}
set mask_load [net_of $mask_next B2]
set mask_hold [net_of $mask_next A2]
set hold_driver [driver_of $mask_hold]
if {$hold_driver eq "" || ![string match INV* [master_of [$hold_driver getInst]]]
    || [net_of [$hold_driver getInst] A] ne $mask_load} {
  error "metal: the alarm_mask load enable and its complement are not B2 and A2 of [$mask_next getName]"
}
set axi_reset [net_of $mask_next C]
set mask2_true [net_of $mask_next A1]

set write_data3_low [net_of [find_one {u_registers.u_slave.write_data\[3\]*}] QN]
set short_low [net_of [find_one {u_status.sticky\[4\]*}] QN]

# The read decode of ALARM_MASK is the input of the load enable's gate that the read
# multiplexer also ANDs with alarm_mask[2].
set mask_select ""
foreach iterm [input_pins [[driver_of $mask_load] getInst]] {
  set candidate [$iterm getNet]
  foreach load [$candidate getITerms] {
    set reader [$load getInst]
    if {$reader eq $mask_next || ![$load isInputSignal]} {
      continue
    }
    foreach other [input_pins $reader] {
      if {[source_net [$other getNet]] eq $mask2_true} {
        set mask_select $candidate
      }
    }
  }
}
if {$mask_select eq ""} {
  error "metal: no read decode of ALARM_MASK found beside [[driver_of $mask_load] getInst]"
}

# Bit 3 of the read data is the one input of the read data register's gate that neither
# another bit's gate nor the register's own output gives.
set read_flop [find_one {u_registers.u_slave.s_axi_rdata\[3\]*}]
set read_next [[driver_of [net_of $read_flop D]] getInst]
set shared {}
foreach bit {2 4} {
  set other [[driver_of [net_of [find_one "u_registers.u_slave.s_axi_rdata\\\[$bit\\\]*"] D]] getInst]
  foreach iterm [input_pins $other] {
    lappend shared [source_net [$iterm getNet]]
  }
}
set own [net_of $read_flop QN]
set read_candidates {}
foreach iterm [input_pins $read_next] {
  set net [source_net [$iterm getNet]]
  set driver [driver_of $net]
  if {$driver ne "" && [string match INV* [master_of [$driver getInst]]]
      && [source_net [net_of [$driver getInst] A]] eq $own} {
    continue
  }
  if {$net ni $shared} {
    lappend read_candidates $iterm
  }
}
if {[llength $read_candidates] != 1} {
  error "metal: [llength $read_candidates] candidates for read data bit 3 at [$read_next getName]"
}
set read_pin [lindex $read_candidates 0]
set read_data3 [$read_pin getNet]

# The alarm's next state, ahead of the buffers that drive its D pin. The new term joins
# there, so that it takes the same wire and buffers as STATUS.LOST.
set alarm_flop [find_one {u_alarms.alarm_lost_word*}]
set alarm_pin [pin_of $alarm_flop D]
while {[set driver [driver_of [$alarm_pin getNet]]] ne "" && [is_buffer [$driver getInst]]} {
  set alarm_pin [pin_of [$driver getInst] A]
}
set alarm_next [$alarm_pin getNet]

foreach name {mask_load mask_hold axi_reset write_data3_low short_low mask_select read_data3 alarm_next} {
  puts [format "metal: tap %-16s %s" $name [[set $name] getName]]
}

# Spares
# The lowest-numbered spare of a kind in the island whose output drives nothing.
set island $::env(METAL_ISLAND)
set taken {}

proc take_spare {kind} {
  global island taken
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_${island}_${kind}_(\\d+)\$" [$inst getName] -> number] && $inst ni $taken} {
      lappend candidates [list $number $inst]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {$kind ne "flop" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set free 0
        }
      }
    }
    if {$kind eq "flop" && [[net_of $inst D] getName] ne "spare_${island}_tie_lo"} {
      set free 0
    }
    if {$free} {
      lappend taken $inst
      return $inst
    }
  }
  error "metal: no free spare of kind $kind in island $island"
}

# Edits
# Every net that gains or loses a pin is rerouted, and every pin moved is listed.
set touched [dict create]
set edits {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Spares and ties are dont_touch so that repair leaves them alone, which also bars a
# reconnection: it is lifted for the edit and set again after it.
proc attach {inst pin net} {
  global edits
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  lappend edits [list [$inst getName] [[$inst getMaster] getName] $pin \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  set held [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach object $objects state $held {
    $object setDoNotTouch $state
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal: net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc output_net {inst name} {
  set net [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $inst [[$iterm getMTerm] getName] $net
    }
  }
  return $net
}

global_route -start_incremental

# ALARM_MASK bit 3: load enable, synchronous reset to 0, stored true in the QN-only flop
set mask3_flop [take_spare flop]
set next_gate [take_spare ao22]
set reset_gate [take_spare nor2]
set mask3_low [[pin_of $mask3_flop QN] getNet]
if {$mask3_low eq "NULL"} {
  set mask3_low [output_net $mask3_flop metal_alarm_mask3_n]
}
attach $next_gate A1 $write_data3_low
attach $next_gate A2 $mask_load
attach $next_gate B1 $mask3_low
attach $next_gate B2 $mask_hold
set mask3_next_low [output_net $next_gate metal_alarm_mask3_next_n]
attach $reset_gate A $mask3_next_low
attach $reset_gate B $axi_reset
attach $mask3_flop D [output_net $reset_gate metal_alarm_mask3_d]
touch $mask3_low

# read back under the ALARM_MASK decode
set mask3_inverter [take_spare inv]
set read_and [take_spare and2]
set read_or [take_spare or2]
attach $mask3_inverter A $mask3_low
set mask3 [output_net $mask3_inverter metal_alarm_mask3]
attach $read_and A $mask_select
attach $read_and B $mask3
set read_term [output_net $read_and metal_read_mask3]
attach $read_or A $read_data3
attach $read_or B $read_term
set read_pin_name [[$read_pin getMTerm] getName]
attach [$read_pin getInst] $read_pin_name [output_net $read_or metal_read_data3]

# STATUS.SHORT into alarm_lost_word
# Spare hold cells listed in METAL_SHORT_HOLD (kinds, such as hold2) are chained into the
# clk side of the term, for a layout where its FF hold needs them.
set short_in $short_low
set hold_index 0
foreach kind [expr {[info exists ::env(METAL_SHORT_HOLD)] ? $::env(METAL_SHORT_HOLD) : ""}] {
  set hold [take_spare $kind]
  attach $hold A $short_in
  set short_in [output_net $hold metal_short_hold_$hold_index]
  incr hold_index
}
set short_or [take_spare or2]
set short_nor [take_spare nor2]
set alarm_or [take_spare or2]
attach $short_or A $short_in
attach $short_or B $mask3_low
set short_masked_low [output_net $short_or metal_short_masked_n]
attach $short_nor A $short_masked_low
attach $short_nor B $axi_reset
set short_term [output_net $short_nor metal_short_term]
attach $alarm_or A $alarm_next
attach $alarm_or B $short_term
attach [$alarm_pin getInst] [[$alarm_pin getMTerm] getName] [output_net $alarm_or metal_alarm_lost_next]

# ID 0x02
# Bits 0 and 1 move every load to the opposite tie of their pair.
proc move_to_opposite {bit from from_pin to to_pin} {
  set source [find_one "u_registers.u_revision.g_bit\\\[$bit\\\].u_$from"]
  set target [find_one "u_registers.u_revision.g_bit\\\[$bit\\\].u_$to"]
  set from_net [net_of $source $from_pin]
  set to_net [[pin_of $target $to_pin] getNet]
  if {$to_net eq "NULL"} {
    set to_net [new_net metal_revision_$bit]
    attach $target $to_pin $to_net
  }
  if {[llength [$to_net getITerms]] > 1 || [llength [$to_net getBTerms]] > 0} {
    error "metal: [$target getName] has loads already, so bit $bit is not at its 1.1 value"
  }
  set loads {}
  foreach iterm [$from_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "metal: [$source getName] drives nothing, so bit $bit is not at its 1.1 value"
  }
  foreach iterm $loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $to_net
  }
  puts "metal: ID bit $bit moved from [$source getName] to [$target getName], [llength $loads] loads"
}

move_to_opposite 0 high H low L
move_to_opposite 1 low L high H

# Route
puts "metal: [llength $taken] spares used, [dict size $touched] nets rerouted"
destroy_wires $touched
global_route -end_incremental -congestion_report_file $reports/congestion_metal.rpt
stop_on_overflow $reports/congestion_metal.rpt
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Frozen cells
set cells_after [census]
set differences {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend differences "$name changed from {$record} to {[dict get $cells_after $name]}"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences]} {
  puts [join [lrange $differences 0 19] \n]
  error "metal: [llength $differences] instances differ from the routed database"
}
puts "metal: [dict size $cells_after] instances, every one as before"

set drc_count [check_routed_layout $reports/final_drc.rpt]

write_db $results/$design.odb
write_def $results/$design.def
set stream [open $results/edits.tsv w]
puts $stream "instance\tcell\tpin\tnet_before\tnet_after"
foreach edit $edits {
  puts $stream [join $edit \t]
}
close $stream
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$::env(TOP_FILL_CELLS)] $results/$design.v

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$design.spef
read_corner_spef $results/$design.spef
top_read_sdc
source $flow_dir/common/corner_report.tcl

# Electrical limits
# The change hangs new wire and pins on existing drivers, so a slew, load or fanout limit
# broken at either corner anywhere in the top fails the stage. Release 1.1's first layout
# broke max slew at SS on nine pins of two tapped nets, which sign-off found after the
# stage had passed. Every line of the report is read; one of an unknown form stops too.
proc electrical_violations {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set violations {}
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^max (slew|capacitance|fanout)$} $line]
        || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack state]} {
      if {$state eq "VIOLATED"} {
        lappend violations $line
      }
      continue
    }
    error "metal: unparsed line in $file: $line"
  }
  return $violations
}
set violations [electrical_violations $reports/electrical.txt]
report_checks -path_delay min -corner fast -through $short_term -fields {slew cap input_pins} -digits 1 \
  > $reports/short_hold.txt
report_checks -path_delay max -corner slow -through $short_term -fields {slew cap input_pins} -digits 1 \
  > $reports/short_setup.txt
set summary [open $reports/summary.txt a]
puts $summary "metal_spares_used [llength $taken]"
puts $summary "metal_nets_rerouted [dict size $touched]"
puts $summary "drc_markers $drc_count"
puts $summary "electrical_violations [llength $violations]"
close $summary
if {[llength $violations]} {
  puts [join $violations \n]
  error "metal: [llength $violations] pins break a slew, load or fanout limit (reports/electrical.txt)"
}
