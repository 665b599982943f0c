# GLOBAL ROUTE
# Signals route on M2 to M7. M2 loses a third of its tracks to pin access under the rails, and M5 to M7 carry
# the supply straps, so these are derated more.
set clock_min_routing_layer M3
set layer_adjustments {M2 0.3 M3 0.1 M4 0.1 M5 0.15 M6 0.1 M7 0.1}

# REPAIR ON GLOBAL ROUTES
# The earlier stages keep a quarter of each slew limit in hand for the routes' detours, and this one a fifth,
# since at a tenth one input of a dispatch register extracted 5 ps over its limit. A hold margin just under 0
# mends only the ends that miss (pnr_repair_hold).
set grt_slew_margin 20
set grt_cap_margin 20
set grt_setup_margin 0
set grt_hold_margin -0.001

# DETAILED ROUTE
# The rounds after detailed routing mend every end within the guard of missing hold, on the final extraction.
# The guard covers the router's timer against the final one (0.1 ps at worst), the slices' views against flat
# timing (the 1 ps bar of the boundary report), and room for the ECO's rerouting (plan, section Hold margins).
set drt_end_iteration 64
set drt_hold_margin -0.001
set drt_slew_margin 5
set drt_cap_margin 5
set drt_hold_guard 4.0
# Rounds of repair after detailed routing, each judged on its own extraction
set drt_repair_rounds 3

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
