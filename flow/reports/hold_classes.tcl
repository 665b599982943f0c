source [file join [file dirname [info script]] .. common setup.tcl]
source $design_flow/cts_settings.tcl

# HOLD BUFFERS OF ONE STAGE BY THE END THEY SERVE
# Reads a stage's database at FF alone, as sign-off times hold, and lists each hold buffer that the stage
# added (named hold<N>, and absent from the list of the stage before) with the end pins it feeds: the register,
# clock gate, macro or output port pins reached through repeaters, or, where a buffer feeds logic, the end of
# its worst hold path. The stage's buffers are then taken out and each end is timed again, which gives the
# slack that it had before the repair on placement estimates, its worst start and the clock arrivals at both
# registers. flow/reports/hold_classes.py sorts the rows into classes.
read_db $::env(HOLD_DB)
set stage [file rootname [file tail $::env(HOLD_DB)]]
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set earlier {}
if {$::env(HOLD_EARLIER) ne ""} {
  set file [open $::env(HOLD_EARLIER)]
  foreach line [split [read $file] \n] {
    if {[llength $line] && [lindex $line 0] eq "buffer"} {
      dict set earlier [lindex $line 1] 1
    }
  }
  close $file
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# The instance pins and ports that a repeater's output reaches through further repeaters
proc repeater_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[is_repeater $load]} {
      lappend sinks {*}[repeater_sinks $load]
    } else {
      lappend sinks [list pin "[$load getName]/[[$term getMTerm] getName]" $load]
    }
  }
  foreach port [$net getBTerms] {
    lappend sinks [list port [$port getName] ""]
  }
  return $sinks
}

proc is_end_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

# The net driver of an instance's clock pin, or "-" for a port
proc clock_leaf {pin} {
  if {[get_property $pin is_port]} {
    return -
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  foreach name {CLK clk} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          return [[$driver getInst] getName]
        }
      }
      foreach port [[$term getNet] getBTerms] {
        return "port:[$port getName]"
      }
    }
  }
  error "no clock pin on [get_full_name [$pin instance]]"
}

# The early and late rising arrivals at an instance's clock pin
proc clock_pin_arrivals {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach name {CLK clk} {
    if {[$inst findITerm $name] ne "NULL"} {
      with_output_to_variable report { report_arrival -digits 3 [get_pins $inst_name/$name] }
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at $inst_name/$name"
      }
      return [list $early $late]
    }
  }
  error "no clock pin on $inst_name"
}

# BUFFERS AND THEIR ENDS
set added {}
set all_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  lappend all_buffers $name
  if {![dict exists $earlier $name]} {
    lappend added $inst
  }
}
set ends {}
set buffer_ends {}
foreach inst $added {
  set name [$inst getName]
  set found {}
  foreach sink [repeater_sinks $inst] {
    lassign $sink kind pin load
    if {$kind eq "port" || [is_end_cell $load]} {
      lappend found $pin
    } else {
      set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
      foreach path $paths {
        lappend found [get_full_name [get_property $path endpoint]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set buffer_ends $name [list [[$inst getMaster] getName] $found]
  foreach pin $found {
    dict set ends $pin 1
  }
}

# SLACK WITH THE BUFFERS
proc end_object {pin} {
  if {[string first / $pin] < 0} {
    return [get_ports $pin]
  }
  return [get_pins $pin]
}
set after {}
foreach pin [dict keys $ends] {
  set paths [find_timing_paths -to [end_object $pin] -path_delay min]
  dict set after $pin [expr {[llength $paths] ? [format %.2f [expr {[get_property [lindex $paths 0] slack]}]] : "-"}]
}

# SLACK WITHOUT THEM
set names [lmap inst $added {$inst getName}]
if {[llength $names]} {
  remove_buffers {*}$names
}
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$left} {
  error "$left of the stage's [llength $names] hold buffers could not be taken out"
}
estimate_parasitics -placement

set out [open $::env(HOLD_TABLE) w]
puts $out "# hold buffers of $design added at $stage, FF, mode func, placement estimates"
foreach name $all_buffers {
  puts $out [join [list buffer $name] \t]
}
foreach pin [dict keys $ends] {
  set paths [find_timing_paths -to [end_object $pin] -path_delay min]
  if {![llength $paths]} {
    puts $out [join [list end $pin - - - - - - - [dict get $after $pin]] \t]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set end_pin [get_property $path endpoint]
  set end_leaf [clock_leaf $end_pin]
  if {[get_property $start is_port]} {
    set start_leaf -
    set launch -
    set skew -
  } else {
    set start_leaf [clock_leaf $start]
    lassign [clock_pin_arrivals [get_full_name [$start instance]]] launch_early launch_late
    set launch [format %.2f $launch_early]
    set skew [format %.2f [expr {$capture - $launch_early}]]
  }
  set start_master [expr {[get_property $start is_port] ? "port" : [get_property [$start instance] ref_name]}]
  set end_master [expr {[get_property $end_pin is_port] ? "port" : [get_property [$end_pin instance] ref_name]}]
  puts $out [join [list end $pin $start_name $start_master $end_master $start_leaf $end_leaf $skew \
    [format %.2f [get_property $path slack]] [dict get $after $pin]] \t]
}
dict for {name entry} $buffer_ends {
  lassign $entry master found
  puts $out [join [list added $name $stage $master {*}$found] \t]
}
close $out
