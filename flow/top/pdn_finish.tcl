# Grid finish: keep-outs away, supply pins at the bumps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set die [$block getDieArea]
set m9 [$tech findLayer M9]

# Keep-outs of the grid build
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Bumps
# The bumps stand on a 50 um grid centred on the die, VDD and VSS in a
# checkerboard. Each pin is the part of its net's M9 straps under a 16 um pad,
# so the pins are exactly where the bumps feed the grid.
set bump_pitch 50.0
set bump_pad 16.0

# The grid's phase puts the most pads inside the die, unless TOP_BUMP_PHASE
# gives it (in pitches, for x and y).
proc bump_centres {low high pitch pad phases} {
  set best {}
  foreach phase $phases {
    set centre [expr {($low + $high) / 2.0 + $phase * $pitch}]
    set first [expr {$centre - $pitch * floor(($centre - $low - $pad / 2.0) / $pitch)}]
    set found {}
    for {set at $first} {$at + $pad / 2.0 <= $high} {set at [expr {$at + $pitch}]} {
      lappend found $at
    }
    if {[llength $found] > [llength $best]} {
      set best $found
    }
  }
  return $best
}

set phases {{0.0 0.5} {0.0 0.5}}
if {[info exists ::env(TOP_BUMP_PHASE)]} {
  set phases $::env(TOP_BUMP_PHASE)
}
set columns [bump_centres [expr {[$die xMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] $bump_pitch $bump_pad [lindex $phases 0]]
set rows [bump_centres [expr {[$die yMin] / double($units)}] \
  [expr {[$die yMax] / double($units)}] $bump_pitch $bump_pad [lindex $phases 1]]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  # The grid builder gives every strap that reaches the die's edge a pin
  # there. Those would feed the grid from the edges, where the chip has no
  # supply, so only the pins under the bumps stay.
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set m9_boxes($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend m9_boxes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set pads 0
set pins 0
set half [expr {round($bump_pad * $units / 2)}]
foreach x $columns column [lsearch -all $columns *] {
  foreach y $rows row [lsearch -all $rows *] {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set cx [expr {round($x * $units)}]
    set cy [expr {round($y * $units)}]
    set pad [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    set port [$block findBTerm $name]
    set covered 0
    foreach strap $m9_boxes($name) {
      set x0 [expr {max([lindex $strap 0], [lindex $pad 0])}]
      set y0 [expr {max([lindex $strap 1], [lindex $pad 1])}]
      set x1 [expr {min([lindex $strap 2], [lindex $pad 2])}]
      set y1 [expr {min([lindex $strap 3], [lindex $pad 3])}]
      if {$x1 > $x0 && $y1 > $y0} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        incr pins
        incr covered
      }
    }
    if {$covered == 0} {
      error "bump $name at ($x, $y) lies over no M9 strap of its net"
    }
    incr pads
  }
}
puts "$pads bumps, $pins supply pin shapes on M9"
