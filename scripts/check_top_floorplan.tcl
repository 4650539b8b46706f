# Holds a placed top and its flow settings to the floorplan targets.
# With CHECK_SELF_TEST set, it first spoils the design in memory and passes
# only if every check then fails.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set root [file normalize [file join [file dirname [info script]] ..]]
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]
source $root/flow/top/outline.tcl

# Flow settings and limits
set settings {}
set config [open $root/flow/top/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*\S)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
set limits [open $root/signoff/carvel_top.limits.toml]
set text [read $limits]
close $limits
regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer

# Planned figures
# The outline is derived from the tile's abstract, and the strip is planned
# at about 50% after placement.
set plan [outline::plan $block]
set channel_limit 10.0
set strip_target 0.50
set tile_master [$db findMaster carvel_tile]

proc um {value} {
    upvar dbu dbu
    return [expr {$value / double($dbu)}]
}

# The first few names of a list, for a check's detail
proc first {names} {
    return [expr {[llength $names] ? " [join [lrange $names 0 4] {, }]" : ""}]
}

proc pin_box {block name} {
    return [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
}

proc move_pin {block name x y} {
    set bterm [$block findBTerm $name]
    set old [lindex [$bterm getBPins] 0]
    set box [lindex [$old getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    odb::dbBPin_destroy $old
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
    $bpin setPlacementStatus PLACED
}

# Spoiled design for the self-test
# One fault for each check below: the die two sites wider, a row added over
# the strip, a ninth tile, a tile mirrored, a tile a row higher, a tile moved
# east into the next one, a cell on a tile, an output pin on the south edge,
# an input pin off its tile pin, two lanes swapped, an AXI pin on the north
# edge, the clock pin moved up the west edge, a signal pin on M8 and the
# signal layers up to M8, a plain flop, and decap cells enough to overfill
# the strip.
if {$self_test} {
    set die [$block getDieArea]
    set site [[lindex [$block getRows] 0] getSite]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
        [expr {[$die xMax] + 2 * [$site getWidth]}] [$die yMax]]

    set strip_top [expr {round([lindex [dict get $plan strip] 3] * $dbu)}]
    set core [$block getCoreArea]
    odb::dbRow_create $block spoiled_row $site [$core xMin] $strip_top R0 HORIZONTAL \
        [expr {[$core dx] / [$site getWidth]}] [$site getWidth]

    odb::dbInst_create $block $tile_master spoiled_tile

    foreach {name fault} {u_tile_1 orient u_tile_5 row u_tile_4 channel} {
        set tile [$block findInst $name]
        lassign [$tile getLocation] x y
        $tile setPlacementStatus PLACED
        switch $fault {
            orient {
                $tile setOrient MY
                $tile setLocation $x $y
            }
            row {
                $tile setLocation $x [expr {$y + round($outline::row * $dbu)}]
            }
            channel {
                $tile setLocation [expr {$x + round(($channel_limit - [dict get $plan channel] + 0.6) * $dbu)}] $y
            }
        }
    }

    set box [[$block findInst u_tile_2] getBBox]
    set stray [odb::dbInst_create $block [$db findMaster DECAPx10_ASAP7_75t_R] spoiled_overlap]
    $stray setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $stray setPlacementStatus PLACED

    set box [pin_box $block out_data\[5\]]
    move_pin $block out_data\[5\] [$box xMin] [[$block getDieArea] yMin]
    set box [pin_box $block in_data\[600\]]
    move_pin $block in_data\[600\] [expr {[$box xMin] + 48}] [$box yMin]
    set x0 [[pin_box $block in_data\[1024\]] xMin]
    set x1 [[pin_box $block in_data\[1025\]] xMin]
    move_pin $block in_data\[1024\] $x1 [$die yMin]
    move_pin $block in_data\[1025\] $x0 [$die yMin]

    set box [pin_box $block s_axil_rready]
    move_pin $block s_axil_rready [expr {[$die xMin] + 20 * $dbu}] [expr {[$die yMax] - [$box dy]}]
    set box [pin_box $block clk_core]
    move_pin $block clk_core [$box xMin] [expr {[$box yMin] + 20 * $dbu}]

    set bpin [odb::dbBPin_create [$block findBTerm cfg_phase]]
    odb::dbBox_create $bpin [$tech findLayer M8] 0 [expr {40 * $dbu}] 160 [expr {40 * $dbu + 160}]
    $bpin setPlacementStatus PLACED
    dict set settings MAX_ROUTING_LAYER M8

    set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] spoiled_flop]
    $flop setLocation [$core xMin] [$core yMin]
    $flop setPlacementStatus PLACED

    set decap [$db findMaster DECAPx10_ASAP7_75t_R]
    lassign [dict get $plan strip] x0 y0 x1 y1
    set count [expr {int(0.3 * ($x1 - $x0) * ($y1 - $y0) * $dbu * $dbu / ([$decap getWidth] * [$decap getHeight]))}]
    for {set i 0} {$i < $count} {incr i} {
        set cell [odb::dbInst_create $block $decap spoiled_area_$i]
        $cell setLocation [$core xMin] [$core yMin]
        $cell setPlacementStatus PLACED
    }
}

