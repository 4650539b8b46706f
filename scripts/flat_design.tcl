# The top with all its tiles, flat, at one corner and in one mode

proc stop {message} {
    puts "Error: $message"
    exit 2
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc pin_or_port {name} {
    set found [get_ports -quiet $name]
    if {![llength $found]} {
        set found [get_pins -quiet $name]
    }
    if {[llength $found] != 1} {
        stop "$name names no single port or pin"
    }
    return $found
}

foreach name {FLAT_TILE_OUT FLAT_TOP_OUT FLAT_CORNER FLAT_SDC FLAT_REPORTS} {
    if {[env_or $name ""] eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode [file rootname [file tail $::env(FLAT_SDC)]]
set reports $::env(FLAT_REPORTS)
set extra_sdc [env_or FLAT_EXTRA_SDC ""]
file mkdir $reports

# Inputs
set libs [env_or FLAT_LIBS_$corner ""]
if {![llength $libs]} {
    stop "no Liberty is given for corner $corner (FLAT_LIBS_$corner)"
}
set tile_netlist $::env(FLAT_TILE_OUT)/layout/final.v
set top_netlist $::env(FLAT_TOP_OUT)/layout/final.v
set tile_spef $::env(FLAT_TILE_OUT)/parasitics/$corner.spef
set top_spef $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
set inputs [list $tile_netlist $top_netlist $tile_spef $top_spef $::env(FLAT_SDC) {*}$libs]
if {$extra_sdc ne ""} {
    lappend inputs $extra_sdc
}
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
        stop "missing or empty input $file"
    }
}

# Netlists
foreach lib $libs {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes carvel_top]} {
    stop "carvel_top does not link: a cell is in neither netlist nor Liberty"
}
if {"[sta::unit_scale_abbreviation time][sta::unit_suffix time]" ne "ps"} {
    stop "the library time unit is not ps"
}
set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == carvel_tile" *] {
    lappend tiles [get_full_name $cell]
}
if {![llength $tiles]} {
    stop "the top netlist holds no carvel_tile"
}

# Parasitics
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Unannotated nets
# A driver whose net has no other pin (an unused adder output, an unread
# input port) has no wire to extract, so it is counted apart and does not
# fail the run.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set dangling {}
set partly {}
set drivers -1
set partial -1
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> drivers]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set driver [pin_or_port $name]
        set others 0
        foreach net [get_nets -quiet -of_objects $driver] {
            set others [expr {$others + [llength [get_pins -quiet -of_objects $net]] \
                + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        if {$others > 0} {
            lappend unannotated $name
        } else {
            lappend dangling $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partly $name
    } elseif {[string trim $line] ne ""} {
        stop "unparsed line of the annotation report: $line"
    }
}
if {$drivers < 0 || $partial < 0 || $drivers != [llength $unannotated] + [llength $dangling]} {
    stop "the annotation report is incomplete"
}
if {[llength $unannotated] || $partial > 0} {
    stop "[llength $unannotated] nets without parasitics and $partial with only part of them: [lrange [concat $unannotated $partly] 0 4]"
}

# Constraints
# The SDC measures the mean clock arrival for its port budgets, which needs
# the tree taken as built. Flat, the mean covers the tiles' registers too.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set references {}
foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    if {[lindex $reference end-1] eq "-reference_pin"} {
        lappend references "[get_name $clock] [get_full_name [lindex $reference end]]"
    }
}
if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
}

set design_notes [list \
    "tile: $::env(FLAT_TILE_OUT)" \
    "top: $::env(FLAT_TOP_OUT)" \
    "mode $mode, corner $corner, [llength $tiles] tiles" \
    "drivers without load, so without parasitics: [llength $dangling]"]
foreach reference $references {
    lappend design_notes "port budgets of [lindex $reference 0] against [lindex $reference 1]"
}
if {$extra_sdc ne ""} {
    lappend design_notes "extra constraints: $extra_sdc"
}
