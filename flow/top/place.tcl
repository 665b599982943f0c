source [file join [file dirname [info script]] .. common setup.tcl]
source $common_flow/scan.tcl
source $common_flow/pins.tcl
source $design_flow/scan.tcl
source $design_flow/place_settings.tcl

read_db $results/2_2_pdn.odb
set block [ord::get_db_block]
read_sdc_strict $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The repairs of every later stage mend only what the sign-off limits ask for. Over the slices the rest took
# 5,000 buffers at global route.
source $::env(PNR_HOOKS)
pnr_limit_repairs

# GUIDES
# A guide is an inclusive region with a group of the instances whose names match a pattern. Its boxes are the
# west or east end of the band below the slices, at a given width, and the front strip of rows between
# slice 3 and the node memory. Only registers keep their unit's name, so the group also takes the logic that
# feeds nothing but the group. The groups are made here because the scan flop swap at the floorplan takes
# instances out of any group.
proc guide_units {name pattern sides width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_top [[[$block findInst u_slice0] getBBox] yMin]
  set width [ord::microns_to_dbu $width]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach side $sides {
    switch $side {
      west {
        odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] $band_top
      }
      east {
        odb::dbBox_create $region [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] $band_top
      }
      front {
        set node_west [$core xMax]
        foreach inst [$block getInsts] {
          if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            set node_west [expr {min($node_west, [[$inst getBBox] xMin])}]
          }
        }
        odb::dbBox_create $region [[[$block findInst u_slice3] getBBox] xMax] $band_top $node_west [$core yMax]
      }
    }
  }
  set group [odb::dbGroup_create $region $name]

  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set members $inst 1
    }
  }
  set named [dict size $members]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed] && ![dict exists $members $inst]} {
      lappend candidates $inst
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst $candidates {
      if {[dict exists $members $inst]} continue
      set loads 0
      set inside 1
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
      }
      if {$inside && $loads} {
        dict set members $inst 1
        set grown 1
      }
    }
  }
  dict for {inst flag} $members {
    $group addInst $inst
  }
  set logic [expr {[dict size $members] - $named}]
  puts "guide: $name holds $named instances of its units and $logic cells of their logic"
}

foreach guide $guides {
  guide_units {*}$guide
}

# FIRST GLOBAL PLACEMENT
# Wirelength only, to give the scan chains their order by location.
global_placement -density $place_density -random_seed $place_seed

# SCAN CHAINS
scan_stitch_chains $scan_chains
scan_pair_synchronizers $scan_chains

# TIMING-DRIVEN PLACEMENT
# As at the slice, the placer's own buffers are not kept (flow/common/place.tcl).
global_placement -density $place_density -timing_driven -incremental -random_seed $place_seed \
  -keep_resize_below_overflow 0

# The guides steer global placement only. They go before repair, since the legalizer would push the repair's
# new buffers out of any region whose group they are not in, by up to the region's width.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SYNCHRONIZERS
# Each first stage moves beside its own second stage. The placer pulls a reset synchronizer's second stage
# toward its many loads and would leave the stages far apart, which eats the time the first stage has to
# settle. Detailed placement makes the spot legal.
set insts [$block getInsts]
foreach inst $insts {
  set name [$inst getName]
  set at [string first first_stage $name]
  if {$at < 0} continue
  set prefix "[string range $name 0 [expr {$at - 1}]]second_stage"
  foreach second $insts {
    if {[string first $prefix [$second getName]] == 0} {
      lassign [$second getLocation] x y
      $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
    }
  }
}

estimate_parasitics -placement
report_stage_timing 3_place_global

# PORT BUFFERS
buffer_ports
buffer_unbuffered_ports $port_buffer $port_buffer_skip
if {$port_buffer_hold} {
  move_far_port_buffers $port_buffer_reach
  hold_port_buffers 1
}

# REPAIR
# A second round follows legalization, which moves buffers that the repair put over the slices to the nearest
# rows, sometimes to the far end of the node memory strip.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
# The port buffers are held, but every port is checked again before legalization.
buffer_unbuffered_ports $port_buffer $port_buffer_skip
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# CHECKS
check_macros
check_supply {VDD VSS}
check_constrained
check_scan_chains $scan_chains

# REPORTS
report_design_area_summary 3_place
report_stage_timing 3_place
report_floating_nets -verbose > $reports/3_place.floating.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# CONGESTION
# A trial global route of the placed design, for its report only; the routes are not saved.
with_output_to_variable routing {
  global_route -allow_congestion -verbose
}
set file [open $reports/3_place.congestion.rpt w]
puts $file $routing
close $file
puts [lindex [regexp -inline {\n(Total +[0-9][^\n]*)} $routing] 1]
