# Repair on the routed top with extracted wires, then fillers
# The session takes the functional constraints as sign-off reads them, with
# scan_en free and the layout's shift-path constraints, but without the
# allowance that the steps before routing make for estimated wires.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_2_route.odb 5_2_eco.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_layers.tcl]

source $::env(ROUTED_REPAIR_TCL)

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
