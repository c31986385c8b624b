# Hold buffers of a top stage database, grouped by the paths they serve, with the clock
# arrivals at both ends of the largest groups

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source $flow_dir/common/corners.tcl
source $flow_dir/top/constraints.tcl
read_liberty -corner slow $::env(SLICE_LIB)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set ::clock_tree_built 1
top_read_sdc
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(INPUT_SPEF)
  }
} else {
  estimate_parasitics -placement
}
source $flow_dir/top/slice_clocks.tcl

set block [ord::get_db_block]
set hold_masters $::env(TOP_HOLD_CELLS)

# a cell with one signal input and one output passes its net on
proc census_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![string match -nocase *ICG* [$master getName]]}]
}

proc census_unit {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 end-1] .]
}

proc census_iterm_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$iterm getMTerm]
    set pin_name [$pin getName]
    regsub {\[[0-9]+\]$} $pin_name {} pin_name
    return "slice/$pin_name"
  }
  return [census_unit [$inst getName]]
}

proc census_signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

# driver of a net, behind any repeaters
proc census_source {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} name
        return "port/$name"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![census_is_repeater $inst]} {
      return [census_iterm_class $driver]
    }
    set net [[census_signal_iterm $inst INPUT] getNet]
  }
  error "hold census: repeater chain without end at [$net getName]"
}

# loads of a net, behind any repeaters
proc census_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} name
        lappend sinks "port/$name"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[census_is_repeater $inst]} {
        set output [census_signal_iterm $inst OUTPUT]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        set class [census_iterm_class $iterm]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || $pin eq "SE"} {
          append class "/$pin"
        }
        lappend sinks $class
      }
    }
  }
  return [lsort -unique $sinks]
}

# groups by path
set groups [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $hold_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  # spare hold cells serve no path yet
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  incr total
  set input [census_signal_iterm $inst INPUT]
  set output [census_signal_iterm $inst OUTPUT]
  set source [census_source [$input getNet]]
  set sinks [census_sinks [$output getNet]]
  set key "$source -> [join $sinks {, }]"
  dict incr groups $key
}

set report [open $results/hold_census.txt w]
puts $report "hold cells $total"
set rows {}
dict for {key count} $groups {
  lappend rows [list $count $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  puts $report [format "%6d  %s" {*}$row]
}

# clock arrivals at the endpoints of the worst hold paths, by corner
puts $report ""
puts $report [format "%-6s %8s %8s %8s  %s -> %s" corner slack launch capture from to]
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 40 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path pin]]
    puts $report [format "%-6s %8.1f %8.1f %8.1f  %s -> %s" $corner [expr {1e12 * [$path slack]}] \
      [expr {1e12 * [$path source_clk_latency]}] [expr {1e12 * [$path target_clk_delay]}] $start $end]
  }
}
close $report
puts "hold census: $total hold cells, [dict size $groups] groups in $results/hold_census.txt"
