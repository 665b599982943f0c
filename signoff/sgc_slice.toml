include = "signoff/sgc_slice.limits.toml"
design = "designs/sgc_slice.json"

[files]
synth = "build/sgc_slice/1_synth.v"
def = "build/sgc_slice/6_final.def"
gds = "build/sgc_slice/6_final.gds"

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

# Slice ports are registered on both sides: inputs arrive by 60% of the
# period and outputs get 40% of it, as the plan's port budget states.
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

[[allow]]
what = "unread_input"
names = ["cfg_spare"]
reason = "reserved input for the planned functional change; the base revision ties it low at the top and does not read it"
