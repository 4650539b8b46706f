# Clock offset of the register groups behind the stream's first stages
# The stream enters the input register at the tile's south edge and passes
# stages 1 to 3 as plain register copies, so stages 0 to 3 keep the tree's
# own arrival, and every later stage's clock gate takes its clock through
# two more buffers. The top holds its strip registers back to the same
# degree, so the input stages are clocked ahead of the mean arrival that the
# stream's hold counts from (plan, Clock). The event register stays with the first stages, since its
# outputs end at the counters' clock gates in the top's strip, whose setup
# is the top's least: behind the buffers it left them 10.5 ps at SS (run
# P25), and with the first stages 15.9 ps (run P26).
set ::early {u_input.* u_locator.* u_mask.* u_prefix.* u_queue.u_events.*}
set buffer_cell BUFx4_ASAP7_75t_SL

proc early_gate {name} {
  foreach pattern $::early {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![early_gate [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "Clock groups: no clock gate outside the first stages"
}

# The output register, which launches the stream's outputs, takes one
# buffer more than the rest. With one strip buffer more at the top (run
# P29), the repair at global route read the outputs under its margin and
# put 3,476 hold buffers on them.
set output_register {u_queue.g_head* u_queue.u_head.*}
set index 0
set counts {}
foreach gate $gates {
  set stages 2
  foreach pattern $output_register {
    if {[string match $pattern [$gate getName]]} {
      set stages 3
    }
  }
  dict incr counts $stages
  set box [$gate getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [[$gate findITerm CLK] getNet]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins [$gate getName]/CLK] -location $location \
      -buffer_name clock_late_${index}_$stage -net_name clock_late_${index}_$stage
  }
  incr index
}
puts "Clock groups: of the $index clock gates after stage 3, [dict get $counts 2] take 2 more buffers and [dict get $counts 3] take 3"
