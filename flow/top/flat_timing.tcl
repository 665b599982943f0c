source [file join [file dirname [info script]] flat_load.tcl]

# TIMING
# The worst slack as reported, which unlike the WNS is not cut off at zero.
proc reported_slack {command kind} {
  with_output_to_variable text { $command -$kind -digits 2 }
  if {![regexp "(?:worst slack|tns) $kind (\\S+)" $text -> value] || ![string is double -strict $value]} {
    error "flat timing: no figure in the output of $command -$kind:\n$text"
  }
  return $value
}

# WORST PATHS
# The worst path of one kind, read from its report with the clock paths expanded, and split by level. Every
# line of the report must be understood, so that a change of format stops the run instead of losing a figure.
proc worst_path {kind args} {
  with_output_to_variable text {
    report_checks -path_delay $kind -format full_clock_expanded -digits 1 {*}$args
  }
  set paths {}
  set path {}
  set section ""
  set known {^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|\S+ external delay|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|(max|min)_delay|data (arrival|required) time|slack \((MET|VIOLATED)\))$}
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path [dict create start $start end "" slack "" launch {} capture {}]
      set section launch
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
    } elseif {$line eq "" || [regexp {^(\s+\(.*\)|Path (Group|Type): .*|\s*Delay\s+Time\s+Description|-+|No paths found\.)$} $line]} {
      continue
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)$} $line -> delay time pin cell]} {
      if {$section eq "" || $section eq "done"} {
        error "flat timing: a path point outside a path: '$line'"
      }
      dict lappend path $section [list $pin $time]
    } elseif {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)(?: [\^v])?\s+(.+)$} $line -> delay time what] && [regexp $known $what]} {
      if {$what eq "data arrival time"} {
        set section capture
      } elseif {$what eq "data required time"} {
        set section done
      } elseif {[string match slack* $what]} {
        dict set path slack $time
      }
    } else {
      error "flat timing: cannot read '$line' in the $kind path report"
    }
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  if {![llength $paths]} {
    error "flat timing: no $kind path reported"
  }
  set worst ""
  foreach path $paths {
    if {![string is double -strict [dict get $path slack]] || [dict get $path end] eq ""
        || ![llength [dict get $path launch]]} {
      error "flat timing: a $kind path without its slack, endpoint or points, from [dict get $path start]"
    }
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# The block that holds a pin, or nothing for a pin of the top.
proc pin_block {pin} {
  foreach name $::block_names {
    if {[string first $name/ $pin] == 0} {
      return $name
    }
  }
  return ""
}

# The stretches of a list of points that lie in a block: {block part delay from to}. A stretch starts at the
# last point before the block, so the wire that enters a block counts to the block.
proc block_stretches {points part} {
  set stretches {}
  set previous ""
  set open ""
  foreach point $points {
    lassign $point pin time
    set block [pin_block $pin]
    if {$block ne "" && $open ne "" && [lindex $open 0] eq $block} {
      lset open 3 $time
      lset open 5 $pin
    } else {
      if {$open ne ""} {
        lappend stretches $open
        set open ""
      }
      if {$block ne ""} {
        set entry [expr {$previous eq "" ? $point : $previous}]
        set open [list $block $part [lindex $entry 1] $time [lindex $entry 0] $pin]
      }
    }
    set previous $point
  }
  if {$open ne ""} {
    lappend stretches $open
  }
  return [lmap stretch $stretches {
    lassign $stretch block part start finish from to
    list $block $part [expr {$finish - $start}] $from $to
  }]
}

# Launch clock, data and capture clock of a path, split at the startpoint's first pin.
proc path_stretches {path} {
  set start [dict get $path start]
  set launch [dict get $path launch]
  set split -1
  foreach point $launch {
    incr split
    set pin [lindex $point 0]
    if {$pin eq $start || [string first $start/ $pin] == 0} break
  }
  if {$pin ne $start && [string first $start/ $pin] != 0} {
    error "flat timing: startpoint $start is not on its own path"
  }
  set clock [lrange $launch 0 $split]
  set data [lrange $launch $split end]
  set stretches {}
  if {[llength $clock] > 1} {
    lappend stretches {*}[block_stretches $clock "launch clock"]
  }
  lappend stretches {*}[block_stretches $data data]
  lappend stretches {*}[block_stretches [dict get $path capture] "capture clock"]
  return $stretches
}

proc write_path {file title path} {
  puts $file $title
  puts $file [format "  %-12s %s" startpoint [dict get $path start]]
  puts $file [format "  %-12s %s" endpoint [dict get $path end]]
  puts $file [format "  %-12s %.1f ps" slack [dict get $path slack]]
  set stretches [path_stretches $path]
  if {![llength $stretches]} {
    puts $file "  no part of the path lies in a block"
  }
  foreach stretch $stretches {
    lassign $stretch block part delay from to
    puts $file [format "  %-12s %-14s %8.1f ps  %s to %s" $block $part $delay $from $to]
  }
  puts $file ""
}

set block_pins [get_pins [lmap name $block_names { string cat $name /* }]]
set worst_kind [expr {$corner eq "FF" ? "min" : "max"}]
set worst_title [expr {$corner eq "FF" ? "hold" : "setup"}]
set worst [worst_path $worst_kind]
set worst_block [worst_path $worst_kind -through $block_pins]

set report $::env(FLAT_REPORT)
set file [open $report w]
write_path $file "WORST [string toupper $worst_title] PATH AT $corner" $worst
write_path $file "WORST [string toupper $worst_title] PATH THROUGH A BLOCK PIN AT $corner" $worst_block
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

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
