# BASE SETTINGS
source [file join [file dirname [info script]] .. slice place_settings.tcl]
