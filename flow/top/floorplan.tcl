# Top floorplan: slice rows around the corridor, pins by edge, taps and the scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
source $flow_dir/common/platform.tcl
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $flow_dir/common/scan_insert.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# slices
# u_slice_k stands in column k div 2, the even ones in the south row.
set slices [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    error "floorplan: block [$inst getName] is no slice"
  }
  dict set slices $index $inst
}
set slice_count [dict size $slices]
if {$slice_count != 8} {
  error "floorplan: $slice_count slice instances, the plan has eight"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set columns [expr {$slice_count / 2}]

# The top routes only on M7 over the slices, so their LEF must close every layer below it.
set top_layer [$tech findLayer $::env(TOP_MAX_ROUTING_LAYER)]
set closed [dict create]
foreach box [$slice_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0 &&
      [$box xMax] >= [$slice_master getWidth] && [$box yMax] >= [$slice_master getHeight]} {
    dict set closed [$layer getName] 1
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$top_layer getRoutingLevel] &&
      ![dict exists $closed [$layer getName]]} {
    error "floorplan: the slice LEF leaves [$layer getName] open over the slice"
  }
}

set site [[$db findMaster DFFHQNx1_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# corridor wires
# A slice net that reaches a port (clock, scan) leaves by the south edge. A net shared by
# several slices is a configuration broadcast. The others run along the corridor, inputs
# from the west end and outputs as if to a gearbox at the east end. The placer puts the
# gearbox's registers at x 250 to 400 um, where the read data meet, so the cuts east of
# there carry fewer wires than counted and the count is an upper bound.
set inputs [lrepeat $columns 0]
set outputs [lrepeat $columns 0]
set broadcast [dict create]
dict for {index inst} $slices {
  set column [expr {$index / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set reached 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        incr reached
      }
    }
    if {$reached > 1} {
      dict lappend broadcast [$net getName] $column
    } elseif {[$iterm isInputSignal]} {
      lset inputs $column [expr {[lindex $inputs $column] + 1}]
    } else {
      lset outputs $column [expr {[lindex $outputs $column] + 1}]
    }
  }
}
set cuts {}
for {set cut 0} {$cut <= $columns} {incr cut} {
  set wires 0
  for {set column 0} {$column < $columns} {incr column} {
    incr wires [lindex [expr {$column >= $cut ? $inputs : $outputs}] $column]
  }
  dict for {name reach} $broadcast {
    if {[tcl::mathfunc::min {*}$reach] < $cut && $cut <= [tcl::mathfunc::max {*}$reach]} {
      incr wires
    }
  }
  lappend cuts $wires
}
set worst_cut [tcl::mathfunc::max {*}$cuts]
set corridor [snap_up [expr {double($worst_cut) / $::env(TOP_CORRIDOR_TRACKS_PER_UM)}] [expr {2 * $row_height}]]
puts [format "floorplan: corridor wires by cut from west to east %s, %.2f um for %d" [join $cuts ", "] $corridor $worst_cut]

# outline
# Bottom up: the south strip for the register block, the south row, the corridor and the
# north row flush with the core's top edge. The width follows from the aspect ratio, and
# what the slice rows leave goes to the two ends by the flops of their units. The east
# strip ends up holding only the column pins' buffers.
set margin $::env(TOP_CORE_MARGIN)
set channel $::env(TOP_SLICE_CHANNEL)
set south_strip [snap_up $::env(TOP_SOUTH_STRIP) $row_height]
set core_height [snap_up [expr {$south_strip + 2 * $slice_height + $corridor}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [snap_up [expr {$::env(TOP_ASPECT) * $die_height - 2 * $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set row_span [expr {$columns * $slice_width + ($columns - 1) * $channel}]
set ends [expr {$core_width - $row_span}]
if {$ends <= 0} {
  error "floorplan: the slice rows ($row_span um) do not fit a core $core_width um wide"
}

set end_flops {west 0 east 0}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] eq ""} {
    continue
  }
  foreach end {west east} setting {TOP_WEST_UNITS TOP_EAST_UNITS} {
    foreach unit $::env($setting) {
      if {[string first "$unit." [$inst getName]] == 0} {
        dict incr end_flops $end
      }
    }
  }
}
if {[dict get $end_flops west] == 0 || [dict get $end_flops east] == 0} {
  error "floorplan: no flops found for an end strip ($end_flops)"
}
set west_strip [expr {$ends * [dict get $end_flops west] / double([dict get $end_flops west] + [dict get $end_flops east])}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
  -clock $::env(TOP_MIN_CLK_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# slices
# A slice's x is a common multiple of the site and of the M3 and M5 pitches, so that its
# pins stand on the top's tracks in both orientations. The mirrored north row keeps x.
set grid [$site getWidth]
foreach name {M3 M5} {
  set pitch [lindex [[$block findTrackGrid [$tech findLayer $name]] getGridPatternX 0] 2]
  set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
}
set grid [um $grid]
set south_y [expr {$margin + $south_strip}]
set north_y [expr {$margin + $core_height - $slice_height}]
set corridor_low [expr {$south_y + $slice_height}]
set corridor_high $north_y
set column_x [list [snap_up [expr {$margin + $west_strip}] $grid]]
for {set column 1} {$column < $columns} {incr column} {
  lappend column_x [snap_up [expr {[lindex $column_x end] + $slice_width + $channel}] $grid]
}
set channels {}
for {set column 1} {$column < $columns} {incr column} {
  set gap [expr {[lindex $column_x $column] - [lindex $column_x $column-1] - $slice_width}]
  if {$gap > $::env(TOP_CHANNEL_LIMIT)} {
    error "floorplan: channel of $gap um between columns, over the $::env(TOP_CHANNEL_LIMIT) um limit"
  }
  lappend channels $gap
}
dict for {index inst} $slices {
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# taps; rows are cut out of the channels and off the pin edges
set halo_x [snap_up [expr {[tcl::mathfunc::max {*}$channels] / 2}] $site_width]
tapcell -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $::env(TOP_SLICE_HALO_Y)

# pins
# Pins at every other track of each pin layer; a band is as long as its pins need at that
# density, with some spare.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc pins_per_um {layers} {
  set block [ord::get_db_block]
  set density 0.0
  foreach name $layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set pitch [lindex [$grid getGridPatternY 0] 2]
    } else {
      set pitch [lindex [$grid getGridPatternX 0] 2]
    }
    set density [expr {$density + 1.0 / (2 * [um $pitch])}]
  }
  return $density
}
proc band_length {count layers} {
  return [expr {$count * (1 + $::env(TOP_PIN_SPARE_PCT) / 100.0) / [pins_per_um $layers]}]
}
proc slice_pin_of_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
      return [list $index [$iterm getMTerm]]
    }
  }
  return ""
}
set pin_bands {}

