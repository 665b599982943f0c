# OUTLINE
# The four slices stand in a row along the north edge and the two node memory columns east of them. The band
# below holds the top logic. The macros' sizes come from their LEFs.
set core_margin 2.16
set core_margin_south $core_margin
set place_site asap7sc7p5t
set slice_master sgc_slice
set node_master fakeram_256x64
set band_height 34.56          ;# core south edge to the slices
set slice_channel 6.48         ;# between neighbouring slices
set node_front 19.44           ;# slice 3 to the west node column, rows for the read path
set node_gap 4.32              ;# between the node columns, pins of the east column
set node_stack_gap 1.08        ;# between node macros of one column

# Slice origins sit on 0.432 um steps, the least that keeps the rows and the M3 and M5 pins on their grids.
# Node macro origins sit on 2.16 um steps in y for the M4 pins, and on sites in x.
set slice_grid 0.432
set macro_grid 2.16
set site_width 0.054
set row_height 0.27

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF defines $name"
  }
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size $slice_master] slice_width slice_height
lassign [master_size $node_master] node_width node_height

set core_west $core_margin
set core_south $core_margin
set slice_x [list $core_west]
for {set slice 1} {$slice < 4} {incr slice} {
  lappend slice_x [snap_up [expr {[lindex $slice_x end] + $slice_width + $slice_channel}] $slice_grid]
}
set slice_y [expr {$core_south + $band_height}]
set node_west_x [snap_up [expr {[lindex $slice_x end] + $slice_width + $node_front}] $slice_grid]
set node_east_x [snap_up [expr {$node_west_x + $node_width + $node_gap}] $site_width]

set core_width [snap_up [expr {$node_east_x + $node_width - $core_west}] $site_width]
set core_height [snap_up [expr {$band_height + $slice_height}] $row_height]
set core_east [expr {$core_west + $core_width}]
set core_north [expr {$core_south + $core_height}]

# Each node column hangs from the north edge, bank 0 west and bank 1 east, macro 0 of a bank on top.
set node_pitch [snap_up [expr {$node_height + $node_stack_gap}] $macro_grid]
set node_top_y [snap_down [expr {$core_north - $node_height}] $macro_grid]
set node_y [lmap row {0 1 2 3} { expr {$node_top_y - $row * $node_pitch} }]

# ROUTING
set min_routing_layer M2
set max_routing_layer M7

# MACRO KEEP-OUTS
# The rows stop 3.24 um short of the slices' south edge, where the pins of all four slices need room for
# their vias down to the band.
set macro_row_halo_x 2.16
set macro_row_halo_y 3.24

# PINS
# West: clock, descriptor and APB, all inside the band. East: verdict, inside the band. South: test ports in
# the west half.
set side_pin_layer M4
set south_pin_layer M5
set west_pins {
  rst_n desc_valid desc_key desc_tag desc_meta desc_ready
  presetn pclk apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
}
set east_pins {vrd_ready vrd_valid vrd_tag vrd_result}
set clock_pin_space 1.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_enable_port scan_en
