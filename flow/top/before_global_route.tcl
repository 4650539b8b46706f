# Before global routing: routing capacity and the repair's settings
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] ../common/repair_settings.tcl]
