# Setup or hold across the slices' boundary, in both directions, read either through the slices' timing views
# as the top's own flow and sign-off read it, or flat through the slices' netlists.
set mode $::env(BOUNDARY_MODE)
set check $::env(BOUNDARY_CHECK)
if {$check eq "setup"} {
  set path_delay max
} elseif {$check eq "hold"} {
  set path_delay min
} else {
  error "boundary timing: unknown check '$check'"
}
set block_master $::env(FLAT_BLOCK)

if {$mode eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
  set pin_filter "is_hierarchical == true"
} elseif {$mode eq "views"} {
  source [file join [file dirname [info script]] ../common/setup.tcl]
  set corner $::env(FLAT_CORNER)
  read_liberty $::env(FLAT_BLOCK_LIB)
  read_db $::env(FLAT_TOP_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set extracted $::env(FLAT_TOP_SIGNOFF)/parasitics/$corner.spef
  if {[file exists $extracted] && [file mtime $extracted] >= [file mtime $::env(FLAT_TOP_DEF)]} {
    read_spef $extracted
  } else {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set block_names [lsort [lmap cell [get_cells -filter "ref_name == $block_master" *] { get_full_name $cell }]]
  set pin_filter "is_hierarchical == false"
} else {
  error "boundary timing: unknown mode '$mode'"
}
if {![llength $block_names]} {
  error "boundary timing: no instance of $block_master"
}

# BOUNDARY PINS
# Data pins only: the clock, scan enable and the scan chain ports are left out.
proc boundary_pins {block direction} {
  set pins {}
  foreach pin [get_pins -filter "direction == $direction && $::pin_filter" $block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq ""} {
      set name [lindex [split [get_full_name $pin] /] end]
    }
    if {[regexp {^(clk|scan_en|scan_in.*|scan_out.*)$} $name]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "boundary timing: no $direction pins on $block"
  }
  return $pins
}

proc worst_slack {args} {
  set worst ""
  set where ""
  foreach path [find_timing_paths -path_delay $::path_delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst eq ""} {
    error "boundary timing: no timed $::check path $args"
  }
  return [list $worst $where]
}

# TABLE
set table $::env(BOUNDARY_TABLE)
if {![file exists $table]} {
  set file [open $table w]
  puts $file [format "%-6s %-6s %-6s %-10s %-8s %10s  %s" corner check mode block into slack_ps endpoint]
  close $file
}
set file [open $table a]
foreach block $block_names {
  set inputs [boundary_pins $block input]
  set outputs [boundary_pins $block output]
  if {$mode eq "flat"} {
    lassign [worst_slack -through $inputs] into_slack into_end
  } else {
    lassign [worst_slack -to $inputs] into_slack into_end
  }
  lassign [worst_slack -through $outputs] out_slack out_end
  puts $file [format "%-6s %-6s %-6s %-10s %-8s %10.2f  %s" $corner $check $mode $block slice $into_slack $into_end]
  puts $file [format "%-6s %-6s %-6s %-10s %-8s %10.2f  %s" $corner $check $mode $block top $out_slack $out_end]
}
close $file
