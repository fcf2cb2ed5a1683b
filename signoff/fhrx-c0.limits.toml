# Duduk-FHRX C0 stepping: limits of the specification
# The C0 stepping is B0 with symmetric saturation, made as an ECO on the B0
# layout: A0's clocks, ports, port delays, SRAMs and outline, with the hold
# uncertainty and data transition of B0.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.090

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.808
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# ingress, north edge
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]

# detector port and tile handshakes, south edge
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.360]

# AXI4-Lite on clk_cfg, west edge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# synchronous resets, half a period of their own clock
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_pct = [0, 50]

# scan ports outside shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads, clocks included
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at full access
[power]
macro_mw.fakeram_256x128 = 5.0

# sustained ingress rate with every beam active
[[goal]]
figure = "bench_records_per_kcycle"
min = 1140

# twelve 256x128 SRAMs at 1,404.48 um2 each
[[goal]]
figure = "macro_area_um2"
min = 16850
max = 16860

# the frozen A0 outline, 52% utilization routed
[[goal]]
figure = "die_area_um2"
min = 49000
max = 49600