set checks 0
set failures 0
proc verdict {name ok detail} {
    upvar checks checks failures failures
    incr checks
    if {$ok} {
        puts "Check $name: pass ($detail)"
    } else {
        incr failures
        puts "Check $name: FAIL ($detail)"
    }
}

# Die
set die [$block getDieArea]
lassign [dict get $plan die] - - plan_width plan_height
set width [um [$die dx]]
set height [um [$die dy]]
verdict die [expr {abs($width - $plan_width) < 0.001 && abs($height - $plan_height) < 0.001}] \
    [format "%.3f x %.3f um, planned %.3f x %.3f" $width $height $plan_width $plan_height]

# Strip
# Its height is that of the rows below the tiles.
set tile_y [dict get $plan tile_y]
set strip_bottom ""
set strip_top ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] > $tile_y + 0.001} continue
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    if {$strip_bottom eq "" || $bottom < $strip_bottom} {
        set strip_bottom $bottom
    }
    if {$strip_top eq "" || $top > $strip_top} {
        set strip_top $top
    }
}
lassign [dict get $plan strip] plan_x0 plan_y0 plan_x1 plan_y1
set strip_height [expr {$strip_top - $strip_bottom}]
set plan_strip [expr {$plan_y1 - $plan_y0}]
verdict strip [expr {abs($strip_height - $plan_strip) < 0.001}] \
    [format "rows from %.3f to %.3f um, %.3f um tall, planned %.3f (%d rows)" \
        $strip_bottom $strip_top $strip_height $plan_strip $outline::strip_rows]

# Tiles, the placed ones in name order
set count 0
set names {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    incr count
    if {[$inst isPlaced]} {
        lappend names [$inst getName]
    }
}
set tiles [lmap name [lsort -dictionary $names] {$block findInst $name}]
verdict "tile count" [expr {$count == $outline::tiles && [llength $tiles] == $outline::tiles}] \
    "$count instances of carvel_tile, [llength $tiles] placed, planned $outline::tiles"

set turned {}
foreach tile $tiles {
    if {[$tile getOrient] ne "R0"} {
        lappend turned "[$tile getName] [$tile getOrient]"
    }
}
verdict "tile orientation" [expr {[llength $turned] == 0}] "[llength $turned] not in R0[first $turned]"

