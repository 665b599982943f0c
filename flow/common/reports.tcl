# Area, cell mix and utilization of the stage, in the stage's report folder.
proc report_design_area_summary {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set flavours {L 0 SL 0 R 0}
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      incr flops
    }
  }
  set file [open $::reports/$stage.area.rpt w]
  puts $file [format "%-24s %10d" "cells" $cells]
  puts $file [format "%-24s %10d" "flops" $flops]
  dict for {flavour count} $flavours {
    puts $file [format "%-24s %10d %6.1f%%" "cells ${flavour}VT" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  puts $file [format "%-24s %10.1f um2" "standard cell area" $cell_area]
  puts $file [format "%-24s %10.1f um2" "macro area" $macro_area]
  puts $file [format "%-24s %10.1f um2" "core area" $core_area]
  puts $file [format "%-24s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $file
  puts [exec cat $::reports/$stage.area.rpt]
}

# Setup timing, design rules and the worst paths of the stage.
proc report_stage_timing {stage {paths 20}} {
  set file $::reports/$stage.timing.rpt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count $paths -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  puts "timing of $stage: wns [format %.1f [sta::worst_slack_cmd max]] tns [format %.1f [sta::total_negative_slack_cmd max]]"
}

# The late rising-edge arrivals at the registers' clock pins in a corner, macros and clock gates left out.
proc register_clock_arrivals {scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    with_output_to_variable report { report_arrival -scene $scene -digits 2 $pin }
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
      lappend arrivals $late
    }
  }
  return $arrivals
}

# Insertion delay, skew and cells of the clock tree, at each corner.
proc report_clock_tree {stage} {
  set file $::reports/$stage.clock.rpt
  close [open $file w]
  foreach scene [sta::scenes] {
    set name [scene_name $scene]
    set arrivals [lsort -real [register_clock_arrivals $name]]
    set channel [open $file a]
    puts $channel [format "Corner %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" $name \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / max([llength $arrivals], 1)}]]
    close $channel
    report_clock_latency -scenes $name -digits 1 >> $file
    report_clock_skew -setup -scenes $name -digits 1 >> $file
    report_clock_skew -hold -scenes $name -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set buffers 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr buffers
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set file_id [open $file a]
  puts $file_id [format "clock buffers %d, %.1f um2" $buffers $area]
  close $file_id
  puts [exec cat $file]
}

# Worst setup and hold slack of each corner over every path group, then the ends nearest to missing hold at
# each.
# The router lists scenes as objects and OpenSTA by name.
proc scene_name {scene} {
  if {[catch {$scene name} name]} {
    return $scene
  }
  return $name
}

proc report_corner_timing {stage} {
  set file [open $::reports/$stage.corners.rpt w]
  foreach scene [sta::scenes] {
    set name [scene_name $scene]
    foreach {check delay} {setup max hold min} {
      set worst ""
      set group ""
      foreach path [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set group [get_property [get_property $path endpoint_clock] name]
        }
      }
      set text [expr {$worst eq "" ? "none" : [format "%.1f (%s)" $worst $group]}]
      puts $file [format "%-4s %-6s worst slack %s" $name $check $text]
    }
  }
  close $file
  puts [exec cat $::reports/$stage.corners.rpt]
  foreach scene [sta::scenes] {
    report_checks -path_delay min -scenes [scene_name $scene] -group_path_count 10 -format end >> $::reports/$stage.corners.rpt
  }
}
