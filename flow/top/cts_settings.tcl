# CLOCK TREE
# Across the hierarchy the insertion delay from the clock port and the skew of every sink of clk are bounded.
set max_insertion 600          ;# ps
set max_skew 100               ;# ps
set clock_port clk
set apb_clock_port pclk
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew 30
# The trees below the taps take no wider spacing. Global routes price their wires as if they did not either,
# and with it the long trees of the clock gates extracted up to 70 ps faster than the routes had them, after
# they had been balanced on the routes.
set cts_options {-apply_ndr none}

# TRUNK
# One stop below each slice clock pin and one at the foot of the node memory strip. Each stop taps the
# slice above it through a delay chain and its share of the band's registers through a tap buffer of its own.
# The trunk runs on M6 and M7 at twice the width and spacing, along the south edge of the band, because the
# slices' pins crowd its north edge.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set trunk_y 6.0                ;# um, row of the trunk buffers
set trunk_stretch 65.0         ;# um, longest stretch between trunk buffers
set register_tap_y 18.0        ;# um, middle of the band
set trunk_layers M6-M7
set trunk_ndr_layers {M6 M7}

# BALANCE
# Each tap is delayed until its sinks are centred on those of the latest tap. A slice counts with the middle
# of its own insertion delay, from the clock tree paths of its slow view.
set delay_buffer BUFx2_ASAP7_75t_SL
set leaf_delay_buffer BUFx8_ASAP7_75t_SL   ;# next to registers, for the 60 ps clock slew limit at TT
set slice_insertion_derate 1.05   ;# the late cell derate of the constraints
set balance_tolerance 10       ;# ps, half a delay buffer

# MACRO CLOCKS
# The node memory clock pins are fed from the register tree of the walker beside them.
set node_macros fakeram_256x64
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_lead 10
# Each node macro hangs on a leaf of the registers that capture its read data, not on the leaf nearest its
# clock pin. On the nearest leaf the taps' balancing moved the macros up to 60 ps behind those registers, which
# the read path to the walker paid for at 1 GHz.
set macro_clock_leaves capture
set macro_clock_levels 4

# REPAIR
set cts_slew_margin 25
set cts_cap_margin 20
set cts_setup_margin 0
set cts_hold_margin 0
# The delay cells are barred with the other low-drive cells, and freed here for hold repair alone.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Masters barred from the repair of the tree's and the route's stages, from the repair on to the stage's end;
# the clock tree, inserted before, is not touched. None in the base.
set repair_barred {}

# SCAN ORDER
# Once the tree stands each chain goes leaf by leaf. From one leaf it goes on to the nearest, unless another
# within scan_leap_reach um further is clocked no more than scan_leap_late ps later than this one.
set scan_leap_late 10
set scan_leap_reach 20
