# Holds a placed tile and its flow settings to the floorplan and scan targets.
# With CHECK_SELF_TEST set, it first spoils a copy of the design in memory
# and passes only if every check then fails.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set root [file normalize [file join [file dirname [info script]] ..]]
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] && $::env(CHECK_SELF_TEST)}]

# Flow settings
set settings {}
set config [open $root/flow/tile/config.mk]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*\S)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
set limits [open $root/signoff/carvel_tile.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits

proc pin_box {block name} {
    set bterm [$block findBTerm $name]
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# Spoiled copy for the self-test
# One fault for each check below: an output pin on the south edge, two input
# bits swapped, the clock pin moved, a pin shape on M7, a plain flop, a scan
# flop taken out of its chain, decap cells enough to overfill the core, a
# cell outside the core, the bands in reverse order, a macro and a routing
# layer above the limit.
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

if {$self_test} {
    set box [pin_box $block out_data\[5\]]
    move_pin $block out_data\[5\] [$box xMin] 0
    set first [pin_box $block in_data\[0\]]
    set second [pin_box $block in_data\[1\]]
    set x0 [$first xMin]
    set x1 [$second xMin]
    move_pin $block in_data\[0\] $x1 0
    move_pin $block in_data\[1\] $x0 0
    set clock [pin_box $block clk_core]
    move_pin $block clk_core [expr {[$clock xMin] + 2 * $dbu}] 0
    set bpin [odb::dbBPin_create [$block findBTerm scan_en]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M7] 0 0 64 64

    set flop [lindex [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] spoiled_flop]
    $plain setLocation {*}[$flop getLocation]
    $plain setPlacementStatus PLACED
    [$flop findITerm SI] disconnect

    set decap [$db findMaster DECAPx10_ASAP7_75t_R]
    set core [$block getCoreArea]
    set count [expr {int(0.5 * [$core dx] * double([$core dy]) / ([$decap getWidth] * [$decap getHeight]))}]
    for {set i 0} {$i < $count} {incr i} {
        set cell [odb::dbInst_create $block $decap spoiled_area_$i]
        $cell setLocation [$core xMin] [$core yMin]
        $cell setPlacementStatus PLACED
    }
    set stray [odb::dbInst_create $block $decap spoiled_keepout]
    $stray setLocation 0 0
    $stray setPlacementStatus PLACED

    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x21.lef
    odb::dbInst_create $block [$db findMaster fakeram7_64x21] spoiled_macro
    dict set settings MAX_ROUTING_LAYER M7
    set record [odb::dbStringProperty_find $block bands]
    set bands [$record getValue]
    set swapped [lmap band $bands other [lreverse $bands] {
        list [lindex $band 0] [lindex $other 1] [lindex $other 2] [lindex $band 3]
    }]
    $record setValue $swapped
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

# Utilization
# The core was sized for TILE_UTILIZATION after routing, with TILE_GROWTH
# from the scan netlist to routing, so a placed tile lies within 5% of the
# target divided by 1 plus that growth.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$cell_area / $core_area}]
set target [dict get $settings TILE_UTILIZATION]
set placed [expr {$target / (1.0 + [dict get $settings TILE_GROWTH])}]
set low [expr {0.95 * $placed}]
set high [expr {1.05 * $placed}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% in %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Keep-out between die and core
set outside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
verdict keep-out [expr {$outside == 0}] "$outside cells between die and core"

# Pin sides, layers and lane order
set die [$block getDieArea]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $block $name]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ni {M3 M5}} {
                incr wrong_layer
            }
        }
    }
    set north [expr {[string match out_* $name]}]
    if {($north && [$box yMax] != [$die yMax]) || (!$north && [$box yMin] != [$die yMin])} {
        incr wrong_side
        puts "  $name is not on the [expr {$north ? "north" : "south"}] edge"
    }
}
verdict "pin sides" [expr {$wrong_side == 0}] "$wrong_side pins on the wrong edge, outputs out_* north and all else south"
verdict "pin layers" [expr {$wrong_layer == 0}] "$wrong_layer pins off M3 and M5"

set out_of_order 0
set not_above 0
set last -1
for {set bit 0} {$bit < 512} {incr bit} {
    set input [pin_box $block in_data\[$bit\]]
    set output [pin_box $block out_data\[$bit\]]
    if {[$input xMin] <= $last} {
        incr out_of_order
    }
    set last [$input xMin]
    if {[$output xMin] != [$input xMin]} {
        incr not_above
    }
}
verdict "lane order" [expr {$out_of_order == 0 && $not_above == 0}] \
    "$out_of_order input bits out of order, $not_above output bits not straight above their input"

set clock [pin_box $block clk_core]
set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
verdict "clock pin" [expr {$offset < 0.2}] [format "%.3f um from the middle of the south edge" $offset]

# Bands
# Nearly every cell of a unit stays in its band after repair and legalization.
set outside_band 0
set banded 0
foreach band [[odb::dbStringProperty_find $block bands] getValue] {
    lassign $band name bottom top units
    foreach inst [$block getInsts] {
        if {[lindex [split [$inst getName] .] 0] ni $units} continue
        incr banded
        set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
        if {$y < $bottom - 1.0 || $y > $top + 1.0} {
            incr outside_band
        }
    }
}
verdict bands [expr {$banded > 0 && $outside_band <= 0.02 * $banded}] \
    "$outside_band of $banded unit cells more than 1 um outside their band"

# Macros
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
verdict macros [expr {$macros == 0}] "$macros macros"

# Scan flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        incr scan
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {[llength $plain] == 0 && $scan > 0}] "$scan scan flops, [llength $plain] plain flops or latches [lrange $plain 0 4]"

# Scan chains
# Each chain is traced from scan_in[j] through SI and QN, and through the
# buffers and inverters that repair puts on its nets, to scan_out[j]. A
# chain ends on no synchronizer's first stage.
proc chain_loads {net} {
    set loads {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] && [llength $seen] < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

set chains [dict get $settings SCAN_CHAINS]
set chained {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain after $length flops has [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end $load
            break
        }
        if {[dict exists $chained [$load getName]]} {
            lappend broken "chain $chain meets [$load getName] again"
            break
        }
        dict set chained [$load getName] $chain
        incr length
        set last $load
        set net [[$load findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $end"
    } elseif {$end ne "" && $length && [string match {*sync*.stage*\[0\]*} [$last getName]]} {
        lappend broken "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict "scan chains" [expr {[llength $broken] == 0 && [dict size $chained] == $scan && $spread <= 1}] \
    "$chains chains of [lsort -unique -integer $lengths] flops, [dict size $chained] of $scan scan flops chained[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"

# Routing layers
set bottom [dict get $settings MIN_ROUTING_LAYER]
set top [dict get $settings MAX_ROUTING_LAYER]
set too_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                incr too_high
            }
        }
    }
}
verdict "routing layers" [expr {$top eq $top_layer && $bottom in {M1 M2} && $too_high == 0}] \
    "signals $bottom to $top, limit $top_layer, $too_high supply shapes above it"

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
