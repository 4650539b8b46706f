# Top scan: each tile chain, a lockup latch where a chain leaves a tile, and
# the strip's own segment at the end

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]

# Scan flops of the strip and their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "Top scan: $count scan flops for $chains chains"
}

# Flops on clk_cfg, found from the divider's gate through the gates below it
# The segments take them in one run ahead of the clk_core flops, so that a
# chain crosses between the clocks once. Mixed along the chain, the hops
# between clocks took more hold buffers than repair may add.
set divider [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_divider.u_icg]
if {$divider eq ""} {
  error "Top scan: the divider's clock gate is not found"
}
set cfg_flops {}
set pending [list [[[$block findInst $divider] findITerm GCLK] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      dict set cfg_flops [$inst getName] 1
    } elseif {[string match ICG* $name]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}

# Temporary SI ties from the scan swap
set ties 0
foreach net [$block getNets] {
  if {![string match scan_tie_* [$net getName]]} continue
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      odb::dbInst_destroy [$iterm getInst]
      incr ties
    } else {
      $iterm disconnect
    }
  }
  odb::dbNet_destroy $net
}

# Lockup latches
# A latch open while clk_core is low holds each tile's scan_out for half a
# cycle, so the next tile or the strip's segment, whose clock arrives
# earlier or later than this tile's, captures the value of the right cycle.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set clock [[$block findBTerm clk_core] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set latches 0
foreach name $tiles {
  set tile [$block findInst $name]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tile_out [$tile findITerm "scan_out\[$chain\]"]
    set net [$tile_out getNet]
    if {$net eq "NULL"} {
      error "Top scan: $name scan_out\[$chain\] is not connected"
    }
    $net setDoNotTouch 0
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $tile_out ? [continue] : $iterm}}]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${name}_${chain}_latch"]
    set held [odb::dbNet_create $block "scan_lockup_${name}_$chain"]
    # The scan_out buffers keep their dont_touch, lifted only for the move.
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $held
      $load setDoNotTouch $kept
    }
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q] connect $held

    # Two rows below the tile's edge, under its pin
    set pin [$tile_out getBBox]
    $latch setLocation [$pin xMin] [expr {[[$tile getBBox] yMin] - 2 * $row_height}]
    $latch setPlacementStatus PLACED
    incr latches
  }
}
# Segments
# Chain j leaves the last tile through its lockup latch, runs through the
# j-th of eight columns of equal count from west to east, and ends on the
# scan_out[j] buffer. Inside the column it runs up and down lanes 2 to 4 um
# wide from east to west, over the column's clk_cfg flops first and then its
# clk_core flops, so that the chain ends on a clk_core flop at the column's
# west side. A chain that ended on the latch missed scan_out's functional
# output delay by 185 ps at SS, because the latch passes data only after the
# falling edge. The scan_out ports stand under the last tile, so a step on
# the routed database (rechain.tcl) then moves each chain's end to the flop
# nearest its port.
set last_tile [lindex $tiles end]
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set first 0
set lengths {}
set total_hop 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set column [lreverse [lrange $flops $first [expr {$first + $length - 1}]]]
  incr first $length

  set order {}
  foreach domain {cfg core} {
    set part [lmap flop $column {
      expr {[dict exists $cfg_flops [[lindex $flop 0] getName]] == ($domain eq "cfg") ? $flop : [continue]}
    }]
    if {![llength $part]} continue
    set width [expr {abs([lindex $part end 1] - [lindex $part 0 1]) / double($dbu)}]
    set lanes [expr {2 * max(1, int($width / 4.0))}]
    set taken 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set size [expr {([llength $part] - $taken) / ($lanes - $lane)}]
      set members [lrange $part $taken [expr {$taken + $size - 1}]]
      incr taken $size
      if {$lane % 2 == 0} {
        lappend order {*}[lsort -integer -index 2 $members]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 2 $members]
      }
    }
  }

  # A synchronizer's first stage must feed its second stage alone, so no
  # chain ends on one, where it would drive scan_out as well.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *_sync.stage* [[lindex $order $end 0] getName]]} {
    incr end -1
  }
  set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
    [list [lindex $order $end]]]

  set held [$block findNet "scan_lockup_${last_tile}_$chain"]
  if {$held eq "NULL"} {
    error "Top scan: no lockup latch after $last_tile on chain $chain"
  }

  # The latch after the last tile stands beside the segment's first
  # flip-flop. The long way from the tile is then timed to the edge that
  # closes the latch, not to the one that opens it: with the latch under
  # the tile, the hop to the west columns missed functional setup at the
  # next flip-flop's scan input by 4 ps at SS (run P7).
  set latch [$block findInst "scan_lockup_${last_tile}_${chain}_latch"]
  lassign [lindex $order 0] first_inst first_x first_y
  set first_box [$first_inst getBBox]
  $latch setLocation [$first_box xMin] [$first_box yMin]
  set loads [lmap iterm [$held getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] != 1} {
    error "Top scan: the latch after $last_tile on chain $chain drives [llength $loads] pins, not the scan_out buffer alone"
  }
  set net $held
  set previous [lindex $order 0]
  foreach flop $order {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set total_hop [expr {$total_hop + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    set previous $flop
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_top_${chain}_[$inst getName]"]
      $qn connect $net
    }
  }

  # The scan_out buffer keeps its dont_touch, lifted only for the move.
  set load [lindex $loads 0]
  set buffer [$load getInst]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $load disconnect
  $load connect $net
  $buffer setDoNotTouch $kept
  lappend lengths $length
}

global_connect

puts [format "Top scan: %d flops (%d on clk_cfg) in %d segments of %s after %d tiles, %d lockup latches, %d tie cells removed, %.1f um of hops between flops" \
  $count [dict size $cfg_flops] $chains [lsort -unique $lengths] [llength $tiles] $latches $ties [expr {$total_hop / $dbu}]]