# One row, west to east in name order
set row_y [[lindex $tiles 0] getLocation]
set off_row {}
set out_of_order {}
set last ""
foreach tile $tiles {
    lassign [$tile getLocation] x y
    if {$y != [lindex $row_y 1]} {
        lappend off_row [$tile getName]
    }
    if {$last ne "" && $x <= $last} {
        lappend out_of_order [$tile getName]
    }
    set last $x
}
verdict "tile row" [expr {[llength $off_row] == 0 && [llength $out_of_order] == 0}] \
    "[llength $off_row] off the row of [[lindex $tiles 0] getName][first $off_row], [llength $out_of_order] out of name order[first $out_of_order]"

# Channels
set widest 0.0
set channels {}
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format %.3f $gap]
    set widest [expr {max($widest, $gap)}]
}
verdict channels [expr {$widest <= $channel_limit}] \
    [format "widest %.3f um, limit %.1f, all %s" $widest $channel_limit [join $channels { }]]

# Overlap: tiles with each other and with cells, and all inside the core
set overlaps {}
set core [$block getCoreArea]
proc apart {a b} {
    return [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
}
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend overlaps "[$tile getName] outside the core"
    }
    foreach other [lrange $tiles [expr {[lsearch $tiles $tile] + 1}] end] {
        if {![apart $box [$other getBBox]]} {
            lappend overlaps "[$tile getName] on [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach tile $tiles {
        if {![apart $box [$tile getBBox]]} {
            lappend overlaps "[$inst getName] on [$tile getName]"
        }
    }
}
verdict overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] faults[first $overlaps]"

# Stream pins
# Port p holds bits W*p to W*p+W-1 of each top stream port, where W is the
# tile port's width. Each die pin stands on the edge that its tile pin
# faces, at the same x and on the same layer.
set width_of {}
foreach mterm [$tile_master getMTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
        set known [expr {[dict exists $width_of $base] ? [dict get $width_of $base] : 0}]
        dict set width_of $base [expr {max($known, $bit + 1)}]
    } else {
        dict set width_of [$mterm getName] 1
    }
}
set misplaced {}
set streams 0
set stream_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^((in|out)_\w+?)(?:\[(\d+)\])?$} $name -> base direction bit]} continue
    if {$bit eq ""} {
        set bit 0
    }
    incr streams
    set width [dict get $width_of $base]
    set port [expr {$bit / $width}]
    set lane [expr {$bit % $width}]
    set tile_pin [expr {$width == 1 ? $base : "$base\[$lane\]"}]
    set iterm [[lindex $tiles $port] findITerm $tile_pin]
    set expected [$iterm getBBox]
    set box [pin_box $block $name]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set tile_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set edge_ok [expr {$direction eq "in" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    set in_line [expr {[$box xMin] + [$box xMax] == [$expected xMin] + [$expected xMax]}]
    if {!$edge_ok || !$in_line || $layer ne $tile_layer} {
        lappend misplaced $name
    }
    if {$base in {in_data out_data}} {
        dict set stream_x $base $bit [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
verdict "stream pins" [expr {$streams > 0 && [llength $misplaced] == 0}] \
    "[llength $misplaced] of $streams not on their edge in line with their tile pin[first $misplaced]"

set out_of_order {}
foreach base {in_data out_data} {
    set last ""
    set bits [lsort -integer [dict keys [dict get $stream_x $base]]]
    foreach bit $bits {
        set x [dict get $stream_x $base $bit]
        if {$last ne "" && $x <= $last} {
            lappend out_of_order "$base\[$bit\]"
        }
        set last $x
    }
}
verdict "lane order" [expr {[llength $out_of_order] == 0}] \
    "[llength $out_of_order] data bits west of the bit before them[first $out_of_order]"

# West edge
set west {}
set off_west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set box [pin_box $block $name]
    if {[$box xMin] == [$die xMin]} {
        lappend west [list [$box yMin] $name]
    }
    if {$name in {clk_core rst_core_n rst_cfg_n cfg_phase} || [string match s_axil_* $name]} {
        if {[$box xMin] != [$die xMin]} {
            lappend off_west $name
        }
    }
}
verdict "west pins" [expr {[llength $off_west] == 0}] \
    "[llength $off_west] of clk_core, resets, cfg_phase and AXI off the west edge[first $off_west]"

# The core starts 1.08 um in from the die, so a pin at the corner lies
# within 2 um of the south edge.
set lowest [lindex [lsort -integer -index 0 $west] 0 1]
set height [um [expr {[[pin_box $block clk_core] yMin] - [$die yMin]}]]
verdict "clock pin" [expr {$lowest eq "clk_core" && $height <= 2.0}] \
    [format "clk_core %.3f um above the south-west corner, lowest west pin %s" $height $lowest]

# Routing layers
# Signals run from MIN_ROUTING_LAYER to the limit's top layer; above it only
# the supplies, up to their own limit.
set signal_top [[$tech findLayer $top_layer] getRoutingLevel]
set supply_top [[$tech findLayer $top_supply_layer] getRoutingLevel]
set bottom [dict get $settings MIN_ROUTING_LAYER]
set top [dict get $settings MAX_ROUTING_LAYER]
set high_signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
                incr high_signals
            }
        }
    }
}
set supply_layers {}
set high_supply 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$net getSigType] ni {POWER GROUND}} {
                if {$level > $signal_top} {
                    incr high_signals
                }
            } elseif {$level > $signal_top} {
                dict incr supply_layers [[$box getTechLayer] getName]
                if {$level > $supply_top} {
                    incr high_supply
                }
            }
        }
    }
}
set power_layers [lsort [dict keys $supply_layers]]
verdict "routing layers" [expr {$top eq $top_layer && $bottom in {M1 M2} && $high_signals == 0 &&
                                $high_supply == 0 && [lindex $power_layers end] eq $top_supply_layer}] \
    "signals $bottom to $top, limit $top_layer, $high_signals signal shapes above it, supply above it on [join $power_layers { and }], limit $top_supply_layer"

