# Scan swap on the database after the floorplan, before any placement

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
