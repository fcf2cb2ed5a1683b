# Duduk-FHRX sign-off, the 2:1 outline derivative of level fhrx
include = "signoff/fhrx-2to1.limits.toml"
name = "fhrx-2to1"
design = "design-2to1.json"
patience = 3

# clk_cfg is clk_core divided by two outside the block, edge-aligned
related_clocks = [["clk_core", "clk_cfg"]]

# The layout's folder; a trial layout kept elsewhere is named with -D layout=FOLDER.
[vars]
layout = "build/fhrx_2to1"

# A0's synthesized netlist: the same RTL and clocks
[files]
synth = "build/synth/fhrx.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/fhrx_2to1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhrx_2to1_shift.sdc"]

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

# Test faults, one for each design review row that a testbench run covers
[[fault]]
patch = "tests/faults/workload.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/backtoback.patch"
fails = "bench:run/test=backtoback"

[[fault]]
patch = "tests/faults/release.patch"
fails = "bench:run/test=release"

[[fault]]
patch = "tests/faults/release_early_free.patch"
fails = "bench:run/test=release"

[[fault]]
patch = "tests/faults/release_one_beam.patch"
fails = "bench:run/test=release"

[[fault]]
patch = "tests/faults/conflict.patch"
fails = "bench:run/test=conflict"

[[fault]]
patch = "tests/faults/reset_core.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/reset_core_leftovers.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "tests/faults/reset_cfg.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
patch = "tests/faults/latency.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/malformed.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/malformed_window_end.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/malformed_mask1_start.patch"
fails = "bench:run/test=malformed"

[[fault]]
patch = "tests/faults/regs.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/random.patch"
fails = "bench:run/test=random,seed=2,line_rate"

[[fault]]
patch = "tests/faults/case.patch"
fails = "bench:run/test=case"
