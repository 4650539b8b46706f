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
# clk_cfg reaches its registers in all eight port regions about 410 ps after
# the divider's gate at SS, against 180 for clk_core's registers behind
# their tap. On a strip tap clk_cfg came 400 ps after clk_core, past its own
# insertion limit, so the gate takes a branch of its own from the root, held
# back by a few buffers.
set divider_delay 4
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
set divider_box [[$divider_pin getInst] getBBox]
set net $root
for {set stage 0} {$stage < $divider_delay} {incr stage} {
  set net [trunk_buffer clock_divider_delay_$stage [$divider_box xMin] [$divider_box yMax] $net]
}
$divider_pin connect $net
set divider_net $net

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

proc trunk_node {name input node from_x} {
  set x [lindex $node 0]
  set net [trunk_run $name $input $from_x $::trunk_y $x $::trunk_y]
  if {[llength $node] == 1} {
    return [list $net]
  }
  return [concat [trunk_node ${name}_0 $net [lindex $node 1] $x] [trunk_node ${name}_1 $net [lindex $node 2] $x]]
}
set first [trunk_run clock_trunk_middle $root $root_x $root_y [lindex $middle 0] $::trunk_y]
set tap_nets [concat [trunk_node clock_trunk_west $first [lindex $middle 1] [lindex $middle 0]] \
  [trunk_node clock_trunk_east $first [lindex $middle 2] [lindex $middle 0]]]

# Taps
# Each tap drives its tile's pin and the buffer of the strip sinks under the
# tile, whose tree the tree builder makes. Sinks go to the tile whose pin is
# nearest.
#
# The strip's registers must see the clock when the tile's own registers
# do, about 176 ps after its pin at SS, because the port budgets count from
# the mean arrival in the strip. The strip's trees and gates give about 140,
# so each strip tap is held back by a few more buffers in line. With three,
# hold at the tiles' stream inputs had only 5 to 8 ps at FF, and setup there
# 84 ps at SS, so a fourth buffer moves 8 ps of margin from setup to hold.
set strip_delay 4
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

# Clock nets behind the strip's clock gates and the divider
# The tree builder makes trees only on the nets that it is given, so every
# gated net below a strip tap is listed with it.
set tree_nets [lmap net $strip_nets {$net getName}]
set pending [concat $strip_nets [list $divider_net]]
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
puts [format "Clock trunk: %d buffers, taps at %s um, strip sinks %s, %d nets for the tree" \
  [expr {[llength $::trunk_nets] - 1}] [lmap x $pin_x {format %.1f [expr {$x / double($dbu)}]}] \
  $sink_counts [llength $tree_nets]]
