# Duduk-FHRX 1228.8 MHz grade: limits of the specification
# Same outline, SRAMs, pins and function as A0. The clocks are 10 x 122.88 MHz
# and its half. Hold uncertainty and data transition are the revised figures
# that B0 adopted. The neighbours' port delays are unchanged in ps.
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
period_ns = 0.813
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.626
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

# each SRAM at full access: 5 mW at 1105.92 MHz, scaled to 1228.8 MHz
[power]
macro_mw.fakeram_256x128 = 5.6

# sustained ingress rate with every beam active, per cycle as in A0
[[goal]]
figure = "bench_records_per_kcycle"
min = 1140

# twelve 256x128 SRAMs at 1,404.48 um2 each
[[goal]]
figure = "macro_area_um2"
min = 16850
max = 16860

# the A0 outline
[[goal]]
figure = "die_area_um2"
min = 49000
max = 49600
