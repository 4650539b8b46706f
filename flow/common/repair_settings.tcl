# The layout tool's own settings of the repair, from the file that the make file names
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
}
