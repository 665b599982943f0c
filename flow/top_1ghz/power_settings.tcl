# BASE SETTINGS
source [file join [file dirname [info script]] .. top power_settings.tcl]

# MACRO POWER
# The node macros' figure scales with the clock, to 3.125 mW at 1 GHz. Each slice draws the total of its own
# power report at 1 GHz.
set macro_power [list fakeram_256x64 3.125e-3 sgc_slice $slice_power]
