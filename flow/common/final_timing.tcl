set reports $::env(RESULTS_DIR)/reports
source [file join [file dirname [info script]] reports.tcl]

# LIBRARIES
# One corner a session, as sign-off times them. With both loaded, OpenSTA read hold at FF 4 to 11 ps worse.
# In shift mode the clock gates' enabled fall arc is made unconditional, since OpenSTA otherwise drops their
# rising arc once scan_en is high and leaves the gated registers untimed. Functional mode reads the kit's
# libraries as they are: there the copies read hold at FF 0.3 ps worse than sign-off, and the kit's own
# libraries the same as sign-off.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set libs [expr {$corner eq "ss" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
if {$mode eq "shift"} {
  set libs [exec python3 [file join [file dirname [info script]] .. handoff clock_gates.py] \
    $::env(RESULTS_DIR)/liberty_$corner {*}$libs]
}
define_corners $corner
foreach lib $libs {
  read_liberty $lib
}

# NETLIST AND PARASITICS
read_verilog $::env(TIMING_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# The messages are caught here, since with_output_to_variable would drop the error of a command that stops
# the file.
set ::clock_tree_built 1
sta::redirect_string_begin
set stopped [catch { read_sdc $::env(TIMING_SDC) } error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$stopped} {
  error "final timing: the constraints stopped: $error"
}
set faults [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
if {[llength $faults]} {
  error "final timing: constraints match nothing:\n[join $faults \n]"
}

# REPORTS
set stage [expr {$mode eq "func" ? "6_final.$corner" : "6_final.$mode.$corner"}]
report_stage_timing $stage
report_corner_timing $stage

# The constraints as this session resolved them, every port budget against the register clock pin that the
# sign-off procedure chose at this corner.
write_sdc -digits 4 $::env(TIMING_SDC_OUT)

# The clock arrival at this corner, late and early, at each register clock pin that a port budget names here
# or in the other corner's constraints (TIMING_PIN_SDC), for the hand-off SDC, which can name one pin a port.
set names {}
foreach sdc [list $::env(TIMING_SDC_OUT) {*}[expr {[info exists ::env(TIMING_PIN_SDC)] ? $::env(TIMING_PIN_SDC) : ""}]] {
  set file [open $sdc]
  foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]] {
    dict set names $name 1
  }
  close $file
}
set file [open $::env(TIMING_SDC_OUT).arrivals w]
foreach name [dict keys $names] {
  set pin [get_pins $name]
  puts $file "$name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
close $file
