# Setup from in_valid with the input group's clock gates in SLVT, read on a
# routed tile without saving anything

foreach name {LAYOUT_ODB LAYOUT_SPEF LAYOUT_SDC LAYOUT_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 2
    }
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc worst_from_valid {} {
    set ends [find_timing_paths -path_delay max -through [get_ports in_valid] -group_path_count 1]
    if {![llength $ends]} {
        puts "Error: no setup path from in_valid"
        exit 2
    }
    set end [lindex $ends 0]
    return [format "%+.1f ps at %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

puts "Result: as built, in_valid setup [worst_from_valid]"

# Same footprint in SLVT, so the routed wires stay as they are
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "u_input.*.u_gate.u_icg" [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_R$} $master {_SL} faster]} {
        continue
    }
    $inst swapMaster [$db findMaster $faster]
    incr swapped
}
if {!$swapped} {
    puts "Error: no clock gate of the input group was found"
    exit 2
}
puts "Result: with $swapped clock gates of the input group in SLVT, in_valid setup [worst_from_valid]"
