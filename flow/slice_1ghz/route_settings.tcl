# BASE SETTINGS
source [file join [file dirname [info script]] .. slice route_settings.tcl]
