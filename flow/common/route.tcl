# Routing and routed-ECO procs for both levels

# The router writes its congestion report only where overflow is left, and goes on all
# the same, so the stage stops here on any entry in it.
proc stop_on_overflow {report_file} {
  if {![file exists $report_file]} {
    return
  }
  set edges 0
  set tracks 0
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr edges
      incr tracks $excess
    }
  }
  close $stream
  if {$edges == 0 && [file size $report_file] > 0} {
    error "route: $report_file holds no congestion entry that could be read"
  }
  if {$edges > 0} {
    error "route: overflow on the $edges gcell edges listed in $report_file, $tracks tracks in all"
  }
}

# placement and DRC checks of the routed layout, returning the DRC marker count
proc check_routed_layout {drc_report} {
  check_placement -verbose
  puts "check_placement: no faults"
  drt::check_drc -output_file $drc_report
  set drc_count [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
  puts "check_drc: $drc_count markers"
  return $drc_count
}

# ASAP7 has one set of extraction rules. Its SPEF is read for each corner on its own,
# since one read for all corners left the fast corner's hold a few ps off sign-off's.
proc read_corner_spef {spef_file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# ECO on a routed layout
# Every placed cell is locked while the new ones are legalized, and the names of the
# locked cells are returned.
proc lock_placement {} {
  set locked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set locked [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

# The locked cells are placed again, and the cells placed since are returned.
proc unlock_placement {locked} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $locked [$inst getName]]} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend added $inst
    }
  }
  return $added
}

# signal nets of the given cells, by name
proc signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The wires of the changed nets go, so that the incremental route makes them anew. A net
# that the ECO has destroyed since it was listed is passed over.
proc destroy_wires {nets} {
  dict for {name net} $nets {
    if {[catch {$net getWire} wire]} {
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
