# GLOBAL ROUTE
# Signals route on M2 to M5, reaching M1 only for the cell pins. M2 is derated most, since pin access under
# its rails needs free tracks, and M5 next, since it carries the supply straps and every port. At 0.3 on M2
# one gcell edge beside the clock root stayed a track over its capacity.
set clock_min_routing_layer M3
set layer_adjustments {M2 0.25 M3 0.2 M4 0.2 M5 0.25}

# REPAIR ON GLOBAL ROUTES
# Just under 0 the repair mends only the ends that miss, and the rounds after detailed routing catch what the
# routes move. Without the hook's options (pnr_repair_hold) this repair padded ends that met hold too: in
# release 2.0.1 it found 3 ends that missed and inserted 1,126 buffers.
set grt_setup_margin 0
set grt_hold_margin -0.001

# DETAILED ROUTE
# The rounds after detailed routing mend every end within the guard of missing hold, on the final extraction.
# The plan derives the 5 ps from the gap between the router's timer and the final one, flat timing across the
# hierarchy and the room that the ECO's rerouting takes.
set drt_end_iteration 64
set drt_hold_margin -0.001
set drt_slew_margin 5
set drt_cap_margin 5
set drt_hold_guard 5.0
# Rounds of repair after detailed routing, each judged on its own extraction
set drt_repair_rounds 3

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
