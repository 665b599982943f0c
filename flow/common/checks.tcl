# Reads an SDC and stops the stage if any of its names or lists matches nothing.
proc read_sdc_strict {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set faults [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $messages]
  if {[llength $faults]} {
    error "constraints in $sdc match nothing:\n[join $faults \n]"
  }
}

# Every timing endpoint must be constrained, clocked and free of loops.
proc check_constrained {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $messages] ne ""} {
    error "timing setup is incomplete:\n$messages"
  }
  puts "check: every endpoint is constrained"
}

# Macros must lie inside the core, on the row and site grid, with their pins on tracks and apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the site grid at [$box xMin] [$box yMin]"
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
      foreach pin [[$term getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          set layer [$shape getTechLayer]
          set grid [$block findTrackGrid $layer]
          if {$grid eq "NULL"} continue
          set pin_box [odb::Rect]
          $pin_box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          [$inst getTransform] apply $pin_box
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set tracks [$grid getGridY]
          } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set tracks [$grid getGridX]
          }
          if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            lappend faults "$name/[[$term getMTerm] getName] is off the [$layer getName] tracks"
          }
        }
      }
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set first [[lindex $macros $i] getBBox]
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check: [llength $macros] macros are legal"
}

# Every supply pin of every instance must be on a supply net, and the grid must reach it.
proc check_supply {nets} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend faults "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are unconnected, among them:\n[join [lrange $faults 0 19] \n]"
  }
  foreach net $nets {
    check_power_grid -net $net -error_file $::reports/grid_$net.rpt
  }
  puts "check: every supply pin is connected"
}

# Runs a repair or a report with the scan enable free. The router's timer gives a net that case analysis
# holds constant no slew at its driver, so the scan enable's buffer tree, held at 0 in func mode, read 176 ps
# at a far load where sign-off's timer reads 329 ps against a limit of 320 ps. Slew and load limits hold in
# every mode, so these see the tree as driven. The case analysis is that of the func constraints, which every
# repair session reads.
proc with_scan_enable_free {script} {
  global scan_enable_port
  set port [get_ports $scan_enable_port]
  unset_case_analysis $port
  set stopped [catch {uplevel 1 $script} result options]
  set_case_analysis 0 $port
  return -options $options $result
}

# FINAL EXTRACTION
# The routes as they stand, extracted by the final extraction (flow/common/extract.tcl, run by the command in
# EXTRACT_COMMAND on a DEF of the database), so that a repair on routed wires sees the parasitics that the
# final timing and sign-off read. The router's own extraction gave a clock net of the top 7% less capacitance
# and the leaf below it 11 ps less delay than the final one, so that a repair on it passed ends that then
# missed hold by 6 to 8.5 ps.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]
proc extract_final {spef log} {
  set def [file rootname $spef].extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  if {[catch {exec {*}$::env(EXTRACT_COMMAND) -log $log $::extract_script >& /dev/null} message]} {
    error "final extraction failed: $message (see $log)"
  }
  file delete $def
  if {![file exists $spef] || [file size $spef] == 0} {
    error "final extraction wrote no parasitics to $spef"
  }
}
