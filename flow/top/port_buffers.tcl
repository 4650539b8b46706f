# Port buffers, with delay cells at the stream and AXI inputs

set block [ord::get_db_block]

# Every port gets a buffer, clocks aside. An output buffer must drive the
# 10 fF outside, which takes an LVT BUFx4 (49 ps at the slow corner, against
# 63 for RVT). The buffers are kept from the removal of buffers ahead of
# timing-driven placement, which takes port buffers too.
set port_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Stream inputs
# A stream input already has a buffer of its own inside the tile, 15 um from
# the die pin. Sign-off reads the tile by its timing model, though, and wants
# a buffer between every port and the tile pin, and the stream inputs need
# hold delay in the top as well (runs P11 and P18). Each stream input's
# buffer is therefore a hold delay cell, which gives that delay in place of
# a plain buffer and hold buffers behind it. A buffer whose output meets only
# a tile pin belongs to a stream input. The scan ports keep plain buffers,
# since the chains are stitched through them.
#
# The data, start and end bits take HB2, 7.5 ps more than HB1 at FF and
# 14 ps more at SS. With HB1 the trunk reached tiles 2 and 3 about 7 ps after
# tile 7 at FF, and the top put 451 hold buffers at their in_data pins (run
# P36); with HB2 it put 3 (run P45), and the top's share of these paths at
# SS stays within their budget (plan, Port budgets). in_valid keeps HB1: it
# took no hold buffer with it, and its budget counts the top's share of its
# path more closely.
proc tile_side {net buffer} {
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      return 0
    }
    incr others
  }
  return [expr {$others == 1 && [llength [$net getBTerms]] == 0}]
}

set delay_master [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set valid_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set stream_inputs 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [string match scan_* [$port getName]] || $net eq "NULL"
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ni $port_buffers} {
    continue
  }
  if {[tile_side [[$buffer findITerm Y] getNet] $buffer]} {
    $buffer swapMaster [expr {[string match in_valid* [$port getName]] ? $valid_master : $delay_master}]
    incr stream_inputs
  }
}
if {$stream_inputs != 8 * 527} {
  error "$stream_inputs stream inputs found, not [expr {8 * 527}]"
}
lappend port_buffers [$delay_master getName] [$valid_master getName]

# AXI inputs
# In shift mode the slave's registers take clk_core through the divider's
# gate and clk_cfg's trunk, and the AXI inputs count from the mean arrival of
# all registers, so the data and address bits, each of which meets one
# register, came some 60 ps short of hold at FF and took 218 hold buffers,
# four to seven a bit (run P36). Their buffers are the largest hold delay
# cell, about 25 ps slower than BUFx2 at FF; with it these bits took 109
# hold buffers (run P45), and the AXI budgets leave their setup over 150 ps
# in hand at SS.
set axi_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set axi_inputs 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || ![string match s_axil_* [$port getName]] || $net eq "NULL"
      || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ni $port_buffers} {
    continue
  }
  set output [$buffer findITerm Y]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $loads] == 1 && [regexp {^(DFF|SDF)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $buffer swapMaster $axi_master
    incr axi_inputs
  }
}
# Bits [11:2] of both addresses, and the 18 data and 3 strobe bits that a
# register keeps
if {$axi_inputs != 2 * 10 + 18 + 3} {
  error "$axi_inputs AXI inputs meet one register, not [expr {2 * 10 + 18 + 3}]"
}
lappend port_buffers [$axi_master getName]

# Kept from the removal of buffers
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $port_buffers} {
      set_dont_touch [$iterm getInst]
      incr kept
    }
  }
}
puts "Port buffers: $kept, of which $stream_inputs are delay cells at stream inputs and $axi_inputs at AXI inputs"

# Stream buffers
# A buffer whose other side meets only a tile pin belongs to a stream port
# (or to an end of a scan chain). Buffers of pins on the south edge go to
# the free rows between the corner region and the port regions, those of
# pins on the north edge to the band above the tiles.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south {}
set north {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {[[$buffer getMaster] getName] ni $port_buffers} {
    continue
  }
  set other [expr {[$port getIoType] eq "INPUT" ? "Y" : "A"}]
  if {![tile_side [[$buffer findITerm $other] getNet] $buffer]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < $die_middle} {
    lappend south [list $x $buffer]
  } else {
    lappend north [list $x $buffer]
  }
}

# Rows for each kind
proc region_box {block name} {
  return [lindex [[$block findRegion $name] getBoundaries] 0]
}
set free_bottom [[region_box $block corner] yMax]
set free_top [[region_box $block port_0] yMin]
set strip_top [[region_box $block port_0] yMax]
set south_rows {}
set north_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $free_bottom && [$box yMax] <= $free_top} {
    lappend south_rows $row
  } elseif {[$box yMin] >= $strip_top} {
    lappend north_rows $row
  }
}

# Taken stretches of each row, from the taps and endcaps already there
proc taken_in {block row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox yMin] == [$box yMin] && [$inst isPlaced]} {
      lappend taken [list [$bbox xMin] [$bbox xMax]]
    }
  }
  return [lsort -integer -index 0 $taken]
}

# The left edge at or after x where a cell of this width fits in the row
proc fit {row taken x width site} {
  set box [$row getBBox]
  set x [expr {max($x, [$box xMin])}]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  foreach span $taken {
    lassign $span left right
    if {$x + $width > $left && $x < $right} {
      set x [expr {[$box xMin] + (($right - [$box xMin] + $site - 1) / $site) * $site}]
    }
  }
  if {$x + $width > [$box xMax]} {
    return ""
  }
  return $x
}

# Each buffer, in order of its pin, takes the row where it lands nearest
# the pin, no further west than the last buffer placed in that row.
proc place_in_line {block buffers rows} {
  set site [[[lindex $rows 0] getSite] getWidth]
  foreach row $rows {
    set taken($row) [taken_in $block $row]
    set next($row) 0
  }
  set placed 0
  foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry x buffer
    set width [[$buffer getMaster] getWidth]
    set best ""
    foreach row $rows {
      set at [fit $row $taken($row) [expr {max($x - $width / 2, $next($row))}] $width $site]
      if {$at ne "" && ($best eq "" || abs($at + $width / 2 - $x) < abs([lindex $best 1] + $width / 2 - $x))} {
        set best [list $row $at]
      }
    }
    if {$best eq ""} {
      error "no room in line for [$buffer getName]"
    }
    lassign $best row at
    $buffer setOrient [$row getOrient]
    $buffer setLocation $at [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    set next($row) [expr {$at + $width}]
    incr placed
  }
  return $placed
}

set placed_south [place_in_line $block $south $south_rows]
set placed_north [place_in_line $block $north $north_rows]
puts "Port buffers: $placed_south in line in [llength $south_rows] rows of the strip, $placed_north in [llength $north_rows] rows of the band"
