# Flat timing across both levels, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set instances $::env(FLAT_INSTANCES)
set spef_instances $::env(FLAT_SPEF_INSTANCES)
set top_spef $::env(FLAT_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
file mkdir $out
set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "flat timing $::corner $::mode: $text"
}

# A warning while reading means that a file does not fit the netlist, so it fails too.
# Some come only when the constraints first time the design, so those are read the same way.
# One warning is expected. axi_aclk is an input port that the chip's divider drives in
# step with clk, so its generated clock has no path from clk inside the block.
# The two timers word it differently.
set expected_warnings {
    {[WARNING STA-1062] generated clock axi_aclk has a pin with no way from its master clk}
    {Warning 1062: generated clock axi_aclk source pin axi_aclk missing paths from master clock clk.}
}

proc read_cleanly {what args} {
    sta::redirect_string_begin
    set failed [catch {{*}$args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set warnings {}
    foreach line [regexp -all -inline -line -nocase {^\W*(?:warning|error)\M.*$} $text] {
        if {[string trim $line] ni $::expected_warnings} {
            lappend warnings $line
        }
    }
    if {$failed} {
        problem "$what: [lindex [concat $warnings [list $message]] 0]"
    } elseif {[llength $warnings]} {
        problem "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

# Result and verdict
# A figure that could not be found stays "none", which fails.
set figures [dict create setup_ps none hold_ps none setup_tns_ps none hold_tns_ps none \
    unannotated_drivers none unloaded_drivers none partial_drivers none]

proc finish {} {
    if {"none" in [dict values $::figures] && ![llength $::problems]} {
        problem "some figures were not found"
    }
    set verdict [expr {[llength $::problems] == 0 ? "PASS" : "FAIL"}]
    set result [open $::out/result.tsv w]
    puts $result "corner\t$::corner"
    puts $result "mode\t$::mode"
    dict for {name value} $::figures {
        puts $result "$name\t$value"
    }
    foreach text $::problems {
        puts $result "problem\t$text"
    }
    puts $result "verdict\t$verdict"
    close $result
    set line [format "%s %-5s setup %s ps, hold %s ps, drivers without parasitics %s (%s with no load), partly annotated %s: %s" \
        $::corner $::mode [dict get $::figures setup_ps] [dict get $::figures hold_ps] \
        [dict get $::figures unannotated_drivers] [dict get $::figures unloaded_drivers] \
        [dict get $::figures partial_drivers] $verdict]
    set summary [open $::out/summary.txt w]
    puts $summary $line
    close $summary
    puts $line
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Inputs
set netlists $::env(FLAT_NETLISTS)
set liberty $::env(FLAT_LIBERTY)
set sdc $::env(FLAT_SDC)
set inputs [concat $liberty $netlists [list $top_spef $sdc]]
if {[llength $spef_instances]} {
    lappend inputs $block_spef
}
foreach file $inputs {
    if {![file isfile $file]} {
        problem "$file is missing"
    }
}
if {[llength $problems]} {
    finish
}

if {[catch {
    # The timer reads its threads from the command line where it has no such command.
    if {[info commands set_thread_count] ne ""} {
        set_thread_count $::env(THREADS)
    }

    # Kit and SRAM views of this corner alone
    foreach file $liberty {
        read_liberty $file
    }

    # Both levels linked as one netlist
    foreach file $netlists {
        read_verilog $file
    }
    if {![link_design -no_black_boxes $top]} {
        problem "$top does not link from [join $netlists {, }]"
        finish
    }

    # Each slice placement must come from the block's netlist. A block read as a macro
    # would hide every path inside it.
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            problem "$top has no instance $instance"
        } elseif {[get_property $cell ref_name] ne $block || ![get_property $cell is_hierarchical]} {
            problem "$instance is [get_property $cell ref_name] as a leaf cell, not the netlist of $block"
        }
    }
    puts "leaf cells: [sta::network_leaf_instance_count]"

    # Parasitics of the top, then of each block instance
    read_cleanly "top parasitics $top_spef" read_spef $top_spef
    foreach instance $spef_instances {
        read_cleanly "parasitics of $instance" read_spef -path $instance $block_spef
    }

    # Constraints as the sign-off reads them, with the clock tree built
    set ::clock_tree_built 1
    read_cleanly "constraints $sdc" read_sdc $sdc

    # Parasitic annotation
    # A driver with no load has no wire, so the extraction writes nothing for its net. Those
    # are counted apart, and every other driver must be fully annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set report [open $out/annotation.rpt w]
    puts -nonewline $report $text
    close $report
    set section ""
    set listed [dict create unannotated {} partial {}]
    set counts [dict create]
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            dict set counts unannotated $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set counts partial $count
        } elseif {[string trim $line] ne ""} {
            if {$section eq ""} {
                problem "annotation report line not understood: $line"
            } else {
                dict lappend listed $section [string trim $line]
            }
        }
    }
    foreach section {unannotated partial} {
        if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
            problem "the annotation report does not give the $section drivers"
        }
    }
    set unloaded 0
    set unannotated 0
    foreach name [dict get $listed unannotated] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            problem "unannotated driver $name not found"
            continue
        }
        # A spare cell's open output has no net at all.
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            incr unloaded
            continue
        }
        set loads 0
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {$other eq $pin || [get_property $other is_hierarchical]} {
                continue
            }
            set direction [get_property $other direction]
            set is_port [$other is_top_level_port]
            if {(!$is_port && $direction in {input bidirect}) || ($is_port && $direction in {output bidirect})} {
                incr loads
            }
        }
        $connected finish
        if {$loads} {
            incr unannotated
        } else {
            incr unloaded
        }
    }
    dict set figures unannotated_drivers $unannotated
    dict set figures unloaded_drivers $unloaded
    dict set figures partial_drivers [llength [dict get $listed partial]]
    if {$unannotated} {
        problem "$unannotated drivers with loads have no parasitics (annotation.rpt)"
    }
    if {[llength [dict get $listed partial]]} {
        problem "[llength [dict get $listed partial]] drivers have parasitics in part only (annotation.rpt)"
    }

    # Registers without a clock would drop their paths from the worst slack, and so would
    # endpoints without a constraint. In shift, scan_en held at 1 leaves every functional D
    # pin, and the outputs behind them, without a timed path by design (OpenSTA counts
    # those as unconstrained), so there only unclocked registers fail.
    set checks [expr {$mode eq "shift" ? {-no_clock} : {-no_clock -unconstrained_endpoints}}]
    sta::redirect_string_begin
    set clean [check_setup -verbose {*}$checks]
    set text [sta::redirect_string_end]
    set report [open $out/check_setup.rpt w]
    puts -nonewline $report $text
    close $report
    if {!$clean} {
        problem "unclocked registers or unconstrained endpoints (check_setup.rpt)"
    }

    # Worst setup and hold
    set time_ps [expr {[sta::unit_scale time] / 1e-12}]
    set number {([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)}
    foreach {side delay} {setup max hold min} {
        sta::redirect_string_begin
        report_worst_slack -$delay -digits 6
        report_tns -$delay -digits 6
        set text [sta::redirect_string_end]
        if {![regexp "worst slack $delay $number\\s" $text -> slack] || ![regexp "tns $delay $number\\s" $text -> total]} {
            problem "no $side slack found, so no path is timed"
            continue
        }
        dict set figures ${side}_ps [format %.1f [expr {$slack * $time_ps}]]
        dict set figures ${side}_tns_ps [format %.1f [expr {$total * $time_ps}]]
        if {$slack < 0} {
            problem "worst $side slack [dict get $figures ${side}_ps] ps is negative"
        }
        report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 3 \
            > $out/$side.rpt
    }
} message]} {
    problem "stopped: $message"
}

finish
