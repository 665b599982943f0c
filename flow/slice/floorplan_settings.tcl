# OUTLINE
# Sized for 54% of the core at 1.5:1 from the routed slice's cells, taps and macros (11,366 um2), since the
# tree, port and hold buffers add to what synthesis gives.
set core_width 118.476
set core_height 177.66
set core_margin 1.08
set core_margin_south 2.16
set place_site asap7sc7p5t
set core_utilization 0.54

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set max_supply_layer M9

# MACROS
# Macro origins sit on a 2.16 um grid, the least step that keeps both the rows and the M4 pins on their grids.
set macro_grid 2.16
set key_master fakeram_256x128
set meta_master fakeram_256x64
set key_way0_even u_key_way0_bank0.*
set key_way0_odd u_key_way0_bank1.*
set key_way1_even u_key_way1_bank0.*
set key_way1_odd u_key_way1_bank1.*
set meta_even u_meta_bank0.*
set meta_odd u_meta_bank1.*
set key_way0_even_orientation MY
set key_way0_odd_orientation MY
set key_way1_even_orientation R0
set key_way1_odd_orientation R0
set meta_even_orientation R0
set meta_odd_orientation MY
# The metadata pair stands at least one M4 spacing apart, since their M4 obstructions fill the macros.
set macro_gap 0.048
# The core grid's M5 straps (pdn.tcl): a VDD and a VSS strap every pitch, the first centred at the core's
# west edge plus the offset. Each metadata macro's pin edge stands at least the clearance from every strap's
# centre: at 0.112 um, in the first layout on release 3.0's outline, a strap's via stack left M4 36 nm from
# the access wires of eight pins.
set m5_strap_offset 0.3
set m5_strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set pin_strap_clearance 0.5
# Rows stop 4 um short of the macros' sides, which keeps cells clear of the pin escapes on the pin edges.
set macro_row_halo_x 4.0
set macro_row_halo_y 0.54

# PINS
set pin_layer M5
set south_pins {
  lk_valid lk_key lk_tag lk_meta lk_gen lk_set
  wk_valid wk_install wk_set wk_way wk_gen wk_tag wk_result
  ctl_gen ctl_scrub_start cfg_spare rst_n scan_en scan_in clk scan_out
  ctl_scrub_done ctl_slot_req ctl_drop lk_credit wb_credit rq_credit
  hv_valid hv_tag hv_result hv_bank
  rq_valid rq_key rq_tag rq_meta rq_gen rq_set rq_way rq_install
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set scan_enable_port scan_en
