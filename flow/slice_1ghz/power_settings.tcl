# BASE SETTINGS
source [file join [file dirname [info script]] .. slice power_settings.tcl]

# MACRO POWER
# The SRAMs' figures scale with the clock, to 5.0 and 3.125 mW at 1 GHz.
set macro_power {fakeram_256x128 5.0e-3 fakeram_256x64 3.125e-3}
