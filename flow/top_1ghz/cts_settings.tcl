# BASE SETTINGS
source [file join [file dirname [info script]] .. top cts_settings.tcl]
