# Repair on the routed top with extracted wires, one mode a session
# The functional session takes the constraints as sign-off reads them, with
# scan_en free and the layout's shift-path constraints, but without the
# allowance that the steps before routing make for estimated wires. The
# shift session takes sign-off's own shift constraints, whose mean clock
# arrival differs, repairs no slew or capacitance (ECO_LIMITS 0) and lays
# the fillers at its end.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_layers.tcl]

source $::env(ROUTED_REPAIR_TCL)

if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
