# BASE SETTINGS
source [file join [file dirname [info script]] .. top route_settings.tcl]
