# The top read through its own timing view at one corner, as chip integration reads it: one instance of the
# view in a wrapper with the same ports, the cell libraries for the driving cells, and the plain port constraints
# that the own session wrote.
set corner $::env(PORTS_CORNER)
set check $::env(PORTS_CHECK)
set path_delay [dict get {setup max hold min} $check]
set design $::env(DESIGN)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(PORTS_VIEW_LIB)

# WRAPPER
# Every signal pin of the view becomes a port of the same name and width, wired straight to the instance.
set view_cells [get_lib_cells */$design]
if {[llength $view_cells] != 1} {
  error "view ports: [llength $view_cells] library cells named $design"
}
set widths {}
foreach pin [get_lib_pins -of_objects $view_cells] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} continue
  set name [get_name $pin]
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $widths $bus]} {
      set width [expr {max($width, [lindex [dict get $widths $bus] 1])}]
    }
    dict set widths $bus [list $direction $width]
  } else {
    dict set widths $name [list $direction 0]
  }
}
set ports {}
set declarations {}
set connections {}
dict for {name shape} $widths {
  lassign $shape direction width
  lappend ports $name
  lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  lappend connections "    .$name\($name\)"
}
set wrapper $::env(PORTS_WRAPPER)
set file [open $wrapper w]
puts $file "module ${design}_ports ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_view (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${design}_ports
read_sdc $::env(PORTS_SDC)

# WORST SLACK OF EACH PORT
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set port_clock [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
  set worst ""
  set worst_clock ""
  foreach path [find_timing_paths $side [get_ports $port] -path_delay $path_delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_clock [get_name [get_property $path $port_clock]]
    }
  }
  if {$worst eq ""} {
    lappend rows [list $port $direction - untimed]
  } else {
    lappend rows [list $port $direction $worst_clock [format %.2f $worst]]
  }
}

# TABLE
set file [open $::env(PORTS_TABLE) a]
foreach row $rows {
  lassign $row port direction clock slack
  puts $file [format "%-7s %-6s %-6s %-20s %-9s %-6s %10s %10s" view $corner $check $port $direction $clock $slack -]
}
close $file
