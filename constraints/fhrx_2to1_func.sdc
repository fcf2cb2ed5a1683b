# Duduk-FHRX functional mode on the 2:1 outline, in ps and fF
# A0's clocks, port delays, derates and limits but for the hold uncertainty
# and data transition, which are the revised figures that B0 adopted.

source constraints/fhrx_func.sdc

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
