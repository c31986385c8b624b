# Kit timing views by corner, for the stages from the clock tree on
# A stage may set timing_corners to pairs of corner name and kit tag first; the default
# is the slow and the fast corner.

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
if {![info exists timing_corners]} {
  set timing_corners {slow SS fast FF}
}

# flavours that the design holds
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    set flavor [dict get {L LVT R RVT SL SLVT} $tag]
    if {$flavor ni $flavors} {
      lappend flavors $flavor
    }
  }
}

# The SRAM has one view, which serves every corner.
define_corners {*}[dict keys $timing_corners]
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
dict for {corner tag} $timing_corners {
  foreach flavor [lsort $flavors] {
    foreach {group date} $liberty_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_${date}.$suffix
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

source $platform/setRC.tcl
