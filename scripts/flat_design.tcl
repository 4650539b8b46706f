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

# Reference registers of the port budgets
# The top's budgets count from the mean clock arrival of its own registers
# (plan, Port budgets). Flat, a mean over every register would take the
# tiles' too and land some 7 to 15 ps later, so each clock's budgets count
# from the register that sign-off chose for the top in this mode and corner.
set effective $::env(FLAT_TOP_OUT)/timing/$mode/$corner/sta.tsv
if {![file readable $effective] || [file size $effective] == 0} {
    stop "missing or empty input $effective"
}
set chosen [dict create]
set stream [open $effective]
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} {
        continue
    }
    set at [lsearch -exact $fields -reference_pin]
    if {$at < 0} {
        continue
    }
    set clock [lindex $fields [expr {[lsearch -exact $fields -clock] + 1}]]
    set pin [lindex $fields [expr {$at + 1}]]
    if {![regexp {^clocks:(\S+)$} $clock -> clock] || ![regexp {^pins:(\S+)$} $pin -> pin]} {
        stop "unparsed port delay in $effective: $line"
    }
    if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin} {
        stop "$effective counts $clock from two registers"
    }
    dict set chosen $clock $pin
}
close $stream
if {![dict size $chosen]} {
    stop "no port delay of $effective names a reference register"
}

# Constraints
# The SDC's own choice of reference register is replaced by sign-off's
# once the kit's procedures are loaded.
set sdc_text [read [set stream [open $::env(FLAT_SDC)]]]
close $stream
set loader "source /opt/signoff/sdc.tcl"
if {[regexp -all -line "^[string map {. \\.} $loader]\$" $sdc_text] != 1} {
    stop "$::env(FLAT_SDC) does not load the port budget procedures once"
}
set override "proc at_mean_arrival {clock} {\n"
append override "    if {!\[dict exists \$::chosen \$clock\]} { error \"no reference register for \$clock\" }\n"
append override "    list -clock \$clock -reference_pin \[get_pins \[dict get \$::chosen \$clock\]\]\n}"
set flat_sdc $reports/flat.sdc
set stream [open $flat_sdc w]
puts $stream [regsub -line "^[string map {. \\.} $loader]\$" $sdc_text "$loader\n$override"]
close $stream

# The tree is taken as built.
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set references {}
dict for {clock pin} $chosen {
    if {![llength [get_pins -quiet $pin]]} {
        stop "reference register $pin of $clock is not in the flat design"
    }
    lappend references "$clock $pin"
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
