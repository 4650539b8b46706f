# Power of a routed netlist for one activity file, at TT

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Own cells
# With POWER_EXCLUDE set (the tiles in the top), the sums leave out the
# instances that it matches, together with the switching of the nets that
# they drive. A pin of the other cells counts as annotated when the power
# tool used the simulation's activity on it, or the clock's in the clock
# network, or found it constant. Any other pin had its activity guessed or
# none at all.
set exclude [expr {[info exists ::env(POWER_EXCLUDE)] ? $::env(POWER_EXCLUDE) : ""}]
if {$exclude ne ""} {
  set scene [sta::cmd_scene]
  set sums {0.0 0.0 0.0 0.0}
  set cells 0
  set excluded 0
  set origins [dict create]
  foreach cell [get_cells *] {
    if {[string match $exclude [get_full_name $cell]]} {
      incr excluded
      continue
    }
    incr cells
    set sums [lmap sum $sums part [sta::instance_power $cell $scene] {expr {$sum + $part}}]
    foreach pin [get_pins -of_objects $cell] {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
  }
  if {$excluded == 0} {
    puts "Error: no instance matches $exclude"
    exit 1
  }
  set annotated 0
  set other 0
  dict for {origin count} $origins {
    puts "own origin $origin $count"
    if {$origin in {vcd clock constant}} {
      incr annotated $count
    } else {
      incr other $count
    }
  }
  puts "own cells $cells excluded $excluded"
  puts "own pins $annotated $other"
  puts [format "own power %e %e %e %e" {*}$sums]
}

report_power -digits 6
