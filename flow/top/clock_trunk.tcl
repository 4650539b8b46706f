# clk_core trunk from the corner pin to the tiles' clock pins and the strip

set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Repeaters stand at most this far apart, so that the slew on the trunk's
# M5 wire stays near that of a leaf net. The trunk's buffers are SLVT, though
# the top keeps its other buffers off SLVT. With LVT buffers the routed
# strip's registers came 612 ps after the pin at SS, and these 60 or so
# cells barely move the SLVT share.
set ::step [expr {80 * $dbu}]
set ::buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]

set port [$block findBTerm clk_core]
set root_net [$port getNet]

# Sinks: tile pins, and all else in the strip
set tile_pins {}
set strip_sinks {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend strip_sinks $iterm
  }
}
if {[llength $tile_pins] != 8} {
  error "Clock trunk: [llength $tile_pins] tile clock pins on clk_core"
}
proc centre_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tile_pins [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $tile_pins]
set pin_x [lmap iterm $tile_pins {centre_x $iterm}]
set tile_bottom [[[lindex $tile_pins 0] getInst] getBBox]
set ::trunk_y [expr {[$tile_bottom yMin] - 4 * $row_height}]

foreach iterm [concat $tile_pins $strip_sinks] {
  $iterm disconnect
}

# One buffer and the net that it drives
set ::trunk_nets [list [$root_net getName]]
proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::buffer_master ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets $name
  return $output
}

# Repeaters on a straight run, evenly spaced, and the node buffer at its end
proc trunk_run {name input x0 y0 x1 y1} {
  set spans [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($::step))))}]
  set net $input
  for {set i 1} {$i < $spans} {incr i} {
    set net [trunk_buffer ${name}_repeater_$i [expr {$x0 + ($x1 - $x0) * $i / double($spans)}] \
      [expr {$y0 + ($y1 - $y0) * $i / double($spans)}] $net]
  }
  return [trunk_buffer $name $x1 $y1 $net]
}

