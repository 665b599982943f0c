# CLOCK TREE
# SLVT buffers keep the insertion delay near 200 ps at SS, where LVT ones gave 240 ps and left the clock
# gates' branches 45 ps early.
set clock_port clk
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew 40

# MACRO CLOCKS
# The SRAMs' clock pins lie 50 to 70 um beyond the nearest leaf buffer. Clocked 20 ps ahead of the registers
# beside them, their 50 ps hold needs no buffers at FF, and the read paths keep over 100 ps of setup slack.
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_lead 20
set macro_clock_levels 4

# REPAIR
# Hold repair pads no end that meets the margin (pnr_repair_hold), so the margin is only what an end that
# misses is mended to. Scan inputs fed straight from the flop before them meet hold by 0 to 5 ps at FF when
# both hang on one leaf, so a margin of 5 ps would buffer most hops; the rounds after detailed routing mend
# those that come within the guard.
set cts_slew_margin 10
set cts_cap_margin 10
set cts_setup_margin 0
set cts_hold_margin 0
# The delay cells are barred with the other low-drive cells, and freed here for hold repair alone, which cut
# the hold buffers of one run from 2,331 to 1,905.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SCAN ORDER
# Once the tree stands each chain goes leaf by leaf. From one leaf it goes on to the nearest, unless another
# within scan_leap_reach um further is clocked no more than scan_leap_late ps later than this one.
set scan_leap_late 10
set scan_leap_reach 20
