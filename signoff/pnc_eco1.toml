# Pinnerel-PNC sign-off configuration, metal-only revision 1
include = "signoff/pnc.limits.toml"
design = "$patched/design.json"
patience = 4

# clk and aclk
# aclk is clk divided by two at the chip top with rising edges aligned, so the two are timed together
related_clocks = [["clk", "aclk"]]

# the patched copy of the sources, the revision's layout and the base layout
# eco/eco.mk writes the patched copy and its netlist; other folders can be judged with -D
[vars]
patched = "build/eco1"
flow = "build/pnc_eco1"
base = "build/pnc"

[files]
synth = "$patched/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# metal-only change against the base's final database
# The spare gates are placed in the base, so the change may only rewire them in metal. The top
# mesh (V7 to M9) carries only supply straps and stays as it is.
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only respin of the base: spare cells are rewired, nothing is placed or moved, and the clock tree, pins and outline are the base's"

# modes
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

# memories
[[macro]]
name = "fakeram7_256x256"

# the kit ships only an empty stub of this one
[[macro]]
name = "fakeram7_128x64"
model = ["views/fakeram7_128x64.v"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset ports: each clears its two-stage synchronizer at once and is released at a clock edge; the synchronized reset reaches as it stands only registers of its own domain that it clears, and the other domain and the register handshake take its registered copy on timed paths"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset ports drive the registers in test"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis by the flow's scan stage"

# power
# The run named *workload* gives the activity, which is the default, so [power] names no run.

# scan ports in function
# The chains shift only in shift mode, but the scan ports stay timed in func with the sample ports'
# budget, so that the scan inputs and outputs are not left unconstrained there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.35]

# AXI4-Lite bits that the register map leaves unused
# Every register is 32-bit aligned, so the two low address bits are not decoded, and no register
# field lies above bit 9, so the upper data bytes and their strobes are not read.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "word-aligned register map with no field above bit 9"

# The block answers OKAY or SLVERR only, so bit 0 of each response is always zero.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY (00) or SLVERR (10); EXOKAY and DECERR are never returned"
