# Scan flop swap, then placement regions in the strip

set here [file dirname [info script]]
source [file join $here .. common scan_swap.tcl]
source [file join $here outline.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]
set plan [outline::plan $block]
lassign [dict get $plan strip] strip_left strip_bottom strip_right strip_top

# Groups by the unit at the head of each instance name
set groups {corner {u_slave u_clock_reset}}
for {set port 0} {$port < $outline::tiles} {incr port} {
  lappend groups port_$port u_port_$port
}
set unit_group {}
foreach {group units_of} $groups {
  dict set area $group 0.0
  dict set members $group {}
  foreach unit $units_of {
    dict set unit_group $unit $group
  }
}
set member {}
set loose {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_group $unit]} {
    dict set member [$inst getName] [dict get $unit_group $unit]
  } else {
    lappend loose $inst
  }
}

# Glue and tie cells
# A cell outside the units, such as the inverter between a port's reset
# register and its tile's rst_n pin, joins the group that most of its
# neighbours are in. Left loose, these cells and the buffers on their nets
# were placed over the tiles, where there are no rows, and legalized 120 um
# or more away, so the reset path to tile 1 missed by 77 ps.
source [file join $here .. common neighbour_group.tcl]
foreach pass {1 2} {
  set still {}
  foreach inst $loose {
    set group [neighbour_group $inst $member]
    if {$group eq ""} {
      lappend still $inst
    } else {
      dict set member [$inst getName] $group
    }
  }
  set loose $still
}

dict for {name group} $member {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict set area $group [expr {[dict get $area $group] + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  dict lappend members $group $inst
}
puts "Groups: [llength $loose] cells in none"

proc add_region {block name box insts} {
  set units [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Regions
# Each port's registers take the top rows of the strip under its tile, next
# to the tile's event and configuration pins, spanning the tile and half of
# each channel beside it. The slave, the divider and the reset synchronizers
# take the bottom third of the rows at the west end, over the width that
# holds them. Both are filled to the density below. The rows between stay
# free for the port buffers. The regions hold during global placement only,
# so clock tree and repair buffers may go anywhere in the strip. At 0.6 the
# port regions overflowed global routing once hold and repair buffers came
# in (run P6).
set density 0.5
set half_channel [expr {[dict get $plan channel] / 2.0}]
set last [expr {$outline::tiles - 1}]
set port_area 0.0
for {set port 0} {$port < $outline::tiles} {incr port} {
  set port_area [expr {max($port_area, [dict get $area port_$port])}]
}
set section [expr {[dict get $plan tile_width] + 2 * $half_channel}]
set port_rows [expr {int(ceil($port_area / ($density * $section) / $outline::row - 1e-9))}]
set port_bottom [expr {$strip_top - $port_rows * $outline::row}]

set corner_top [expr {$strip_bottom + ($outline::strip_rows / 3) * $outline::row}]
if {$corner_top > $port_bottom} {
  error "the strip is too low for its regions: the ports need $port_rows of its $outline::strip_rows rows"
}
set corner_right [outline::up [expr {$strip_left + [dict get $area corner] / \
  ($density * ($corner_top - $strip_bottom))}] $outline::site]
set boxes [dict create corner [list $strip_left $strip_bottom $corner_right $corner_top]]

foreach tile_x [dict get $plan tile_x] port [lsearch -all [dict get $plan tile_x] *] {
  set left [expr {$port == 0 ? $strip_left : $tile_x - $half_channel}]
  set right [expr {$port == $last ? $strip_right : $tile_x + [dict get $plan tile_width] + $half_channel}]
  dict set boxes port_$port [list $left $port_bottom $right $strip_top]
}

foreach {group units_of} $groups {
  set box [dict get $boxes $group]
  add_region $block $group $box [dict get $members $group]
  lassign $box x0 y0 x1 y1
  puts [format "Region %-7s %7.2f to %7.2f um, %5.2f to %5.2f um, %5d cells, %6.1f um2, %4.1f%%" \
    $group $x0 $x1 $y0 $y1 [llength [dict get $members $group]] [dict get $area $group] \
    [expr {100.0 * [dict get $area $group] / (($x1 - $x0) * ($y1 - $y0))}]]
}
