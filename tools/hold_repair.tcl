# Hold repair before routing, without padding above the margin
# laypnr's repair_timing also pads hold ends that already meet the margin
# narrowly. On the top of run P22 that padding, not a failing check, placed
# most of the 7,641 hold buffers: at global route 163 ends missed the margin
# and 2,519 buffers went in, and the stream outputs took 2,031 buffers with
# 32 ps of hold in hand. -hold_missed_only keeps the margin and drops the
# padding.
if {[info commands ::padded_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::padded_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::padded_repair_timing_helper {*}$args -hold_missed_only
  }
}
