# Unplaced database of a synthesized netlist, for the idle power runs

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $::env(DB_BLOCK_LEFS) {
  read_lef $lef
}

read_verilog $::env(DB_NETLIST)
link_design $::env(DB_TOP)
write_db $::env(DB_OUT)
