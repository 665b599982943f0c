# GLOBAL PLACEMENT
set place_density 0.45
set place_seed 1

# REPAIR
set slew_margin 10
set cap_margin 10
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
