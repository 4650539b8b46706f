# Chain ends moved beside the scan_out ports, on the routed top
# The scan_out ports stand on the south edge under the last tile's scan
# pins, at x near 588 um, while the stitch ends chain j at the west side of
# the j-th column of the strip. From there the last flip-flop drove its port
# across up to 585 um, and flat timing at SS missed the port's output delay
# on chains 0 and 1 by 35.7 and 18.8 ps (run P20).
#
# Each chain now ends on the clk_core flop of the strip nearest its scan_out
# buffer. That flop leaves its place in its own chain, whose neighbours are
# joined, and takes the long wire, whose repeaters stay where they were, at
# its scan input: a hop between flip-flops, with a whole cycle. Its output
# drives the port buffer over a few microns.
#
# This is a step on the routed database rather than in the stitch, because
# stitching these ends before placement moved the clock tree and the hold
# repair of the tiles' stream inputs by some picoseconds, which took 2,049
# more instances than the planned size allows (run P21).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] route_layers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A pin moved to another net; the port buffers keep their dont_touch, lifted
# only for the move, and so do the nets.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $old setDoNotTouch [lindex $kept 1]
  $net setDoNotTouch [lindex $kept 2]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A pin that carries only the scan path: a scan input, or a buffer whose
# output feeds one such pin and nothing else
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return [string match SDF* [[$inst getMaster] getName]]
  }
  if {![is_buffer $inst]} {
    return 0
  }
  set out [driver_of_inst $inst]
  if {$out eq ""} {
    return 0
  }
  set net [$out getNet]
  set next [loads $net]
  if {[llength [$net getBTerms]] || [llength $next] != 1} {
    return 0
  }
  return [scan_only [lindex $next 0]]
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Scan flops on clk_cfg: below the divider's gate, through the tree's
# buffers and the clock gates
set divider [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *u_divider.u_icg]
if {$divider eq ""} {
  error "Chain ends: the divider's clock gate is not found"
}
set cfg_flops {}
set pending [list [[[$block findInst $divider] findITerm GCLK] getNet]]
set visited {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set cfg_flops [$inst getName] 1
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[is_buffer $inst]} {
      set out [driver_of_inst $inst]
      if {$out ne ""} {
        lappend pending [$out getNet]
      }
    }
  }
}
if {![dict size $cfg_flops]} {
  error "Chain ends: no scan flop was found on clk_cfg"
}

# Each chain's port buffer, the net into it and the flop that ends the chain
set ports {}
set old_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "Chain ends: scan_out\[$chain\] is missing or not connected"
  }
  set out [driver [$port getNet]]
  if {$out eq "" || ![is_buffer [$out getInst]]} {
    error "Chain ends: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$out getInst]
  set input [$buffer findITerm A]
  if {[$input getNet] eq "NULL"} {
    error "Chain ends: the scan_out\[$chain\] buffer has no input net"
  }
  # Back through the repeaters to the last flop
  set inst $buffer
  while {1} {
    set from [driver [[$inst findITerm A] getNet]]
    if {$from eq ""} {
      error "Chain ends: the way back from scan_out\[$chain\] has no driver"
    }
    set inst [$from getInst]
    if {![is_buffer $inst]} break
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "Chain ends: scan_out\[$chain\] comes from [$inst getName], not from a scan flop"
  }
  dict set old_ends [$inst getName] 1
  lappend ports [list $buffer $input $inst]
}

# Scan flops of the strip that may end a chain
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $cfg_flops $name] || [dict exists $old_ends $name]} continue
  if {[string match *_sync.stage* $name]} continue
  lappend candidates $inst
}

# Edits from here on are followed by the global router.
global_route -start_incremental

set touched {}
set taken {}
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $ports $chain] buffer input old_end
  lassign [centre $buffer] bx by

  # The nearest flop whose scan successor hangs on its output by a pin of
  # the scan path alone
  set best ""
  foreach inst $candidates {
    if {[dict exists $taken [$inst getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set qn [[$inst findITerm QN] getNet]
    set si [[$inst findITerm SI] getNet]
    if {$qn eq "NULL" || $si eq "NULL"} continue
    set next [lmap iterm [loads $qn] {expr {[scan_only $iterm] ? $iterm : [continue]}}]
    if {[llength $next] != 1} continue
    set best $inst
    set best_distance $distance
    set best_next [lindex $next 0]
  }
  if {$best eq ""} {
    error "Chain ends: no flop is left to end chain $chain"
  }
  dict set taken [$best getName] 1

  # Out of its own chain: the successor takes the flop's scan input net.
  set si [$best findITerm SI]
  set before [$si getNet]
  set after [[$best findITerm QN] getNet]
  reconnect $best_next $before

  # Onto this chain's end: the long wire into the scan input, the output to
  # the port buffer
  set long [$input getNet]
  reconnect $si $long
  reconnect $input $after
  foreach net [list $before $after $long] {
    dict set touched [$net getName] $net
  }
  lassign [centre $old_end] ox oy
  puts [format "Chain %d: ends on %s, %.1f um from its scan_out buffer, in place of %s at %.1f um" \
    $chain [$best getName] [expr {$best_distance / double($dbu)}] [$old_end getName] \
    [expr {(abs($ox - $bx) + abs($oy - $by)) / double($dbu)}]]
  incr moved
}

# The touched nets are routed again.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} {
    error "Chain ends: [$net getName] has no wire after routing"
  }
}

puts "Chain ends: $moved chains end beside their scan_out buffers, [dict size $touched] nets routed again"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
