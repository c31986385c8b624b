# Spare cell islands for both levels, placed after global placement and before scan stitching

# kind to kit cell; the flops follow the design's own scan flops
set spare_masters {
  inv INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  xnor2 XNOR2x2_ASAP7_75t_R
  hold2 HB2xp67_ASAP7_75t_R
  hold3 HB3xp67_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
}

proc spare_flop_master {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFHx1_* $name]} {
      return $name
    }
  }
  error "spares: the design has no SDFHx1 scan flop to copy the flavour from"
}

# The clock of an island is a port or a clock gate instance, whose output net is taken.
proc spare_clock_net {source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ne $source && ![string match $source.* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "spares: no port or clock gate named $source"
}

# Centre of the placed cells whose names match the unit patterns. A pattern that starts
# with ! takes the cells it matches out again.
proc spare_unit_centre {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    # escaped brackets in names match plain ones in the patterns
    set name [string map {\\ {}} [$inst getName]]
    set member 0
    foreach pattern $patterns {
      if {[string index $pattern 0] eq "!"} {
        if {[string match [string range $pattern 1 end] $name]} {
          set member 0
        }
      } elseif {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no placed cell matches $patterns"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# The cluster goes where it stands clear of every macro and hardened block by its own
# size at least. A centre over a block, or in a channel too narrow for the cluster, would
# be spread along the block's edge by legalization.
proc spare_clear_centre {x y width height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {max($width, $height)}]
  set half_x [expr {$width / 2.0 + $margin}]
  set half_y [expr {$height / 2.0 + $margin}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set candidates [list [list $x $y]]
  set best ""
  for {set round 0} {$round < 4 && [llength $candidates]} {incr round} {
    set next {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      set cx [expr {min(max($cx, [$core xMin] + $half_x), [$core xMax] - $half_x)}]
      set cy [expr {min(max($cy, [$core yMin] + $half_y), [$core yMax] - $half_y)}]
      set hits {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx + $half_x > $x0 && $cx - $half_x < $x1 && $cy + $half_y > $y0 && $cy - $half_y < $y1} {
          lappend hits $box
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[llength $hits] == 0} {
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $cx $cy $distance]
        }
        continue
      }
      foreach box $hits {
        lassign $box x0 y0 x1 y1
        lappend next [list [expr {$x0 - $half_x}] $cy] [list [expr {$x1 + $half_x}] $cy] \
          [list $cx [expr {$y0 - $half_y}]] [list $cx [expr {$y1 + $half_y}]]
      }
    }
    set candidates $next
  }
  if {$best eq ""} {
    error "spares: no place clear of the blocks near ($x, $y)"
  }
  return [lrange $best 0 1]
}

proc spare_net {block name} {
  if {[$block findNet $name] ne "NULL"} {
    error "spares: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# One island: every gate input and flop D on the tie-low net, every output open, flop
# clocks on the island's clock branch, and scan pins left to the stitcher.
proc spare_island {island cells clock_source units shift} {
  global spare_masters
  set db [ord::get_db]
  set block [ord::get_db_block]

  set tie_lo [spare_net $block spare_${island}_tie_lo]
  set tie_hi [spare_net $block spare_${island}_tie_hi]
  set clock_net ""
  if {[dict exists $cells flop] && [dict get $cells flop] > 0} {
    set clock_net [spare_clock_net $clock_source]
  }

  set insts {}
  foreach kind {tielo tiehi} {
    if {![dict exists $cells $kind] || [dict get $cells $kind] != 1} {
      error "spares: island $island needs exactly one $kind"
    }
  }
  dict for {kind count} $cells {
    if {$kind eq "flop"} {
      set master_name [spare_flop_master]
    } elseif {[dict exists $spare_masters $kind]} {
      set master_name [dict get $spare_masters $kind]
    } else {
      error "spares: unknown kind $kind in island $island"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: the kit has no $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${island}_${kind}_$index
      if {[$block findInst $name] ne "NULL"} {
        error "spares: $name exists already"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        switch -- $kind {
          tielo { if {[$iterm isOutputSignal]} { $iterm connect $tie_lo } }
          tiehi { if {[$iterm isOutputSignal]} { $iterm connect $tie_hi } }
          flop {
            switch -- $pin {
              D { $iterm connect $tie_lo }
              CLK { $iterm connect $clock_net }
            }
          }
          default { if {[$iterm isInputSignal]} { $iterm connect $tie_lo } }
        }
      }
      # A dont_touch flop stops the tree builder, so flops stay free.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }
  }

  # Tie nets are marked only once connected, since a dont_touch net takes no new pins.
  $tie_lo setDoNotTouch 1
  $tie_hi setDoNotTouch 1

  # compact cluster, about square, at the units' centre
  lassign [spare_unit_centre $units] centre_x centre_y unit_cells
  set dbu [$block getDbUnitsPerMicron]
  lassign $shift shift_x shift_y
  set target_x [expr {$centre_x + $shift_x * $dbu}]
  set target_y [expr {$centre_y + $shift_y * $dbu}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # ties in the middle of the cluster, to keep their nets short
  set ties {}
  set others {}
  foreach inst $insts {
    if {[string match spare_${island}_tie* [$inst getName]]} {
      lappend ties $inst
    } else {
      lappend others $inst
    }
  }
  set middle [expr {[llength $others] / 2}]
  set insts [concat [lrange $others 0 [expr {$middle - 1}]] $ties [lrange $others $middle end]]

  set total_width 0
  foreach inst $insts {
    incr total_width [[$inst getMaster] getWidth]
  }
  set side [expr {sqrt(double($total_width) * $row_height)}]
  set rows [expr {max(1, int(ceil($side / $row_height)))}]
  set row_width [expr {double($total_width) / $rows}]
  lassign [spare_clear_centre $target_x $target_y $row_width [expr {$rows * $row_height}]] place_x place_y
  set x0 [expr {$place_x - $row_width / 2.0}]
  set y0 [expr {$place_y - $rows * $row_height / 2.0}]
  set x $x0
  set row 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width + $site_width && $row < $rows - 1} {
      incr row
      set x $x0
    }
    $inst setLocation [expr {int($x)}] [expr {int($y0 + $row * $row_height)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }

  puts [format "spares: %s, %d cells at (%.1f, %.1f) um, %.1f um from the centre of %d cells of %s" \
    $island [llength $insts] [expr {$place_x / $dbu}] [expr {$place_y / $dbu}] \
    [expr {(abs($place_x - $centre_x) + abs($place_y - $centre_y)) / $dbu}] $unit_cells $units]
  return $insts
}

# Every island of a level. Its settings are PREFIX SPARE_ISLANDS and, per island,
# SPARE_CELLS_<island> (kind and count pairs), SPARE_CLOCK_<island>, SPARE_UNITS_<island>
# and, where given, SPARE_SHIFT_<island> (x and y in um from the units' centre).
proc spare_islands {prefix report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $report_file w]
  puts $out "island\tkind\tcount\tarea_um2"
  set total 0
  foreach island $::env(${prefix}SPARE_ISLANDS) {
    set shift {0 0}
    if {[info exists ::env(${prefix}SPARE_SHIFT_$island)]} {
      set shift $::env(${prefix}SPARE_SHIFT_$island)
    }
    set insts [spare_island $island $::env(${prefix}SPARE_CELLS_$island) \
                 $::env(${prefix}SPARE_CLOCK_$island) $::env(${prefix}SPARE_UNITS_$island) $shift]
    set by_kind [dict create]
    foreach inst $insts {
      regexp "^spare_${island}_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind
      set master [$inst getMaster]
      dict incr by_kind $kind
      dict set area $kind [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    dict for {kind count} $by_kind {
      puts $out [format "%s\t%s\t%d\t%.3f" $island $kind $count [expr {$count * [dict get $area $kind]}]]
    }
    incr total [llength $insts]
  }
  close $out
  puts "spares: $total cells in [llength $::env(${prefix}SPARE_ISLANDS)] islands"
}
