# Duduk-FHRX scan shift on the 2:1 outline, in ps and fF
# Shift stays at 100 MHz; the hold uncertainty and data transition are the
# revised figures that B0 adopted.

source constraints/fhrx_shift.sdc

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
