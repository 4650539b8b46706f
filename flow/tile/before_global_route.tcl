# Before global routing: the repair's settings
source [file join [file dirname [info script]] ../common/repair_settings.tcl]
