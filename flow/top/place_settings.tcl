# GLOBAL PLACEMENT
set place_density 0.45
set place_seed 1

# GUIDES
# Each guide: name, instance name pattern, its boxes (west or east end of the band, front strip) and the
# width of a box at an end of the band in microns. The APB side keeps to its pins together with the core end
# of the handshake (the synchronizers and the node index and data taken into the core domain). The held
# response stands at the east end, since at the west end its read data from the node memory missed setup by
# 45 ps, and the crossing's bound spans the band. The walker stands beside the node memory.
set apb_units [join {
  {^(u_apb|u_apb_reset)[.]}
  {^u_core_regs[.](u_request_sync|u_flag_ack_sync|u_capture_gate)[.]}
  {^u_core_regs[.]host_(node|data)_held}
} |]
set guides [list \
  [list apb_west $apb_units west 45.0] \
  {walker_east {^u_walker[.]} {east front} 100.0} \
  {response_east {^u_core_regs[.](u_response_gate[.]|response_)} east 100.0}]

# REPAIR
set slew_margin 25
set cap_margin 20
set setup_margin 0
set repair_tns_percent 100

# SCAN
# Each chain: scan input, scan output, clock. The slices' chains 0 to 15 pass straight through them.
set scan_chains {
  {scan_in[16] scan_out[16] clk}
  {scan_in[17] scan_out[17] clk}
  {scan_in[18] scan_out[18] clk}
  {scan_in[19] scan_out[19] pclk}
}

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L
set port_buffer_skip {clk pclk}
# Held beside their pins through every repair, since chip integration reads the top through its timing view
set port_buffer_hold 1
set port_buffer_reach 10.0   ;# microns from the pin
