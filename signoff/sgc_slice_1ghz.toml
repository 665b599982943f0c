include = "signoff/sgc_slice_1ghz.limits.toml"
design = "designs/sgc_slice_1ghz.json"

[files]
synth = "build/1ghz/sgc_slice/1_synth.v"
def = "build/1ghz/sgc_slice/6_final.def"
gds = "build/1ghz/sgc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_slice_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgc_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Slice ports are registered on both sides: inputs arrive by 60% of the 1.0 ns period and outputs get 40% of
# it, as the plan's port budget states.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
