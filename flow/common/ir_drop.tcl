source [file join [file dirname [info script]] setup.tcl]
source $design_flow/power_settings.tcl

read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FUNC)

# The platform gives the upper straps no resistance, which stops the analysis.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# POWER
set_power_activity -global -activity $data_activity
foreach {master power} $macro_power {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  }
}
report_power > $reports/6_final.power.rpt

# STATIC DROP
# The level above feeds the slice over its straps on the top supply layer.
set supply $supply_voltage
set file [open $reports/6_final.ir.rpt w]
set faults {}
foreach net {VDD VSS} {
  with_output_to_variable analysis {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/6_final.ir_$net.csv
  }
  puts $file $analysis
  if {![regexp {Worstcase IR drop: *([-0-9.eE]+) *V} $analysis -> drop]} {
    error "no worst drop for $net in:\n$analysis"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts $file [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $drop}] $percent $supply]
  puts [format "ir: %s drops %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $drop}] $percent $supply]
  if {$percent > $ir_drop_limit_pct} {
    lappend faults "$net drops [format %.2f $percent]%"
  }
}
close $file
if {[llength $faults]} {
  error "static drop over $ir_drop_limit_pct%: [join $faults {, }]"
}
