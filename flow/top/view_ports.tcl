# The top's own timing of each port at one corner, from its final database with its own parasitics and
# constraints, as its timing view was written. It also writes the constraints that the view session reads.
source [file join [file dirname [info script]] ../common/setup.tcl]

set corner $::env(PORTS_CORNER)
set check $::env(PORTS_CHECK)
if {$check eq "setup"} {
  set path_delay max
} elseif {$check eq "hold"} {
  set path_delay min
} else {
  error "view ports: unknown check '$check'"
}

read_db $::env(PORTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PORTS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# WORST PATH OF A PORT
# {slack clock delay} of the worst path that starts or ends at the port, read from its report. The delay is
# what a plain port constraint must give to reproduce that path's boundary: the input's arrival at the port
# ahead of its driving cell, or the output delay that gives the same required time, reference pin and
# reconvergence credit included.
set number {(-?[0-9]+\.[0-9]+)}
proc worst_path {port direction} {
  global number path_delay
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text { report_checks $side $port -path_delay $path_delay -digits 4 }
  set worst ""
  set starts [lmap found [regexp -all -inline -indices {Startpoint: } $text] { lindex $found 0 }]
  if {![llength $starts]} {
    return {}
  }
  lappend starts [string length $text]
  foreach start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set path [string range $text $start [expr {$end - 1}]]
    set label [expr {$direction eq "input" ? "Startpoint" : "Endpoint"}]
    if {![regexp "$label: \\S+\\s+\\($direction port clocked by (\\S+)\\)" $path -> clock]} {
      error "view ports: no clock of $port in:\n$path"
    }
    if {![regexp "\\n\\s*$number\\s+slack \\((MET|VIOLATED)\\)" $path -> slack]} {
      error "view ports: no slack of $port in:\n$path"
    }
    set edges [regexp -all -inline "\\n\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $path]
    if {$direction eq "input"} {
      if {![regexp "\\n\\s*$number\\s+$number \[v^\] input external delay" $path -> - arrival]} {
        error "view ports: no input delay of $port in:\n$path"
      }
      set source [expr {[llength $edges] ? [lindex $edges 2] : 0.0}]
      set delay [expr {$arrival - $source}]
    } else {
      if {![regexp "\\n\\s*$number\\s+data required time" $path -> required]} {
        error "view ports: no required time of $port in:\n$path"
      }
      if {[llength $edges] != 6} {
        error "view ports: $port has no launching and capturing clock edge in:\n$path"
      }
      set uncertainty 0.0
      regexp "\\n\\s*$number\\s+$number\\s+clock uncertainty" $path -> uncertainty
      set delay [expr {[lindex $edges 5] + $uncertainty - $required}]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $clock $delay]
    }
  }
  return $worst
}

# PORTS
# Clock ports are left out. A port without a timed path, such as the scan enable held by case analysis,
# is listed as untimed and gets no delay.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set delays {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  if {$direction in {power ground}} continue
  if {$direction ni {input output}} {
    error "view ports: $port is $direction"
  }
  set worst [worst_path [get_ports $port] $direction]
  if {![llength $worst]} {
    lappend rows [list $port $direction untimed - -]
    continue
  }
  lassign $worst slack clock delay
  lappend rows [list $port $direction [format %.2f $slack] $clock [format %.3f $delay]]
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  lappend delays "$command -clock \[get_clocks {$clock}\] -$path_delay [format %.3f $delay] \[get_ports {$port}\]"
}

# CONSTRAINTS OF THE VIEW SESSION
# Every constraint of the session that names only ports and clocks stays: clocks, uncertainty, the global
# derates, driving cells (the clock ports' too), loads and case analysis. Port delays are replaced by the plain
# ones above, and what names cells, pins or library cells is left out.
set written $::env(PORTS_SDC).full
write_sdc $written
set file [open $written]
set statements [split [string map [list "\\\n" " "] [read $file]] \n]
close $file
set kept {}
set dropped 0
foreach statement $statements {
  if {[regexp {^\s*(#|$)} $statement] || [regexp {^current_design } $statement]} continue
  if {[regexp {^set_(input|output)_delay } $statement]} continue
  if {[regexp {get_(pins|cells|lib_cells|nets|lib_pins)} $statement]} {
    incr dropped
    continue
  }
  lappend kept $statement
}
set file [open $::env(PORTS_SDC) w]
puts $file [join [concat $kept $delays] \n]
close $file
puts "view ports: [llength $kept] constraints kept, $dropped left out, [llength $delays] port delays"

# TABLE
set table $::env(PORTS_TABLE)
if {![file exists $table]} {
  set file [open $table w]
  puts $file [format "%-7s %-6s %-6s %-20s %-9s %-6s %10s %10s" session corner check port direction clock slack_ps delay_ps]
  close $file
}
set file [open $table a]
foreach row $rows {
  lassign $row port direction slack clock delay
  puts $file [format "%-7s %-6s %-6s %-20s %-9s %-6s %10s %10s" own $corner $check $port $direction $clock $slack $delay]
}
close $file
