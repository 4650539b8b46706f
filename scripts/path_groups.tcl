# Worst setup path of each group of endpoints, the tile alone or the top flat

if {$::env(PATHS_LEVEL) eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    proc stop {message} {
        puts "Error: $message"
        exit 2
    }
    set reports $::env(FLAT_REPORTS)
    file mkdir $reports
    set inputs [list $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(FLAT_SDC) {*}$::env(PATHS_LIBS)]
    foreach file $inputs {
        if {![file readable $file] || [file size $file] == 0} {
            stop "missing or empty input $file"
        }
    }
    foreach lib $::env(PATHS_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PATHS_NETLIST)
    if {![link_design -no_black_boxes carvel_tile]} {
        stop "carvel_tile does not link"
    }
    read_spef $::env(PATHS_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    set_propagated_clock [all_clocks]
    set design_notes [list "tile: $::env(PATHS_NETLIST)" "parasitics: $::env(PATHS_SPEF)" \
        "constraints: $::env(FLAT_SDC)"]
}

# Group of a path's end
# Ports go by their name without the bit index. A pin goes by the unit that
# holds its cell: the first level of the tile's or the strip's module path,
# with the port or tile number left out, so that like paths of all eight
# copies fall into one group.
proc unit_of {name} {
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name "" base
        return "port $base"
    }
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    set level [expr {$::env(PATHS_LEVEL) eq "flat" ? "top" : "tile"}]
    if {[regexp {^u_tile_\d+/(.*)$} $cell -> cell]} {
        set level tile
    }
    set parts [split $cell .]
    set unit [lindex $parts 0]
    if {[regexp {^u_port_\d+$} $unit] && [llength $parts] > 1 && [regexp {^u_} [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    regsub -all {_\d+(?=[_.]|$)} $unit {_N} unit
    if {[string match {*\[*} $unit] || [regexp {^(_|wire|net|hold|input|output|rebuffer|split|clkbuf|clkload)} $unit]} {
        set unit "(flow cell)"
    }
    return "$level $unit"
}

proc end_kind {pin_name} {
    if {[string first / $pin_name] < 0} {
        return port
    }
    set cell [get_cells -quiet [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {![llength $cell]} {
        return pin
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match DLL* $master] || [string match DHL* $master]} {
        return latch
    }
    return register
}

proc ps {value} {
    return [format %+.1f $value]
}

set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    stop "no setup paths were found"
}

set groups {}
foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        stop "setup slack '$slack' at [get_full_name [get_property $end endpoint]]"
    }
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    set key [list "$launch>$capture" [unit_of $from] [unit_of $to] [end_kind $to]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list $slack 0 0 $from $to]
    }
    lassign [dict get $groups $key] worst count failing first last
    incr count
    if {$slack < 0} {
        incr failing
    }
    dict set groups $key [list $worst $count $failing $first $last]
}

# Groups in order of their worst slack
set rows {}
dict for {key value} $groups {
    lappend rows [concat $key $value]
}
set rows [lsort -real -index 4 $rows]

set summary [open $reports/groups.txt w]
puts $summary [join $design_notes \n]
puts $summary ""
puts $summary [format "%-17s %-24s %-24s %-8s %9s %6s %6s  %s" clocks from to end worst_ps ends failing "worst path"]
foreach row $rows {
    lassign $row clocks from to kind worst count failing first last
    puts $summary [format "%-17s %-24s %-24s %-8s %9s %6d %6d  %s to %s" $clocks $from $to $kind [ps $worst] \
        $count $failing $first $last]
}
close $summary

# The worst path of each of the first groups in full
set detail_count [expr {[info exists ::env(PATHS_DETAIL)] ? $::env(PATHS_DETAIL) : 12}]
set detail $reports/paths.rpt
close [open $detail w]
foreach row [lrange $rows 0 [expr {$detail_count - 1}]] {
    lassign $row clocks from to kind worst count failing first last
    set header [open $detail a]
    puts $header "\n# $clocks, $from to $to ($kind): [ps $worst] ps\n"
    close $header
    set start [get_ports -quiet $first]
    if {![llength $start]} {
        set start [get_pins $first]
    }
    set finish [get_ports -quiet $last]
    if {![llength $finish]} {
        set finish [get_pins $last]
    }
    report_checks -path_delay max -from $start -to $finish -format full_clock_expanded \
        -fields {input_pin slew capacitance} -digits 1 >> $detail
}

set hold_ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set hold_worst [expr {[llength $hold_ends] ? [ps [get_property [lindex $hold_ends 0] slack]] : "none"}]
puts "Result: [llength $rows] groups, setup [ps [lindex $rows 0 4]] ps with [sta::endpoint_violation_count max] failing, hold $hold_worst ps with [sta::endpoint_violation_count min] failing"
