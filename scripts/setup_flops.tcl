# Worst setup of paths that end at a flip-flop or a clock gate, flat and in sign-off's own list

source [file join [file dirname [info script]] flat_design.tcl]

# Kinds of endpoint
# The lockup latches borrow from the next half cycle, so they read 0 and are
# kept apart. A tile's pin is an endpoint only in sign-off, which times the
# tiles by their Liberty models.
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
    dict set latches [get_full_name $cell] 1
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $cell] 1
}

proc end_kind {name} {
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set cell [get_cells -of_objects [pin_or_port $name]]
    set instance [get_full_name $cell]
    if {[dict exists $::latches $instance]} {
        return latch
    }
    set view [get_lib_cells -quiet -of_objects $cell]
    if {[llength $view] && [get_property $view is_clock_gate]} {
        return "clock gate"
    }
    if {[dict exists $::flops $instance]} {
        return flip-flop
    }
    if {[get_property $cell ref_name] eq "carvel_tile"} {
        return "tile pin"
    }
    return other
}

proc note {table kind slack endpoint} {
    upvar $table worst
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $endpoint]
    }
}

# Flat
set flat {}
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    stop "no setup paths were found"
}
foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
        stop "setup slack '$slack' at [get_full_name [get_property $end endpoint]]"
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    note flat [end_kind $endpoint] $slack $endpoint
}

# Sign-off's list of every endpoint's slack (ns), from its timing folder
set listing [env_or SETUP_SIGNOFF_SLACKS $::env(FLAT_TOP_OUT)/timing/$mode/$corner/sta.tsv]
if {![file readable $listing] || [file size $listing] == 0} {
    stop "missing or empty input $listing"
}
set signoff {}
set count 0
set file [open $listing]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
        continue
    }
    lassign $fields tag side role port slack endpoint
    if {[llength $fields] != 7 || ![string is double -strict $slack]} {
        stop "unparsed line of $listing: $line"
    }
    note signoff [end_kind $endpoint] [expr {$slack * 1000}] $endpoint
    incr count
}
close $file
if {!$count} {
    stop "$listing holds no setup slacks"
}

# Summary
set summary [open $reports/setup_flops.txt w]
puts $summary [join $design_notes \n]
puts $summary "sign-off's endpoints: $count, from $listing"
puts $summary ""
puts $summary [format "%-11s %9s  %-58s %9s  %s" kind flat_ps "flat endpoint" signoff_ps "sign-off endpoint"]
foreach kind {flip-flop "clock gate" "tile pin" latch port other} {
    set row [list $kind]
    foreach table {flat signoff} {
        if {[dict exists [set $table] $kind]} {
            lassign [dict get [set $table] $kind] slack endpoint
            lappend row [format %+.1f $slack] $endpoint
        } else {
            lappend row none -
        }
    }
    puts $summary [format "%-11s %9s  %-58s %9s  %s" {*}$row]
}

# Flip-flops and clock gates together
set line ""
set failed 0
foreach table {flat signoff} {
    set worst ""
    foreach kind {flip-flop "clock gate"} {
        if {[dict exists [set $table] $kind]} {
            set slack [lindex [dict get [set $table] $kind] 0]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        stop "no $table path ends at a flip-flop or a clock gate"
    }
    if {$worst < 0} {
        set failed 1
    }
    append line [format "  %s %+.1f ps" $table $worst]
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $summary "\nflip-flops and clock gates:$line\n$verdict"
close $summary
puts "Result: $mode $corner setup at flip-flops and clock gates:$line  $verdict"
exit $failed
