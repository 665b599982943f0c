# BASE SETTINGS
source [file join [file dirname [info script]] .. slice cts_settings.tcl]