# West edge: the symbol bus, centred on the corridor. The bits of the south row's slices
# take the lower half and those of the north row the upper half, so each row's groups
# keep to their side of the corridor.
set corridor_middle [expr {($corridor_low + $corridor_high) / 2}]
set bus_width [dict create]
foreach mterm [$slice_master getMTerms] {
  if {[regexp {^(sym_[a-z]+)\[\d+\]$} [$mterm getName] -> bus]} {
    dict incr bus_width $bus
  }
}
set west_ports [ports_matching {^sym_}]
set halves {south {} north {} shared {}}
foreach name $west_ports {
  if {[regexp {^(sym_[a-z]+)\[(\d+)\]$} $name -> bus bit] && [dict exists $bus_width $bus]} {
    set index [expr {$bit / [dict get $bus_width $bus]}]
    dict lappend halves [expr {$index % 2 == 0 ? "south" : "north"}] $name
  } else {
    dict lappend halves shared $name
  }
}
set half_length [expr {[band_length [llength $west_ports] $::env(TOP_IO_H)] / 2}]
set shared_length [band_length [llength [dict get $halves shared]] $::env(TOP_IO_H)]
set west_low [expr {$corridor_middle - $shared_length / 2}]
set west_high [expr {$corridor_middle + $shared_length / 2}]
set_io_pin_constraint -pin_names [dict get $halves south] -region left:[expr {$west_low - $half_length}]-$west_low
set_io_pin_constraint -pin_names [dict get $halves shared] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [dict get $halves north] -region left:$west_high-[expr {$west_high + $half_length}]
lappend pin_bands [list west [llength $west_ports] [expr {$west_low - $half_length}] [expr {$west_high + $half_length}]]

# East edge: the column bus, centred on the corridor
set east_ports [ports_matching {^col_}]
set east_length [band_length [llength $east_ports] $::env(TOP_IO_H)]
set_io_pin_constraint -pin_names $east_ports \
  -region right:[expr {$corridor_middle - $east_length / 2}]-[expr {$corridor_middle + $east_length / 2}]
lappend pin_bands [list east [llength $east_ports] [expr {$corridor_middle - $east_length / 2}] \
                     [expr {$corridor_middle + $east_length / 2}]]

