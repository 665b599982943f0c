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
# SI inputs fed straight from the neighbouring flop meet hold by 0 to 5 ps at FF, so a hold margin of 5 ps
# took 3,000 more buffers than one of 0.
set cts_slew_margin 10
set cts_cap_margin 10
set cts_setup_margin 0
set cts_hold_margin 0
# The delay cells are barred with the other low-drive cells, and freed here for hold repair alone, which cut
# the hold buffers of one run from 2,331 to 1,905.
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
