include = "signoff/sgc_slice.limits.toml"
design = "designs/sgc_slice_eco.json"

[files]
synth = "build/eco/sgc_slice/1_synth.v"
def = "build/eco/sgc_slice/6_final.def"
gds = "build/eco/sgc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Port budgets as in the base revision: the ECO keeps the slice's ports and pins.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

# The ECO is judged against the routed base slice. The clock tree gains the register of cfg_spare on an
# existing leaf. The removed cells are the gates of the replaced cones, the hold buffer that padded one of
# them, and the buffer of the unread cfg_spare input, which the new register replaces. The names follow the
# base layout of release 3.0.
[frozen]
start = "build/sgc_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["fast_path_enable$_DFF_P_", "_25749_", "_26878_", "_29328_", "_29329_", "input5687", "hold6927", "_23180_"]
reason = "revision 1.1 adds the register of cfg_spare to an existing clock leaf, and replaces the logic cones of the registers whose function changed; the repair widens one inverter of a changed cone (_23180_), which legalization moves; every other cell keeps its place"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 200
