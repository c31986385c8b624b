# Top power grid: straps for the cells, M7 onto the slices and an M8 and M9 mesh under the bumps

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/platform.tcl

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# corridor between the slice rows
# The M5 straps over the corridor's rails end a pin-edge gap short of both rows. Each
# end must lie close to an M6 strap of its net: in the first grid the last VDD strap
# sat under the north row's pin edge, 21 um of M5 hung from the one below it, and the
# static drop there was 4.8% at sign-off. The M6 offset puts the first VDD strap so that
# the end spans of both nets are equal and below one M6 pitch.
set core [$block getCoreArea]
set corridor_south [$core yMin]
set corridor_north [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch [$inst getOrient] {
    R0 { set corridor_south [expr {max($corridor_south, [[$inst getBBox] yMax])}] }
    MX { set corridor_north [expr {min($corridor_north, [[$inst getBBox] yMin])}] }
    default { error "pdn: [$inst getName] is [$inst getOrient], with no known pin edge" }
  }
}
set m5_south [expr {[um $corridor_south] + $::env(TOP_PIN_EDGE_GAP)}]
set m5_north [expr {[um $corridor_north] - $::env(TOP_PIN_EDGE_GAP)}]
set m6_pitch $::env(TOP_M6_PITCH)
set span [expr {$m5_north - $m5_south}]
set vdd_straps [expr {int(floor(($span - $m6_pitch / 2) / $m6_pitch)) + 1}]
set end_span [expr {($span - ($vdd_straps - 1) * $m6_pitch - $m6_pitch / 2) / 2}]
set m6_offset [expr {fmod($m5_south + $end_span - [um [$core yMin]], $m6_pitch)}]
puts [format "corridor M5 from %.3f to %.3f um: M6 pitch %.1f, offset %.3f, end spans %.2f and %.2f um" \
  $m5_south $m5_north $m6_pitch $m6_offset $end_span [expr {$end_span + $m6_pitch / 2}]]

# cell grid and mesh
# The corridor's wires run on M2, M4 and M6, and its M5 is nearly empty, so the rails
# get dense M5 straps and M6 only as many as the drop needs. pdngen puts V6 cuts closer
# than the 45 nm that the rules ask, and V8 cuts too close for the GDS check, so both
# connections get a cut pitch.
set strap_pitch $::env(TOP_STRAP_PITCH)
set mesh_pitch $::env(TOP_MESH_PITCH)
set mesh_width $::env(TOP_MESH_WIDTH)
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $::env(TOP_M5_PITCH) -offset [expr {$::env(TOP_M5_PITCH) / 4}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $strap_pitch -offset [expr {3 * $strap_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slice grid
# M7 straps cross the slices' M6 supply pins and take them up to the mesh. They are the
# top's only wires over a slice besides its M7 signals.
set slice_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name slices -macro -cells [lsort -unique $slice_masters] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch [expr {$strap_pitch / 2}] -offset [expr {$strap_pitch / 8}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# strap ends at the slices' pin edges
# The cell grid's M5 straps end on an M6 strap that runs 0.13 um under the north row's pin
# edge. A slice pin on a strap's track could then be reached only from above, through the
# slice's M6 obstruction, and the router did that with a short on each such pin. Every M5
# strap end within the gap of a pin edge is cut back to it, with its via to M6, as the
# south row already has it.
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(TOP_PIN_EDGE_GAP) * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set cut_straps 0
set cut_vias 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set edge [$box yMax]; set side 1 }
    MX { set edge [$box yMin]; set side -1 }
    default { error "pdn: [$inst getName] is [$inst getOrient], with no known pin edge" }
  }
  set limit [expr {$edge + $side * $gap}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set cut_spans {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5
            || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} {
          continue
        }
        set end [expr {$side > 0 ? [$sbox yMin] : [$sbox yMax]}]
        if {($end - $edge) * $side < 0 || ($end - $limit) * $side >= 0} {
          continue
        }
        if {$side > 0} {
          odb::dbSBox_create $swire $m5 [$sbox xMin] $limit [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]
        } else {
          odb::dbSBox_create $swire $m5 [$sbox xMin] [$sbox yMin] [$sbox xMax] $limit [$sbox getWireShapeType]
        }
        lappend cut_spans [list [$sbox xMin] [$sbox xMax] [expr {min($end, $limit)}] [expr {max($end, $limit)}]]
        odb::dbSBox_destroy $sbox
        incr cut_straps
      }
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[$via getBottomLayer] ne $m5 && [$via getTopLayer] ne $m5} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach span $cut_spans {
          lassign $span x1 x2 y1 y2
          if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            odb::dbSBox_destroy $sbox
            incr cut_vias
            break
          }
        }
      }
    }
  }
}
puts "strap ends cut back at the slices' pin edges: $cut_straps straps, $cut_vias vias"

# The kit gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021). These
# are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# bump array
# Each rail has a bump every TOP_BUMP_PITCH in x and y, VSS offset by half a pitch both
# ways from VDD. A bump sits on one M9 strap of its net, and its feed is spread over three
# points along that strap under the bump.
set bump_pitch $::env(TOP_BUMP_PITCH)
proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return [lsort -real -index 0 $boxes]
}
proc on_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set every [expr {int(round($bump_pitch / $mesh_pitch))}]
set spread [expr {0.4 * $::env(TOP_BUMP_SIZE)}]
set sources [dict create]
set bumps [dict create VDD 0 VSS 0]
foreach net {VDD VSS} shift {0.25 0.75} {
  set boxes [strap_boxes $net M9]
  if {[llength $boxes] == 0} {
    error "pdn: no M9 straps on $net"
  }
  set centres [lsort -real -unique [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  if {$net eq "VDD"} {
    set first 0
    set vdd_first [lindex $centres 0]
  } else {
    # VSS bump columns sit midway between those of VDD
    set target [expr {$vdd_first + $bump_pitch / 2}]
    set first 0
    foreach x $centres {
      if {abs($x - $target) < abs([lindex $centres $first] - $target)} {
        set first [lsearch -exact $centres $x]
      }
    }
  }
  for {set column $first} {$column < [llength $centres]} {incr column $every} {
    set x [lindex $centres $column]
    for {set y [expr {[um [$core yMin]] + $shift * $bump_pitch}]} {$y < [um [$core yMax]]} {set y [expr {$y + $bump_pitch}]} {
      foreach offset [list [expr {-$spread}] 0 $spread] {
        set point_y [expr {$y + $offset}]
        if {![on_boxes $boxes $x $point_y]} {
          error "pdn: feed point at $x $point_y of a $net bump is on no $net strap"
        }
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $point_y]
      }
      dict incr bumps $net
    }
  }
}

set out [open $results/power_sources.toml w]
puts $out "# Bump feed points of the top on M9, written by flow/top/pdn.tcl for the IR analysis"
puts $out [format "# %d VDD and %d VSS bumps, %.0f um apart per rail, three points under each" \
  [dict get $bumps VDD] [dict get $bumps VSS] $bump_pitch]
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  puts $out "  [join [dict get $sources $net] ",\n  "]"
  puts $out "\]"
}
close $out
puts [format "pdn: %d VDD and %d VSS bumps written to %s" [dict get $bumps VDD] [dict get $bumps VSS] $results/power_sources.toml]

write_db $results/$design.odb
write_def $results/$design.def
