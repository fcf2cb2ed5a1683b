# Duduk-FHRX sign-off, B0 ECO of level fhrx
include = ["signoff/fhrx-b0.limits.toml", "signoff/fhrx.limits.toml"]
name = "fhrx-b0"
design = "design.json"
patience = 3

# clk_cfg is clk_core divided by two outside the block, edge-aligned
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO is proved against the A0 synthesized netlist.
[files]
synth = "build/synth/fhrx.v"
def = "build/fhrx_b0/7_eco.def"
gds = "build/fhrx_b0/7_eco.gds"

# modes
[[mode]]
name = "func"
sdc = ["eco/b0/fhrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/b0/fhrx_shift.sdc"]

[frozen]
start = "build/fhrx/6_final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the B0 stepping keeps the A0 RTL, clock tree, SRAM and port placement and scan order, and no A0 cell moves"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to clk_cfg registers or back"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata", "s_axil_wstrb"]
reason = "registers are word addressed and every writable register is a counter that any write clears, so the low address bits, the write data and the strobes are ignored by specification"
