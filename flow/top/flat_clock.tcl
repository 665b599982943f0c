source [file join [file dirname [info script]] flat_load.tcl]
source [file join [file dirname [info script]] cts_settings.tcl]
if {[llength $unannotated]} {
  set examples [join [lrange $unannotated 0 4] {, }]
  error "flat clock: [llength $unannotated] nets without parasitics, among them $examples"
}

# CLOCK SINKS
# Every clock pin of a register or macro on the core clock, by level: each block instance, the top's
# registers and the top's macros. Insertion is the late arrival from the clock port, and skew the spread of
# those arrivals.
set clock [get_clocks $clock_port]
set groups {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set level top_registers
  foreach block $block_names {
    if {[string first $block/ $name] == 0} {
      set level $block
      break
    }
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {$level eq "top_registers" && [string match $node_macros $master]} {
    set level top_macros
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "flat clock: no arrival of $clock_port at $name"
  }
  dict lappend groups $level $arrival
}
foreach level [concat $block_names top_registers top_macros] {
  if {![dict exists $groups $level]} {
    error "flat clock: no sinks of $clock_port in $level"
  }
}

# TABLE
set table $::env(FLAT_TABLE)
if {![file exists $table]} {
  set file [open $table w]
  puts $file [format "%-6s %-16s %7s %9s %9s %9s" corner sinks count pin earliest latest]
  puts $file [format "%-6s %-16s %7s %9s %9s %9s" "" "" "" ps ps ps]
  close $file
}
set file [open $table a]
set all {}
foreach level [concat $block_names top_registers top_macros] {
  set arrivals [dict get $groups $level]
  lappend all {*}$arrivals
  set pin_arrival -
  if {[lsearch -exact $block_names $level] >= 0} {
    set pin_arrival [format %.1f [get_property [get_pins $level/$clock_port] arrival_max_rise]]
  }
  puts $file [format "%-6s %-16s %7d %9s %9.1f %9.1f" $corner $level [llength $arrivals] $pin_arrival \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
puts $file [format "%-6s %-16s %7d %9s %9s %9.1f  skew %.1f" $corner all [llength $all] "" "" $insertion $skew]
close $file

# VERDICT
set faults {}
if {$insertion > $max_insertion} {
  lappend faults "insertion [format %.1f $insertion] ps over $max_insertion"
}
if {$skew > $max_skew} {
  lappend faults "skew [format %.1f $skew] ps over $max_skew"
}
if {[llength $faults]} {
  error "flat clock at $corner: [join $faults {; }]"
}
puts "flat clock at $corner: insertion [format %.1f $insertion] ps, skew [format %.1f $skew] ps"
