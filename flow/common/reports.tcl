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
