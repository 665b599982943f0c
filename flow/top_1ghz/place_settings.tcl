# BASE SETTINGS
source [file join [file dirname [info script]] .. top place_settings.tcl]
