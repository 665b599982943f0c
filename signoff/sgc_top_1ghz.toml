include = "signoff/sgc_top_1ghz.limits.toml"
design = "designs/sgc_top_1ghz.json"

[files]
synth = "build/1ghz/sgc_top/1_synth.v"
def = "build/1ghz/sgc_top/6_final.def"
gds = "build/1ghz/sgc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgc_top_1ghz.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "sgc_slice"
lef = "build/1ghz/sgc_slice/abstract/sgc_slice.lef"
gds = "build/1ghz/sgc_slice/6_final.gds"
lib = { slow = "build/1ghz/sgc_slice/abstract/sgc_slice_SS.lib", typical = "build/1ghz/sgc_slice/abstract/sgc_slice_TT.lib", fast = "build/1ghz/sgc_slice/abstract/sgc_slice_FF.lib" }
report = "build/signoff/sgc_slice_1ghz/report.json"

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

# The grade drops into the chip floorplan of the 800 MHz block, so its die, core, ports and pins (names, layers,
# shapes, edges and order) must equal those of release 1.0.1's top.
[frozen]
start = "build/sgc_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade keeps the footprint of the released top; slices, macros and cells inside it are placed anew"
