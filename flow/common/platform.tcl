# Kit timing views at the slow corner, wire values and cell choices

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {LVT RVT SLVT} {
  foreach {group date} $liberty_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${date}.$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# The flow's own repairs stay on LVT and RVT, so the SLVT share is decided by synthesis.
# Scan flops and clock gates come only from the netlist and the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

source $platform/setRC.tcl
