# options of hold repair for a layout
# HOLD_MISSED_ONLY: every repair_timing_helper call (the tree's repair and the
# global route's) adds -hold_missed_only, so that ends that miss the flow's
# hold margin are mended to it and ends that meet it get no buffers in hand
# for the wires to come. The ECO stage then mends, on the extracted layout,
# the ends that routing leaves short of its own margin (flow/eco.tcl).
# HOLD_DELAY_CELLS: cells that the platform's bar on *xp* cells keeps out,
# such as its hold buffers HB1xp67 to HB4xp67, which hold repair alone may
# use; every other step keeps the bar.
proc ::with_hold_cells {body} {
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
  }
  set code [catch {uplevel 1 $body} result options]
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    set_dont_use $::env(HOLD_DELAY_CELLS)
  }
  return -options $options $result
}

proc ::hold_missed_only {} {
  return [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)}]
}

if {([::hold_missed_only] || [info exists ::env(HOLD_DELAY_CELLS)])
    && [info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    if {[::hold_missed_only]} {
      lappend args -hold_missed_only
    }
    # a setup repair alone uses no hold cells
    if {"-setup" in $args} {
      ::repair_timing_helper_stock {*}$args
    } else {
      ::with_hold_cells [list ::repair_timing_helper_stock {*}$args]
    }
  }
}
