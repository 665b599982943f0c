# GLOBAL ROUTE
# Signals route on M2 to M5, reaching M1 only for the cell pins. M2 is derated most, since pin access under
# its rails needs free tracks, and M5 next, since it carries the supply straps and every port. At 0.3 on M2
# one gcell edge beside the clock root stayed a track over its capacity.
set clock_min_routing_layer M3
set layer_adjustments {M2 0.25 M3 0.2 M4 0.2 M5 0.25}

# REPAIR ON GLOBAL ROUTES
# A hold margin of 0 or more has the repair keep 1 to 2 ps in hand at every end that meets hold narrowly,
# which took 1,200 buffers on the scan inputs. Just under 0 it mends only the ends that miss, and the round
# after detailed routing catches what the routes move.
set grt_setup_margin 0
set grt_hold_margin -0.001

# DETAILED ROUTE
# The round after detailed routing mends every end within the guard of missing hold. The plan derives the
# 5 ps from the gap to sign-off's extraction, flat timing across the hierarchy and the room that the ECO's
# rerouting takes.
set drt_end_iteration 64
set drt_hold_margin -0.001
set drt_slew_margin 5
set drt_cap_margin 5
set drt_hold_guard 5.0

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
