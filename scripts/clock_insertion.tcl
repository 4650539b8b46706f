# Clock arrival at every register of the flat top, tiles included

source [file join [file dirname [info script]] flat_design.tcl]
set limits [env_or FLAT_INSERTION_LIMITS "clk_core 595 clk_cfg 714"]
set skew_limit [env_or FLAT_SKEW_LIMIT 100]
set tile_clock clk_core

proc ps {value} {
    return [format %.1f $value]
}

# Arrival at each register clock pin
# The late arrival, with the SDC's late derate, is the one held to the
# limits. A pin that sees its clock inverted would need the falling arrival
# instead, and none is expected, so such a pin stops the run.
set table [open $reports/arrivals.tsv w]
puts $table "pin\tclock\tearly_ps\tlate_ps"
set unclocked {}
set shared {}
set inverted {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend shared $name
        continue
    }
    set clock [lindex $clocks 0]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $late] || ![string is double -strict $early]
            || ![string is double -strict $fall]} {
        lappend unclocked $name
        continue
    }
    if {$fall < $late} {
        lappend inverted $name
        continue
    }
    set late [expr {$late - $edge}]
    set early [expr {$early - $edge}]
    dict lappend arrivals [get_name $clock] [list $late $name]
    puts $table "$name\t[get_name $clock]\t[ps $early]\t[ps $late]"
}
close $table
foreach {problem names} [list "no clock arrival" $unclocked "more than one clock" $shared \
        "an inverted clock" $inverted] {
    if {[llength $names]} {
        stop "[llength $names] register clock pins have $problem, for example [lrange $names 0 2]"
    }
}
if {![dict size $arrivals]} {
    stop "no register clock pin was found"
}

set summary [open $reports/summary.txt w]
puts $summary [join $design_notes \n]
puts $summary "times are late arrivals from the clk_core pin, with the late derate"
set failures {}

# Insertion of each clock
puts $summary "\n[format "%-9s %9s %11s %11s %9s  %s" clock registers earliest_ps latest_ps limit_ps "latest pin"]"
set line ""
dict for {clock pins} $arrivals {
    if {![dict exists $limits $clock]} {
        stop "no insertion limit is given for $clock"
    }
    set limit [dict get $limits $clock]
    set pins [lsort -real -index 0 $pins]
    lassign [lindex $pins end] latest pin
    puts $summary [format "%-9s %9d %11s %11s %9s  %s" $clock [llength $pins] \
        [ps [lindex $pins 0 0]] [ps $latest] $limit $pin]
    append line "  $clock [ps $latest] ps"
    if {$latest > $limit} {
        lappend failures "$clock insertion [ps $latest] ps over $limit at $pin"
    }
}

# Skew over the tiles' registers and at their clock inputs
# The tile's clock pin is no timing node of its own, so its arrival is read
# at the first cells behind it (the earliest of them).
if {![dict exists $arrivals $tile_clock]} {
    stop "no register is clocked by $tile_clock"
}
set tile_edge [sta::time_sta_ui [lindex [[get_clocks $tile_clock] waveform] 0]]
puts $summary "\n[format "%-9s %9s %11s %11s %9s %9s" part registers earliest_ps latest_ps spread_ps input_ps]"
set all_tiles {}
set inputs {}
foreach tile $tiles {
    set pins {}
    foreach item [dict get $arrivals $tile_clock] {
        if {[string match $tile/* [lindex $item 1]]} {
            lappend pins $item
        }
    }
    set pins [lsort -real -index 0 $pins]
    if {![llength $pins]} {
        stop "$tile has no register on $tile_clock"
    }
    lappend all_tiles {*}$pins
    set entry {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/$tile_clock] -filter "direction == input"] {
        set arrival [get_property $load arrival_max_rise]
        if {[string is double -strict $arrival] && ($entry eq "" || $arrival - $tile_edge < $entry)} {
            set entry [expr {$arrival - $tile_edge}]
        }
    }
    if {$entry eq ""} {
        stop "no arrival behind the clock pin of $tile"
    }
    lappend inputs [list $entry $tile]
    set earliest [lindex $pins 0 0]
    set latest [lindex $pins end 0]
    puts $summary [format "%-9s %9d %11s %11s %9s %9s" $tile [llength $pins] [ps $earliest] \
        [ps $latest] [ps [expr {$latest - $earliest}]] [ps $entry]]
}
set top_pins {}
foreach item [dict get $arrivals $tile_clock] {
    if {[lsearch -exact $tiles [lindex [split [lindex $item 1] /] 0]] < 0} {
        lappend top_pins $item
    }
}
if {[llength $top_pins]} {
    set top_pins [lsort -real -index 0 $top_pins]
    set earliest [lindex $top_pins 0 0]
    set latest [lindex $top_pins end 0]
    puts $summary [format "%-9s %9d %11s %11s %9s %9s" top [llength $top_pins] [ps $earliest] \
        [ps $latest] [ps [expr {$latest - $earliest}]] -]
}
set all_tiles [lsort -real -index 0 $all_tiles]
lassign [lindex $all_tiles 0] earliest early_pin
lassign [lindex $all_tiles end] latest late_pin
set skew [expr {$latest - $earliest}]
set inputs [lsort -real -index 0 $inputs]
set input_spread [expr {[lindex $inputs end 0] - [lindex $inputs 0 0]}]
puts $summary "\nSkew over all tiles' registers: [ps $skew] ps (limit $skew_limit), from $early_pin to $late_pin"
puts $summary "Spread at the tiles' clock inputs: [ps $input_spread] ps, from [lindex $inputs 0 1] to [lindex $inputs end 1]"
append line "  tile skew [ps $skew] ps, tile inputs [ps $input_spread] ps"
if {$skew > $skew_limit} {
    lappend failures "skew over the tiles [ps $skew] ps over $skew_limit"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $summary "\n$verdict"
foreach failure $failures {
    puts $summary $failure
}
close $summary
puts "Result: $mode $corner$line  $verdict"
foreach failure $failures {
    puts "  $failure"
}
exit [expr {[llength $failures] > 0}]
