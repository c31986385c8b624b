# Clock tree and timing repair procs for the stages from the clock tree on

proc clock_buffer_cells {sizes} {
  return [lmap size $sizes {string cat BUF $size _ASAP7_75t_L}]
}

# worst setup and hold slack at both corners, in the log
proc print_corner_slacks {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# The kit's hold buffers (HB*) fall under the bar on narrow cells and are freed for hold
# repair alone. They give more delay per cell than BUFx2, which halved the slice's hold
# cells. Returns the number of cells that the repair added.
proc repair_hold {hold_cells args} {
  set block [ord::get_db_block]
  set names_before [dict create]
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      incr added
    }
  }
  return $added
}
