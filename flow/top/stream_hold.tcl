# Hold slack of the stream bits on the routed top, as the repair after routing reads it
# Each stream input is judged at its tile pin and each stream output at its
# die pin, on the layout's own extraction, in the mode of the constraints
# given. A bit counts as near the margin when its slack is at most 8 ps
# above the margin of the repair after routing.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(REPORT_INPUT) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_OUT).spef
read_spef $::env(REPORT_OUT).spef

set margin $::env(REPORT_HOLD_MARGIN)
set near 8
set corner $::env(REPORT_CORNER)

proc hold_slack {pin corner} {
  set path [find_timing_paths -path_delay min -corner $corner -through $pin -group_path_count 1]
  if {![llength $path]} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}

# Inputs at the tiles' pins, outputs at the die's pins
set groups [list inputs [get_pins u_tile_*/in_*] outputs [get_ports out_*]]
set table [open $::env(REPORT_OUT).tsv w]
puts $table "bit\tgroup\tslack_ps"
set lines {}
foreach {group pins} $groups {
  set missed 0
  set close 0
  set clear 0
  set untimed 0
  set worst ""
  foreach pin $pins {
    set slack [hold_slack $pin $corner]
    if {$slack eq ""} {
      incr untimed
      continue
    }
    puts $table "[get_full_name $pin]\t$group\t[format %.2f $slack]"
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < $margin} {
      incr missed
    } elseif {$slack <= $margin + $near} {
      incr close
    } else {
      incr clear
    }
  }
  if {$untimed} {
    error "Stream hold: $untimed stream $group have no hold path"
  }
  lappend lines [format "Stream hold %s %s: %d bits, %d under the margin of %s ps, %d within %d ps above it, %d clear; worst %.1f ps" \
    [file rootname [file tail $::env(REPORT_SDC)]] $group [llength $pins] $missed $margin $close $near $clear $worst]
}
close $table
set summary [open $::env(REPORT_OUT).txt w]
puts $summary "layout $::env(REPORT_INPUT), constraints $::env(REPORT_SDC), corner $corner"
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
