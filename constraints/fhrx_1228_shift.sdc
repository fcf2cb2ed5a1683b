# Duduk-FHRX scan shift, 1228.8 MHz grade, in ps and fF
# Shift stays at 100 MHz; the hold uncertainty and data transition are the grade's.

source constraints/fhrx_shift.sdc

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