# Root at the pin, then a run to the middle of the row
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_x [$core xMin]
set root_y [expr {max([$core yMin], min($::trunk_y, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
set root [trunk_buffer clock_trunk_root $root_x $root_y $root_net]

# Divider branch
# The divider's gate hangs on the root. Below it clk_cfg has a trunk of its
# own, built as clk_core's is, with taps beside clk_core's (see below).
# Until run P22 the tree builder spread clk_cfg from the gate over the whole
# strip, and its registers came 20.4 ps before clk_core's strip registers at
# FF but only 7.2 ps before them at SS, because that tree's LVT buffers and
# thin wires scale with the corner unlike the trunk. In shift mode, where
# every register takes clk_core, that moved the mean arrival 3.5 ps earlier
# than in functional mode.
set divider_pin ""
foreach iterm $strip_sinks {
  if {[string match *u_divider.u_icg [[$iterm getInst] getName]]} {
    set divider_pin $iterm
  }
}
if {$divider_pin eq ""} {
  error "Clock trunk: the divider's clock gate is not on clk_core"
}
set strip_sinks [lsearch -all -inline -not -exact $strip_sinks $divider_pin]
$divider_pin connect $root
set divider_inst [$divider_pin getInst]
set cfg_root [[$divider_inst findITerm GCLK] getNet]
set cfg_sinks [$cfg_root getITerms]
set cfg_sinks [lsearch -all -inline -not -exact $cfg_sinks [$divider_inst findITerm GCLK]]
foreach iterm $cfg_sinks {
  $iterm disconnect
}
$cfg_root setSigType CLOCK
lappend ::trunk_nets [$cfg_root getName]

# Binary tree along the row
# Every tile's pin is reached through the same number of buffers and the
# same length of wire at each level, so the trunk itself brings no skew.
set nodes [lmap x $pin_x {list $x}]
while {[llength $nodes] > 1} {
  set parents {}
  foreach {left right} $nodes {
    lappend parents [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] $left $right]
  }
  set nodes $parents
}
set middle [lindex $nodes 0]

proc trunk_node {name input node from_x y} {
  set x [lindex $node 0]
  set net [trunk_run $name $input $from_x $y $x $y]
  if {[llength $node] == 1} {
    return [list $net]
  }
  return [concat [trunk_node ${name}_0 $net [lindex $node 1] $x $y] [trunk_node ${name}_1 $net [lindex $node 2] $x $y]]
}
proc trunk {name input x0 y0 middle y} {
  set first [trunk_run ${name}_middle $input $x0 $y0 [lindex $middle 0] $y]
  return [concat [trunk_node ${name}_west $first [lindex $middle 1] [lindex $middle 0] $y] \
    [trunk_node ${name}_east $first [lindex $middle 2] [lindex $middle 0] $y]]
}
set tap_nets [trunk clock_trunk $root $root_x $root_y $middle $::trunk_y]

# clk_cfg's trunk, two rows below clk_core's
# The divider's gate drives only a root buffer beside it, as the pin does.
# Driving the trunk's first run itself, the gate took 68 ps at SS and 27 at
# FF, which left clk_cfg 16 ps after clk_core at SS.
set cfg_y [expr {$::trunk_y - 2 * $row_height}]
set gate_box [$divider_inst getBBox]
set cfg_first [trunk_buffer clock_cfg_trunk_root [$gate_box xMax] [$gate_box yMin] $cfg_root]
set cfg_tap_nets [trunk clock_cfg_trunk $cfg_first [$gate_box xMax] [$gate_box yMin] $middle $cfg_y]

# Taps
# Each tap drives its tile's pin and the buffer of the strip sinks under the
# tile, whose tree the tree builder makes. Sinks go to the tile whose pin is
# nearest.
#
# The port budgets count from the mean arrival of the strip's registers,
# so the strip taps set where the tiles' registers stand against it. Inside
# each tile the input stages and the event register come two buffers before
# the rest (flow/tile/clock_groups.tcl), and the make file's TOP_STRIP_DELAY
# of 7 buffers puts the strip's mean between the two groups. The budgets
# count from the strip register nearest the mean, which can stand at either
# end of the strip, and for the tiles at the other end the 5% derates then
# act on most of both clock paths. With 5 buffers and one buffer between the
# groups, the inputs of the far tiles missed the repair's hold margin by up
# to 10 ps at FF (run P26). With these, every stream bit keeps at least 7 ps
# above it in both modes, and one buffer more or fewer here moves the top's
# hold buffers by less than 100 (runs P31 to P33).
set strip_delay $::env(TOP_STRIP_DELAY)
set strip_nets {}
foreach net $tap_nets iterm $tile_pins x $pin_x index [lsearch -all $pin_x *] {
  $iterm connect $net
  set strip_x [expr {$x + 2 * $dbu}]
  set strip_y [expr {$::trunk_y - $row_height}]
  for {set stage 0} {$stage < $strip_delay} {incr stage} {
    set net [trunk_buffer clock_strip_${index}_delay_$stage $strip_x $strip_y $net]
  }
  lappend strip_nets [trunk_buffer clock_strip_$index $strip_x $strip_y $net]
}
set sink_counts [lrepeat 8 0]
foreach iterm $strip_sinks {
  set x [centre_x $iterm]
  set nearest 0
  foreach tile_x $pin_x index [lsearch -all $pin_x *] {
    if {abs($tile_x - $x) < abs([lindex $pin_x $nearest] - $x)} {
      set nearest $index
    }
  }
  $iterm connect [lindex $strip_nets $nearest]
  lset sink_counts $nearest [expr {[lindex $sink_counts $nearest] + 1}]
}

# clk_cfg taps
# Each drives the clk_cfg registers nearest it through one buffer fewer in
# line than clk_core's strip taps, since the gate and its root buffer stand
# in for it. The trees below these taps are shallow, and the strip's own
# trees come out deeper in some builds than in others. With five strip
# buffers and three here, the two clocks met within 1 ps at FF and SS (run
# P25); with seven and five, clk_cfg came 13 ps early at FF and 18 ps at SS
# (run P30).
set cfg_delay [expr {$strip_delay - 1}]
set cfg_nets {}
foreach net $cfg_tap_nets x $pin_x index [lsearch -all $pin_x *] {
  set cfg_x [expr {$x - 2 * $dbu}]
  set cfg_tap_y [expr {$cfg_y - $row_height}]
  for {set stage 0} {$stage < $cfg_delay} {incr stage} {
    set net [trunk_buffer clock_cfg_strip_${index}_delay_$stage $cfg_x $cfg_tap_y $net]
  }
  lappend cfg_nets [trunk_buffer clock_cfg_strip_$index $cfg_x $cfg_tap_y $net]
}
set cfg_counts [lrepeat 8 0]
foreach iterm $cfg_sinks {
  set x [centre_x $iterm]
  set nearest 0
  foreach tile_x $pin_x index [lsearch -all $pin_x *] {
    if {abs($tile_x - $x) < abs([lindex $pin_x $nearest] - $x)} {
      set nearest $index
    }
  }
  $iterm connect [lindex $cfg_nets $nearest]
  lset cfg_counts $nearest [expr {[lindex $cfg_counts $nearest] + 1}]
}
set strip_nets [concat $strip_nets $cfg_nets]

# Clock nets behind the strip's clock gates
# The tree builder makes trees only on the nets that it is given, so every
# gated net below a strip tap is listed with it.
set tree_nets [lmap net $strip_nets {$net getName}]
set pending $strip_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[[$output getNet] getName] ni $tree_nets} {
        lappend tree_nets [[$output getNet] getName]
        lappend pending [$output getNet]
      }
    }
  }
}

# Wider and spaced trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $::trunk_nets {
  if {[lsearch -exact [lmap net $strip_nets {$net getName}] $name] < 0} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# Trees behind the gates first, then the taps' own trees, which are
# balanced against the time behind each gate as it then stands. Built in
# one call, each tap's tree took its gates as plain sinks, and the latest
# gated registers came 45 ps later at SS.
set strip_names [lmap net $strip_nets {$net getName}]
set gated_names [lrange $tree_nets [llength $strip_names] end]
set buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis {*}$::env(CTS_SKEW_ARGS) -clk_nets [lreverse $gated_names] -buf_list $buffers
set ::env(CTS_ARGS) [concat $::env(CTS_SKEW_ARGS) [list -clk_nets $strip_names -buf_list $buffers]]
puts [format "Clock trunk: %d buffers, taps at %s um, strip sinks %s, clk_cfg sinks %s, %d nets for the tree" \
  [expr {[llength $::trunk_nets] - 2}] [lmap x $pin_x {format %.1f [expr {$x / double($dbu)}]}] \
  $sink_counts $cfg_counts [llength $tree_nets]]

# Repair settings for the repair after the tree
source [file join [file dirname [info script]] ../common/repair_settings.tcl]
