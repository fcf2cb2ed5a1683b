# Duduk-FHRX sign-off, C0 ECO of level fhrx
include = "signoff/fhrx-c0.limits.toml"
name = "fhrx-c0"
design = "design-c0.json"
patience = 3

# clk_cfg is clk_core divided by two outside the block, edge-aligned
related_clocks = [["clk_core", "clk_cfg"]]

# The ECO is proved against A0's synthesized netlist with the same patch,
# which the equivalence checker proves equal to the patched RTL (make
# c0-proofs). Against the resynthesized patched RTL, which differs from A0's
# synthesis throughout, 12 registers of the prefix network stayed undecided
# at patience 3 and 10.
[files]
synth = "build/fhrx_c0/synth_patched.v"
def = "build/fhrx_c0/8_eco.def"
gds = "build/fhrx_c0/8_eco.gds"

# modes
[[mode]]
name = "func"
sdc = ["eco/b0/fhrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/b0/fhrx_shift.sdc"]

[frozen]
start = "build/fhrx_b0/7_eco.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the C0 stepping changes the logic at 50 register inputs and keeps B0's clock tree, SRAM and port placement, pin order, scan order, outline and the place of every B0 cell"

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

# Test faults. The released ones patch rtl/, so each copies the C0 RTL again.
# The C0 ones put the released expansion, changed as the design review's C0
# rows describe, in place of the patched one (make c0-fault).
[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/workload.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/backtoback.patch"
fails = "bench:run/test=backtoback"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/release.patch"
fails = "bench:run/test=release"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/release_early_free.patch"
fails = "bench:run/test=release"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/release_one_beam.patch"
fails = "bench:run/test=release"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/conflict.patch"
fails = "bench:run/test=conflict,sat_stall"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/reset_core.patch"
fails = "bench:run/test=reset_core,sat_reset"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/reset_core_leftovers.patch"
fails = "bench:run/test=reset_core,sat_reset"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/reset_cfg.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/latency.patch"
fails = "bench:run/test=latency"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/malformed.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/malformed_window_end.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/malformed_mask1_start.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/regs.patch"
fails = "bench:run/test=regs"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/random.patch"
fails = "bench:run/test=random,seed=2,line_rate"

[[fault]]
build = "make rtl-c0 tb-c0"
patch = "tests/faults/case.patch"
fails = "bench:run/test=case,sat_values"

[[fault]]
name = "c0_b0_clamp"
build = "make c0-fault"
fails = "bench:run/test=case,sat_values"

[[fault]]
name = "c0_sat_event_stall"
build = "make c0-fault C0_FAULT=tests/faults/c0/sat_event_stall.patch"
fails = "bench:run/test=conflict,sat_stall"

[[fault]]
name = "c0_sat_event_reset"
build = "make c0-fault C0_FAULT=tests/faults/c0/sat_event_reset.patch"
fails = "bench:run/test=reset_core,sat_reset"

[[fault]]
name = "c0_bit0_mask"
build = "make c0-fault C0_FAULT=tests/faults/c0/bit0_mask.patch"
fails = "bench:run/test=case,sat_values"