# Scan flops
# Hardened tiles hold their own scan flops, so only the top's cells count.
# A latch whose input comes from a tile's scan_out, straight or through the
# buffers that repair put on a long wire, is the chain's lockup latch.
proc from_tile_scan_out {inst} {
    set net [[$inst findITerm D] getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 20} {incr hops} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_out* [[$iterm getMTerm] getName]]} {
                return 1
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set scan 0
set lockups 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match SDF* $name]} {
        incr scan
    } elseif {[string match DLL* $name] && [from_tile_scan_out $inst]} {
        incr lockups
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan scan flops, $lockups lockup latches, [llength $plain] plain flops or latches[first $plain]"

# Strip utilization
# The clock tree and hold buffers add 8 to 24% after placement, so above
# PLACE_DENSITY over 1.08 the rows would end fuller than the density that
# placement was given. Below 60% of the planned figure the strip holds rows
# that its logic doesn't need. The strip's 48 rows leave it near 34% after
# placement, because the hold and repair buffers that come later crowded 40
# rows until global routing overflowed (run P6).
set strip_area [expr {($plan_x1 - $plan_x0) * ($plan_y1 - $plan_y0)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set y [um [lindex [$inst getLocation] 1]]
    if {$y >= $plan_y0 - 0.001 && $y < $plan_y1 - 0.001} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$cell_area / $strip_area}]
set low [expr {0.6 * $strip_target}]
set high [expr {[dict get $settings PLACE_DENSITY] / 1.08}]
verdict "strip utilization" [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% in %.1f%% to %.1f%% (%.1f of %.1f um2)" [expr {100 * $utilization}] \
        [expr {100 * $low}] [expr {100 * $high}] $cell_area $strip_area]

if {$self_test} {
    if {$failures < $checks} {
        puts "Error: the self-test spoiled every check but only $failures of $checks failed"
        exit 1
    }
    puts "Self-test: all $failures spoiled checks failed as they should"
    exit 0
}
if {$failures} {
    puts "Error: $failures floorplan checks failed"
    exit 1
}
