# Setup and hold of the flat top, split by where each path runs

source [file join [file dirname [info script]] flat_design.tcl]
set path_count [env_or FLAT_PATHS 5]
set kinds {tile top-tile top}

proc tile_of {name} {
    set slash [string first / $name]
    if {$slash > 0} {
        set head [string range $name 0 [expr {$slash - 1}]]
        if {$head in $::tiles} {
            return $head
        }
    }
    return ""
}

# A path is inside a tile when every pin from its startpoint to its endpoint
# lies in that tile, top only when none does, and top-tile otherwise. A path
# from one tile to another crosses the top, so it is top-tile too. The pins
# before the startpoint are the launching clock's and are not looked at.
proc path_kind {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set from [tile_of $start]
    set to [tile_of $finish]
    if {$from ne $to} {
        return top-tile
    }
    set names [lmap pin [[$end path] pins] {get_full_name $pin}]
    set first [lsearch -exact $names $start]
    set last [lsearch -exact $names $finish]
    if {$first < 0 || $last < 0} {
        stop "the path from $start to $finish does not list both ends among its pins"
    }
    if {$first > $last} {
        lassign [list $last $first] first last
    }
    foreach name [lrange $names $first $last] {
        if {[tile_of $name] ne $to} {
            return top-tile
        }
    }
    return [expr {$to eq "" ? "top" : "tile"}]
}

proc ps {value} {
    return [format %+.1f $value]
}

set summary [open $reports/summary.txt w]
puts $summary [join $design_notes \n]
puts $summary ""
puts $summary [format "%-6s %-9s %10s %8s  %s" check paths worst_ps failing "worst path"]
set failed 0
set line ""

foreach check {setup hold} side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        stop "no $check paths were found"
    }

    # Worst path of each endpoint, in order of slack
    set seen {}
    set failing 0
    foreach kind $kinds {
        dict set worst $kind ""
        dict set count $kind 0
        dict set listed $kind {}
    }
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            stop "$check slack '$slack' at [get_full_name [get_property $end endpoint]]"
        }
        set full 1
        foreach kind $kinds {
            if {[llength [dict get $listed $kind]] < $path_count} {
                set full 0
            }
        }
        if {$slack >= 0 && $full} {
            break
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[dict exists $seen $endpoint]} {
            continue
        }
        dict set seen $endpoint 1
        set kind [path_kind $end]
        if {[dict get $worst $kind] eq ""} {
            dict set worst $kind $slack
        }
        if {$slack < 0} {
            incr failing
            dict incr count $kind
        }
        if {[llength [dict get $listed $kind]] < $path_count} {
            dict lappend listed $kind [list [get_full_name [get_property $end startpoint]] $endpoint $slack]
        }
    }

    # Cross-check with the timing engine's own count
    set engine_count [sta::endpoint_violation_count $side]
    if {$engine_count != $failing} {
        stop "$failing failing $check endpoints were found among the paths, but the timing engine counts $engine_count"
    }

    # Summary and worst paths
    set report $reports/$check.rpt
    close [open $report w]
    set total ""
    foreach kind $kinds {
        set slack [dict get $worst $kind]
        set first [lindex [dict get $listed $kind] 0]
        set route [expr {$first eq "" ? "none" : "[lindex $first 0] to [lindex $first 1]"}]
        puts $summary [format "%-6s %-9s %10s %8d  %s" $check $kind \
            [expr {$slack eq "" ? "none" : [ps $slack]}] [dict get $count $kind] $route]
        if {$slack ne "" && ($total eq "" || $slack < $total)} {
            set total $slack
        }
        foreach path [dict get $listed $kind] {
            lassign $path from to slack
            set header [open $report a]
            puts $header "\n# $kind: $from to $to, [ps $slack] ps\n"
            close $header
            report_checks -path_delay $side -from [pin_or_port $from] -to [pin_or_port $to] \
                -format full_clock_expanded -fields {input_pin slew capacitance} -digits 1 >> $report
        }
    }
    append line [format "  %s %s ps, %d failing" $check [ps $total] $failing]
    if {$failing} {
        set failed 1
    }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $summary "\n$verdict"
close $summary
puts "Result: $mode $corner$line  $verdict"
exit $failed
