# STATIC DROP
# The SRAMs' power is the specification's figure for each macro, in watts.
set ir_drop_limit_pct 1.0
set supply_voltage 0.7
set data_activity 0.1
set macro_power {fakeram_256x128 4.0e-3 fakeram_256x64 2.5e-3}
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
