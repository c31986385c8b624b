# Worst slack of a routed level under one SDC, and that SDC as the timer holds it

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}

# kit views of the flavours in the netlist, and the SRAM's only where it is instantiated
# The top's constraints derate the SRAM's cells wherever its view is loaded, as in flat
# timing, so it stays out of the top's session as it does at sign-off.
set netlist_in [open $::env(NETLIST)]
set netlist_text [read $netlist_in]
close $netlist_in
set flavors {}
foreach {match tag} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $netlist_text] {
  set flavor [dict get {L LVT R RVT SL SLVT} $tag]
  if {$flavor ni $flavors} {
    lappend flavors $flavor
  }
}
set has_sram [regexp {\mfakeram_256x64\M} $netlist_text]
unset netlist_text

set timing_corners {slow SS fast FF}
set_thread_count $::env(THREADS)
define_corners {*}[dict keys $timing_corners]
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
dict for {corner tag} $timing_corners {
  foreach flavor [lsort $flavors] {
    foreach {group date} $liberty_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${date}.$suffix
    }
  }
  if {$has_sram} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  }
}
foreach {corner lib} $::env(BLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Parasitics come before the constraints, as at sign-off, because the port budgets are
# measured from the clock arrival when the SDC is read.
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $::env(SPEF)
}

# A warning while the constraints are read or first timed means that a line did not fit
# the netlist, so it stops the session. The one expected warning is for axi_aclk, which the
# chip's divider drives in step with clk, so its generated clock has no path from clk here.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
  read_sdc $::env(SDC)
  set slacks {}
  foreach corner [dict keys $timing_corners] {
    foreach {check side} {setup max hold min} {
      lappend slacks [format "%s %s %.3f" $corner $check [sta::worst_slack -corner $corner -$side]]
    }
  }
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "constraints: $::env(SDC) could not be read or timed: $message"
}
foreach line [regexp -all -inline -line {^.*\m(?:WARNING|ERROR)\M.*$} $text] {
  if {![regexp {STA-1062.*\maxi_aclk\M} $line]} {
    error "constraints: $::env(SDC) gave a warning: $line"
  }
}

set report [open $::env(SLACK_OUT) w]
puts $report [join $slacks "\n"]
close $report

if {$::env(SDC_OUT) ne ""} {
  write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
}
