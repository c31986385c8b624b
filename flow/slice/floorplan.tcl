# Slice floorplan: outline, SRAM pairs, pins, taps and the scan swap

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
source $flow_dir/common/platform.tcl
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $flow_dir/common/scan_insert.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# SRAMs
set sram_master [$db findMaster fakeram_256x64]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap item [lsort -dictionary -index 0 $srams] {lindex $item 1}]
if {[llength $srams] != 4} {
  error "floorplan: [llength $srams] instances of fakeram_256x64 where the slice has four"
}
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set site [[$db findMaster DFFHQNx1_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# cell area as it will stand after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# outline
# The core is as wide as two SRAM pairs with their pin channels. Its height gives the
# starting utilization over the core less the SRAMs and their halos.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set halo $::env(SRAM_HALO)
set channel $::env(SRAM_CHANNEL)
set margin $::env(CORE_MARGIN)

set core_width [snap_up [expr {4 * $sram_width + 2 * $channel}] $site_width]
set sram_x [list 0.0 [expr {$sram_width + $channel}] [expr {2 * $sram_width + $channel}] [expr {$core_width - $sram_width}]]
set sram_orientations {MY R0 MY R0}

set spans {}
foreach x $sram_x {
  lappend spans [list [expr {max(0.0, $x - $halo)}] [expr {min($core_width, $x + $sram_width + $halo)}]]
}
set blocked_width 0.0
set reach -1.0
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  set low [expr {max($low, $reach)}]
  if {$high > $low} {
    set blocked_width [expr {$blocked_width + $high - $low}]
    set reach $high
  }
}
set blocked_area [expr {$blocked_width * ($sram_height + $halo)}]
set row_pair [expr {2 * $row_height}]
set core_height [expr {round(($cell_area / $utilization + $blocked_area) / $core_width / $row_pair) * $row_pair}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAM pairs
# Along the south edge, west to east: MY, R0 sharing a channel, then MY, R0 sharing the
# second. The two middle macros meet back to back. Each macro's y is chosen so that its
# M4 pins lie on M4 tracks.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set track_origin [um [lindex [$m4_grid getGridPatternY 0] 0]]
set track_pitch [um [lindex [$m4_grid getGridPatternY 0] 2]]
set first_pin [lindex [[$sram_master findMTerm rd_out\[0\]] getMPins] 0]
set pin_box [lindex [$first_pin getGeometry] 0]
set pin_center [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set pin_track [snap_up [expr {$margin + $pin_center - $track_origin}] $track_pitch]
set sram_y [expr {$track_origin + $pin_track - $pin_center}]

foreach inst $srams x $sram_x orientation $sram_orientations {
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] $sram_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set free_area [expr {$core_width * $core_height - $blocked_width * ($sram_y - $margin + $sram_height + $halo)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 over %.1f um2 free, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

# taps; rows are cut around the SRAMs with the halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Everything sits on the north edge, which faces the corridor. Inputs take the west half
# in data order (symbols to the decoders, configuration, scan, then the read requests
# beside the read port), outputs the east half, and the clock the middle.
proc ports_matching {pattern direction} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set middle [expr {$die_width / 2}]
set clock_gap $::env(CLOCK_PIN_GAP)
set_io_pin_constraint -pin_names clk -region top:[expr {$middle - $clock_gap / 2}]-[expr {$middle + $clock_gap / 2}]

set input_groups {}
set assigned {}
foreach pattern {{^(sym_|rst_n$)} {^cfg_} {^scan_} {^rd_}} {
  set names [ports_matching $pattern INPUT]
  lappend input_groups $names
  lappend assigned {*}$names
}
set missing {}
foreach name [ports_matching {.} INPUT] {
  if {$name ni $assigned && $name ne "clk"} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "floorplan: inputs outside the pin plan: $missing"
}
set begin $margin
set length [expr {$middle - $clock_gap - $margin}]
foreach names $input_groups {
  set end [expr {$begin + $length * [llength $names] / ([llength $assigned])}]
  set_io_pin_constraint -pin_names $names -region top:$begin-$end
  set begin $end
}
set outputs [ports_matching {.} OUTPUT]
if {[llength [ports_matching {.} INOUT]] > 0} {
  error "floorplan: the slice has no inout ports"
}
set_io_pin_constraint -pin_names $outputs -region top:[expr {$middle + $clock_gap}]-[expr {$die_width - $margin}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# scan flops
scan_swap

write_db $results/$design.odb
write_def $results/$design.def

set summary [open $results/floorplan.txt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $summary [format "cell_area_um2 %.2f" $cell_area]
puts $summary [format "free_area_um2 %.2f" $free_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
foreach inst $srams orientation $sram_orientations {
  set box [$inst getBBox]
  puts $summary [format "sram %s %s %.3f %.3f %.3f %.3f" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $summary
