# Duduk-FHRX functional mode, 1228.8 MHz grade, in ps and fF
# clk_core at 10 x 122.88 MHz and clk_cfg at half of it; the port delays,
# derates and limits are A0's but for the hold uncertainty and data transition.

set ::fhrx_core_period 813
source constraints/fhrx_func.sdc

# hold uncertainty and data transition of the grade, as B0 adopted them
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
