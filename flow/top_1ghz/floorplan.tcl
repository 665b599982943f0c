# BASE SETTINGS
source [file join [file dirname [info script]] .. top floorplan.tcl]
