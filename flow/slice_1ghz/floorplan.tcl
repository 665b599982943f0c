# BASE SETTINGS
source [file join [file dirname [info script]] .. slice floorplan.tcl]
