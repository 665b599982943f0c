# GLOBAL PLACEMENT
set place_density 0.62
set place_seed 1

# REPAIR
set slew_margin 10
set cap_margin 10
set setup_margin 0
set repair_tns_percent 100

# SCAN
# Each chain: scan input, scan output, clock.
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}

# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L
set port_buffer_skip {clk}
set port_buffer_hold 0
