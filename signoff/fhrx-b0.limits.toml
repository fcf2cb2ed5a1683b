# Duduk-FHRX B0 stepping: hold uncertainty

# These entries come before the base ones, so they bind. The 90 ps data
# transition of B0 cannot be set here, because the base limits already set
# max_slew_ns. The B0 constraints set it, and the sign-off holds the layout
# to the constraints' limit.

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
