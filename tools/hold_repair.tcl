# Hold repair before routing, without padding above the margin
# laypnr's repair_timing also pads hold ends that already meet the margin
# narrowly. On the top of run P22 that padding, not a failing check, placed
# most of the 7,641 hold buffers: at global route 163 ends missed the margin
# and 2,519 buffers went in, and the stream outputs took 2,031 buffers with
# 32 ps of hold in hand. -hold_missed_only keeps the margin and drops the
# padding.
#
# HOLD_DELAY_CELLS, where a level's make file gives it, names hold delay
# cells that the kit's list of cells not to use keeps from every step. Hold
# repair alone may then use them: setup is repaired first without them, and
# the list is restored after the hold repair. Without it the repair runs as
# one call, as before.
if {[info commands ::padded_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::padded_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : ""}]
    if {$cells eq "" || "-setup" in $args} {
      ::padded_repair_timing_helper {*}$args -hold_missed_only
      return
    }
    if {"-hold" ni $args} {
      ::padded_repair_timing_helper {*}$args -setup -hold_missed_only
    }
    unset_dont_use $cells
    ::padded_repair_timing_helper {*}[lsearch -all -inline -not -exact $args -hold] -hold -hold_missed_only
    set_dont_use $cells
  }
}
