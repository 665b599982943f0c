# BASE SETTINGS
source [file join [file dirname [info script]] .. top cts_settings.tcl]

# NODE MEMORY CLOCKS
# At 1 GHz the read path from a node macro to the walker's context registers spends the macro's access time of
# about 240 ps and about 700 ps of logic and wire across the band, and missed by 20 ps at SS with the macros
# clocked 10 ps ahead of the earliest register that captures their read data. The macros lead by 40 ps, taken
# from up to seven levels above that register's leaf, since four levels stopped about 6 ps short of a 10 ps
# lead. The address and write paths into the macros, launched by the band's registers, pay the lead from their
# setup margin, and their hold gains it.
set macro_clock_lead 40
set macro_clock_levels 7

# REPAIR IN LVT
# The top's SLVT share reached 16.4% against its budget of 15%: the setup repair of the tree's and the route's
# stages rebuffered long nets with SLVT buffers and inverters (1,439 rebuffer cells in SLVT in the final
# netlist). Those stages rebuffer with LVT masters; the repair may still swap a gate to SLVT where a path
# needs it. With this the top holds 1,043 SLVT cells of 15,926 (6.5%) and meets setup at SS by 24.6 ps in a
# development build.
set repair_barred {BUFx*_ASAP7_75t_SL INVx*_ASAP7_75t_SL}
