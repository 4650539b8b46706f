# Clock offset of the register groups behind the stream's first stages
# The stream enters the input register at the tile's south edge and passes
# stages 1 to 3 as plain register copies, so stages 0 to 3 keep about the
# tree's own arrival, and every later stage's clock gate takes its clock
# through two more buffers. The top holds its strip registers back to the same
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

# Padding of the first stages
# The tree reaches a few clock gates of the first stages through short
# branches, and their registers come up to 18 ps ahead of the group's mean,
# which widens the tile's clock spread (run T18). The gate furthest ahead
# takes one buffer, about 22 ps at SS, and this repeats until none lies more
# than pad_margin ahead of the group's mean before padding. Gates are padded
# one at a time and after the later stages' buffers, because a buffer loads
# the leaf net less than a gate's clock pin does and moves the other gates
# on that net by up to 13 ps. The step runs once for each tree, since the
# mean that it measures from rises with each buffer.
set pad_margin $::env(TILE_PAD_MARGIN)

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend sinks [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set early_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [early_gate [$inst getName]]} {
    lappend early_gates $inst [clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}
if {![llength $early_gates]} {
  error "Clock groups: no clock gate in the first stages"
}

# The event register keeps the tree's arrival, for the top's setup above.
estimate_parasitics -placement
set padded 0
while {$padded < [llength $early_gates] / 2} {
  set arrivals {}
  set first ""
  foreach {gate pins} $early_gates {
    set gate_arrivals {}
    foreach pin $pins {
      lappend gate_arrivals [get_property $pin arrival_max_rise]
    }
    lappend arrivals {*}$gate_arrivals
    set gate_mean [mean_of $gate_arrivals]
    if {[string match u_queue.u_events.* [$gate getName]]} {
      continue
    }
    if {$first eq "" || $gate_mean < $first_mean} {
      set first $gate
      set first_mean $gate_mean
    }
  }
  if {$padded == 0} {
    set early_mean [mean_of $arrivals]
  }
  if {$first_mean > $early_mean - $pad_margin} {
    break
  }
  set box [$first getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set net [[$first findITerm CLK] getNet]
  insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
    -load_pins [get_pins [$first getName]/CLK] -location $location \
    -buffer_name clock_early_$padded -net_name clock_early_$padded
  incr padded
  estimate_parasitics -placement
}
puts [format "Clock groups: %d clock gates of the first stages take 1 more buffer, group mean %.1f ps before and %.1f after" \
  $padded $early_mean [mean_of $arrivals]]
