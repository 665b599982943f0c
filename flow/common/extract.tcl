# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# LAYOUT
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The platform's values are set once the Liberty units are
# known, and a cut without one stops the extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getName] ni {V0 V9}} {
    if {[$layer getResistance] <= 0} {
      error "extraction: no resistance on cut layer [$layer getName]"
    }
    lappend cuts "[$layer getName] [$layer getResistance]"
  }
}
puts "extraction: cut resistances in ohms: [join $cuts {, }]"

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
