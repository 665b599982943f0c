foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The messages are caught here rather than with with_output_to_variable, which drops the error of a command
# that stops the file.
sta::redirect_string_begin
set stopped [catch { read_sdc $::env(HANDOFF_SDC) } error]
set messages [sta::redirect_string_end]
if {$stopped} {
  puts "handoff: sdc stopped: [lindex [split $error \n] 0]"
  exit 1
}
puts "handoff: sdc messages begin"
puts -nonewline $messages
puts "handoff: sdc messages end"

# ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts "handoff: setup messages begin"
puts -nonewline $text
puts "handoff: setup messages end"

# WORST SLACK
# Taken over every path group, as the final stage reports it.
foreach {check delay} {setup max hold min} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  puts "handoff: $check worst slack $worst"
}
