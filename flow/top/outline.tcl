# Top outline, derived from the tile's size

namespace eval outline {
  # Floorplan settings, in um or in rows
  variable tiles 8
  variable channel 5.0
  variable edge 3.5
  variable south 1.08
  variable core_edge 1.08
  # The strip was 40 rows until the routed top of run P6, whose port
  # regions overflowed global routing on the horizontal layers and sent the
  # event nets round, 65 ps short into the counters' clock gates.
  variable strip_rows 48
  variable strip_gap 1.08
  variable north_gap 0.54
  variable north_rows 6
  variable north 1.08

  # Tile origins sit on a multiple of both the M3 and the M5 track pitch, so
  # the tile's edge pins stay on the top's tracks.
  variable tile_grid 0.144
  variable row 0.27
  variable site 0.054
}

proc outline::up {value step} {
  set units [expr {round($step * 1000)}]
  set count [expr {int(ceil(round($value * 1000) / double($units) - 1e-9))}]
  return [expr {$count * $units / 1000.0}]
}

proc outline::lef_size {lef cell} {
  set stream [open $lef]
  set text [read $stream]
  close $stream
  if {![regexp "MACRO\\s+$cell\\M.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
    error "no SIZE of $cell in $lef"
  }
  return [list $width $height]
}

# Returns a dict: die, core, strip, north_band (boxes in um), tile_x (list),
# tile_y, tile_width, tile_height and channel. The strip holds the top's
# logic, and the band of rows above the tiles holds the output port buffers.
proc outline::compute {tile_width tile_height} {
  variable tiles
  variable channel
  variable edge
  variable north
  variable south
  variable core_edge
  variable strip_rows
  variable strip_gap
  variable north_gap
  variable north_rows
  variable tile_grid
  variable row
  variable site

  set first_x [up $edge $tile_grid]
  set pitch [up [expr {$tile_width + $channel}] $tile_grid]
  set tile_x {}
  for {set i 0} {$i < $tiles} {incr i} {
    lappend tile_x [expr {round(($first_x + $i * $pitch) * 1000) / 1000.0}]
  }
  set last_east [expr {[lindex $tile_x end] + $tile_width}]
  set die_width [up [expr {$last_east + $edge}] $tile_grid]

  set core_y [up $south $row]
  set strip_top [expr {$core_y + $strip_rows * $row}]
  set tile_y [up [expr {$strip_top + $strip_gap}] $row]
  set band_bottom [expr {$core_y + [up [expr {$tile_y + $tile_height + $north_gap - $core_y}] $row]}]
  set band_top [expr {$band_bottom + $north_rows * $row}]
  set die_height [expr {$band_top + $north}]

  set core_x [up $core_edge $site]
  set core_sites [expr {int(floor(($die_width - 2 * $core_x) / $site + 1e-9))}]
  set core [list $core_x $core_y [expr {$core_x + $core_sites * $site}] $band_top]

  return [dict create \
    die [list 0 0 $die_width [expr {round($die_height * 1000) / 1000.0}]] \
    core [lmap value $core {expr {round($value * 1000) / 1000.0}}] \
    strip [lmap value [list [lindex $core 0] $core_y [lindex $core 2] $strip_top] {
      expr {round($value * 1000) / 1000.0}
    }] \
    north_band [lmap value [list [lindex $core 0] $band_bottom [lindex $core 2] $band_top] {
      expr {round($value * 1000) / 1000.0}
    }] \
    tile_x $tile_x \
    tile_y $tile_y \
    tile_width $tile_width \
    tile_height $tile_height \
    channel [expr {round(($pitch - $tile_width) * 1000) / 1000.0}]]
}

# The same, from the tile master in the database
proc outline::plan {block} {
  set master [[ord::get_db] findMaster carvel_tile]
  if {$master eq "NULL"} {
    error "no carvel_tile master is loaded"
  }
  set units [$block getDefUnits]
  return [compute [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# Tile instances in port order, found by their master
proc outline::tile_names {block} {
  variable tiles
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "carvel_tile"} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $tiles} {
    error "expected $tiles instances of carvel_tile, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

# tclsh outline.tcl die|core|report TILE.lef
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv what lef
  set plan [outline::compute {*}[outline::lef_size $lef carvel_tile]]
  switch $what {
    die { puts [dict get $plan die] }
    core { puts [dict get $plan core] }
    default {
      dict for {key value} $plan { puts "$key $value" }
    }
  }
}
