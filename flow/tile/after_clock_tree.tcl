# After the clock tree: the repair's settings, the register groups' offset, then repair
source [file join [file dirname [info script]] ../common/repair_settings.tcl]
source [file join [file dirname [info script]] clock_groups.tcl]
source [file join [file dirname [info script]] ../common/after_clock_tree.tcl]
