# Duduk-FHRX functional mode, B0 stepping

source constraints/fhrx_func.sdc

# B0 hold uncertainty and data transition, for the revised jitter and aging guidance
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
