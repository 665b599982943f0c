include = "signoff/sgc_top.limits.toml"
design = "designs/sgc_top_eco.json"

[files]
synth = "build/eco/sgc_top/1_synth.v"
def = "build/eco/sgc_top/6_final.def"
gds = "build/eco/sgc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/sgc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/sgc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "sgc_slice"
lef = "build/eco/sgc_slice/abstract/sgc_slice.lef"
gds = "build/eco/sgc_slice/6_final.gds"
lib = { slow = "build/eco/sgc_slice/abstract/sgc_slice_SS.lib", typical = "build/eco/sgc_slice/abstract/sgc_slice_TT.lib", fast = "build/eco/sgc_slice/abstract/sgc_slice_FF.lib" }
report = "build/signoff/sgc_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"
# Resets: each raw reset reaches only the first stage of its own two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.first_stage", "u_apb_reset.first_stage"]
modes = ["func"]
reason = "raw core and APB resets, asynchronous at the ports; each enters through its own two-flop synchronizer (u_core_reset on clk, u_apb_reset on pclk) and reaches nothing else (interface specification, section Resets)"

# Handshake levels between the two clock domains.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.flag_ack"]
to = ["u_core_regs.u_request_sync.first_stage", "u_core_regs.u_flag_ack_sync.first_stage"]
gated_by = ["u_core_reset.second_stage"]
reason = "request level of a core access and the acknowledge of the core-reset flag, pclk to clk, each a level held until the other side answers; the first stages are cleared by the synchronized core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge", "u_core_regs.core_flag", "u_core_reset.second_stage"]
to = ["u_apb.u_ack_sync.first_stage", "u_apb.u_flag_sync.first_stage", "u_apb.u_core_reset_sync.first_stage"]
gated_by = ["u_apb_reset.second_stage"]
reason = "acknowledge level, core-reset flag and the synchronized core reset (CORE_IN_RESET), clk to pclk, each a level; the first stages are cleared by the synchronized APB reset"

# The fast path enable of revision 1.1.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_fast_path"]
to = ["u_fast_path_sync.first_stage"]
gated_by = ["u_core_reset.second_stage"]
reason = "the fast path enable (CTRL bit 0), a pclk level that software writes, into a two-flop synchronizer on clk that the synchronized core reset clears (interface specification, section Revision 1.1)"

# Held words qualified by the synchronized levels.
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_op", "u_apb.request_node", "u_apb.request_data"]
reason = "operation, node index and data of a core access, held in pclk registers from before the request rises until after the acknowledge falls; the core reads or captures them (host_node_held, host_data_held) only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_data"]
reason = "error bit and read data of a core access, held in clk registers from before the acknowledge rises until the next access; the APB side takes them only once the synchronized acknowledge is high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface specification, section APB port and registers, ignores paddr[1:0]: registers are word addressed"

# The ECO is judged against the routed base top. The clock tree gains the enable register and its two
# synchronizer flops on existing leaves. The removed cells are the gates of the replaced cones (the CTRL read
# data and its inverters) and the tie cells that held the slices' cfg_spare low. The names follow the base
# layout of release 3.2.
[frozen]
start = "build/sgc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb.ctrl_fast_path$_DFFE_PP_", "u_fast_path_sync.first_stage$_DFF_P_", "u_fast_path_sync.second_stage$_DFF_P_",
  "_12272_", "_12273_", "_12298_", "_16043_", "rebuffer22755", "rebuffer22756", "u_slice0_20080", "u_slice2_20079",
  "u_slice3_20081"]
reason = "revision 1.1 adds the fast path enable and its synchronizer on existing clock leaves, and replaces the logic cones of the outputs whose function changed; every other cell keeps its place"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 50
