# FLAT DESIGN
# The top's final netlist with each block instance linked to the block's own final netlist, the parasitics of
# every level, and the committed constraints, at one corner. Any missing file stops the script.
proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    error "flat: no $what at '$path'"
  }
}

set corner $::env(FLAT_CORNER)
set block_master $::env(FLAT_BLOCK)
foreach {name what} {FLAT_TOP_NETLIST "top netlist" FLAT_TOP_DEF "top layout" FLAT_TOP_SPEF "top parasitics"
    FLAT_BLOCK_NETLIST "block netlist" FLAT_BLOCK_DEF "block layout" FLAT_BLOCK_SPEF "block parasitics"
    SDC_FUNC constraints} {
  require_file $::env($name) $what
}

# Sign-off's own extraction at this corner serves where it is younger than the layout, else the flow's.
proc parasitics_file {signoff flow layout} {
  set extracted $signoff/parasitics/$::corner.spef
  if {[file exists $extracted] && [file mtime $extracted] >= [file mtime $layout]} {
    return $extracted
  }
  return $flow
}
set top_spef [parasitics_file $::env(FLAT_TOP_SIGNOFF) $::env(FLAT_TOP_SPEF) $::env(FLAT_TOP_DEF)]
set block_spef [parasitics_file $::env(FLAT_BLOCK_SIGNOFF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_BLOCK_DEF)]
puts "flat: parasitics from $top_spef and $block_spef"

# LIBRARIES
# The block's own timing view stays out, so that its instances link to its netlist.
foreach lib $::env(LIB_FILES) {
  require_file $lib Liberty
  if {![string match *$block_master* [file tail $lib]]} {
    read_liberty $lib
  }
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(DESIGN)
set blocks [get_cells -filter "ref_name == $block_master" *]
if {![llength $blocks]} {
  error "flat: no instance of $block_master in $::env(DESIGN)"
}
set block_names [lsort [lmap cell $blocks { get_full_name $cell }]]

# PARASITICS
foreach name $block_names {
  read_spef -path $name $block_spef
}
read_spef $top_spef

# Drivers of nets without loads are left out of the count: the slice's buffer of its unread spare input and
# the carry outputs of some adders drive nothing that routing could reach.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers}
if {![regexp $counts $annotation -> none partial]} {
  error "flat: no count of unannotated drivers in:\n$annotation"
}
set listed {}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match Found* $pin]} {
    lappend listed $pin
  }
}
if {[llength $listed] != $none + $partial} {
  error "flat: [llength $listed] of [expr {$none + $partial}] unannotated drivers read from:\n$annotation"
}
set unannotated {}
foreach pin $listed {
  set net [get_nets -of_objects [get_pins $pin]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]
  if {[llength $loads]} {
    lappend unannotated $pin
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
