source [file join [file dirname [info script]] flat_load.tcl]

# TIMING
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
# The worst slack as reported, which unlike the WNS is not cut off at zero.
proc reported_slack {command kind} {
  with_output_to_variable text { $command -$kind -digits 2 }
  if {![regexp "(?:worst slack|tns) $kind (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "flat timing: no figure in the output of $command -$kind:\n$text"
  }
  return $value
}
set setup_wns [reported_slack report_worst_slack max]
set setup_tns [reported_slack report_tns max]
set hold_wns [reported_slack report_worst_slack min]
set hold_tns [reported_slack report_tns min]

# TABLE
set table $::env(FLAT_TABLE)
if {![file exists $table]} {
  set file [open $table w]
  puts $file [format "%-6s %10s %10s %10s %10s %12s" corner "setup WS" "setup TNS" "hold WS" "hold TNS" unannotated]
  puts $file [format "%-6s %10s %10s %10s %10s %12s" "" ps ps ps ps nets]
  close $file
}
set file [open $table a]
puts $file [format "%-6s %10.1f %10.1f %10.1f %10.1f %12d" $corner $setup_wns $setup_tns $hold_wns $hold_tns \
  [llength $unannotated]]
close $file

# VERDICT
set faults {}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] nets without parasitics, among them [join [lrange $unannotated 0 4] {, }]"
}
if {$setup_wns < 0} {
  lappend faults "setup misses by [format %.1f [expr {-$setup_wns}]] ps"
}
if {$hold_wns < 0} {
  lappend faults "hold misses by [format %.1f [expr {-$hold_wns}]] ps"
}
if {[llength $faults]} {
  error "flat timing at $corner: [join $faults {; }]"
}
puts "flat timing at $corner: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