# South edge
# The clock, the reset and the scan enable come in below the middle channel, so that the
# clock runs up the channel to a root at the centre of the corridor, with the slices' clock
# pins and both ends about equally far from it. The AXI port, its clock and the alarms
# sit beside them. Each column's slice chains come in right under the slices' scan pins
# and reach the corridor over the south slice on M7. The top's own chain ports are spread
# along the edge for now, and placement moves each pair under the ends of its chain.
set middle_channel [expr {([lindex $column_x [expr {$columns / 2}]] + [lindex $column_x [expr {$columns / 2 - 1}]] + $slice_width) / 2}]
set axi_ports [ports_matching {^(s_axi_|axi_|alarm_)}]
set slice_scan [dict create]
set top_scan {}
foreach name [ports_matching {^scan_(in|out)\[\d+\]$}] {
  set bterm [$block findBTerm $name]
  set found [slice_pin_of_net [$bterm getNet]]
  if {$found eq ""} {
    regexp {\[(\d+)\]$} $name -> bit
    lappend top_scan [list $bit $name]
  } else {
    lassign $found index mterm
    set column [expr {$index / 2}]
    set box [$mterm getBBox]
    set x [expr {[lindex $column_x $column] + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    dict lappend slice_scan [list $column [$bterm getIoType]] [list $name $x]
  }
}
set assigned [concat $west_ports $east_ports $axi_ports [lmap item $top_scan {lindex $item 1}]]
dict for {key items} $slice_scan {
  lappend assigned {*}[lmap item $items {lindex $item 0}]
}
set middle_ports {}
foreach name [ports_matching {.}] {
  if {$name ni $assigned} {
    lappend middle_ports $name
  }
}

set middle_length [band_length [llength $middle_ports] $::env(TOP_IO_V)]
set_io_pin_constraint -pin_names $middle_ports \
  -region bottom:[expr {$middle_channel - $middle_length / 2}]-[expr {$middle_channel + $middle_length / 2}]
lappend pin_bands [list south_core [llength $middle_ports] [expr {$middle_channel - $middle_length / 2}] \
                     [expr {$middle_channel + $middle_length / 2}]]

set axi_begin [expr {$middle_channel + $middle_length / 2 + 1.0}]
set axi_end [expr {$axi_begin + [band_length [llength $axi_ports] $::env(TOP_IO_V)]}]
set_io_pin_constraint -pin_names $axi_ports -region bottom:$axi_begin-$axi_end
lappend pin_bands [list south_axi [llength $axi_ports] $axi_begin $axi_end]

dict for {key items} $slice_scan {
  lassign $key column direction
  set names [lmap item $items {lindex $item 0}]
  set centre [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set length [band_length [llength $names] $::env(TOP_IO_V)]
  set_io_pin_constraint -pin_names $names \
    -region bottom:[expr {$centre - $length / 2}]-[expr {$centre + $length / 2}]
  lappend pin_bands [list south_scan_column_${column}_[string tolower $direction] [llength $names] \
                       [expr {$centre - $length / 2}] [expr {$centre + $length / 2}]]
}

set chain_bits [lsort -integer -unique [lmap item $top_scan {lindex $item 0}]]
set step [expr {$core_width / [llength $chain_bits]}]
set position 0
foreach bit $chain_bits {
  set names {}
  foreach item $top_scan {
    if {[lindex $item 0] == $bit} {
      lappend names [lindex $item 1]
    }
  }
  set centre [expr {$margin + ($position + 0.5) * $step}]
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
  incr position
}
lappend pin_bands [list south_top_chains [llength $top_scan] $margin [expr {$margin + $core_width}]]

place_pins -hor_layers $::env(TOP_IO_H) -ver_layers $::env(TOP_IO_V)

# pins held at the released places
# A netlist change moves the pin placer's answer even where no port changed, so every
# signal pin is put back where the table has it, and a pin missing from it stops the run.
if {$::env(TOP_PIN_TABLE) ne ""} {
  set held [dict create]
  set stream [open $::env(TOP_PIN_TABLE)]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin\t* $line]} {
      continue
    }
    lassign [split $line \t] name layer x_low y_low x_high y_high
    if {![string is integer -strict $y_high]} {
      error "pins: $::env(TOP_PIN_TABLE) has a line that cannot be read: $line"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name of the table is no port of the netlist"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x_low $y_low $x_high $y_high
    $bpin setPlacementStatus FIRM
    dict set held $name 1
  }
  close $stream
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $held [$bterm getName]]} {
      error "pins: [$bterm getName] is not in $::env(TOP_PIN_TABLE)"
    }
  }
  puts "pins: [dict size $held] held at the places of $::env(TOP_PIN_TABLE)"
}

# scan flops
scan_swap

write_db $results/$design.odb
write_def $results/$design.def

set summary [open $results/floorplan.txt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $summary [format "aspect %.3f" [expr {$die_width / $die_height}]]
puts $summary [format "slice_um %.3f %.3f" $slice_width $slice_height]
puts $summary "corridor_cut_wires [join $cuts { }]"
puts $summary "corridor_inputs_by_column [join $inputs { }]"
puts $summary "corridor_outputs_by_column [join $outputs { }]"
puts $summary "corridor_broadcast_nets [dict size $broadcast]"
puts $summary [format "corridor_um %.3f %.3f height %.3f" $corridor_low $corridor_high [expr {$corridor_high - $corridor_low}]]
puts $summary [format "south_strip_um %.3f" $south_strip]
puts $summary [format "west_strip_um %.3f flops %d" [expr {[lindex $column_x 0] - $margin}] [dict get $end_flops west]]
puts $summary [format "east_strip_um %.3f flops %d" [expr {$margin + $core_width - [lindex $column_x end] - $slice_width}] [dict get $end_flops east]]
puts $summary "channels_um [lmap gap $channels {format %.3f $gap}]"
puts $summary [format "slice_x_grid_um %.3f" $grid]
dict for {index inst} $slices {
  set box [$inst getBBox]
  puts $summary [format "slice %s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach band $pin_bands {
  lassign $band name count low high
  puts $summary [format "pins %s %d %.3f %.3f" $name $count $low $high]
}
close $summary
