include = "signoff/sgc_top.limits.toml"
design = "design.json"

[files]
synth = "build/sgc_top/1_synth.v"
def = "build/sgc_top/6_final.def"
gds = "build/sgc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "sgc_slice"
lef = "build/sgc_slice/abstract/sgc_slice.lef"
gds = "build/sgc_slice/6_final.gds"
lib = { slow = "build/sgc_slice/abstract/sgc_slice_SS.lib", typical = "build/sgc_slice/abstract/sgc_slice_TT.lib", fast = "build/sgc_slice/abstract/sgc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
