# Clock arrival of the tiles' stream register groups, flat, against the top's mean

source [file join [file dirname [info script]] flat_design.tcl]

proc ps {value} {
    return [format %.1f $value]
}

# Register groups on the stream path, by name inside a tile
set groups {
    "stage 0" {u_input.*}
    "stage 1" {u_locator.*}
    "stage 2" {u_mask.*}
    "stage 3" {u_prefix.*}
    "stage 4" {u_shifter.*}
    "output register" {u_queue.g_head* u_queue.u_head.*}
}

# Arrival at each register's clock pin
# As sign-off counts the port budgets: midway between the early and the late
# arrival of the rising edge, over flip-flops and latches. Clock gates are
# left out.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match {ICG*} [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        stop "[get_full_name $pin] has [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        stop "[get_full_name $pin] has no clock arrival"
    }
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] \
        [list [get_name $clock] [expr {($early + $late) / 2 - $edge}]]
}
if {![dict size $arrivals]} {
    stop "no register was found"
}

proc mean {values} {
    if {![llength $values]} {
        stop "mean of no values"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The top's mean arrival: its own registers on clk_core, as the port
# budgets count it with the tiles read as macros
set top_times {}
dict for {name entry} $arrivals {
    lassign $entry clock time
    if {$clock eq "clk_core" && [lsearch -exact $tiles [lindex [split $name /] 0]] < 0} {
        lappend top_times $time
    }
}
set top_mean [mean $top_times]

set table [open $reports/groups.tsv w]
puts $table "tile\tgroup\tflops\tmean_ps\tearliest_ps\tlatest_ps\tmean_vs_top_ps\tlatest_vs_top_ps\tmean_vs_tile_ps"
set summary [open $reports/summary.txt w]
puts $summary [join $design_notes \n]
puts $summary "arrivals midway between early and late, from the clk_core pin"
puts $summary "top mean arrival on clk_core: [ps $top_mean] ps over [llength $top_times] registers"
puts $summary "\n[format "%-9s %-16s %6s %8s %8s %8s %9s %9s %9s" tile group flops mean earliest latest "mean-top" "late-top" "mean-tile"]"
foreach tile $tiles {
    set tile_times {}
    dict for {name entry} $arrivals {
        if {[string match $tile/* $name]} {
            lappend tile_times [lindex $entry 1]
        }
    }
    set tile_mean [mean $tile_times]
    foreach {group patterns} $groups {
        set times {}
        foreach pattern $patterns {
            dict for {name entry} $arrivals {
                if {[string match $tile/$pattern $name]} {
                    lappend times [lindex $entry 1]
                }
            }
        }
        if {![llength $times]} {
            stop "$tile has no flip-flop in $group ($patterns)"
        }
        set times [lsort -real $times]
        set group_mean [mean $times]
        set row [list $tile $group [llength $times] [ps $group_mean] [ps [lindex $times 0]] [ps [lindex $times end]] \
            [ps [expr {$group_mean - $top_mean}]] [ps [expr {[lindex $times end] - $top_mean}]] \
            [ps [expr {$group_mean - $tile_mean}]]]
        puts $table [join $row \t]
        puts $summary [format "%-9s %-16s %6s %8s %8s %8s %9s %9s %9s" {*}$row]
    }
    puts $summary [format "%-9s %-16s %6d %8s" $tile "all" [llength $tile_times] [ps $tile_mean]]
}
close $table
close $summary
puts "Result: $mode $corner  top mean [ps $top_mean] ps  PASS"
