# Duduk-FHRX 1228.8 MHz grade: settings that differ from A0's, by stage

# repair
# Data slew is repaired to 78 ps, 13% inside the grade's 90 ps limit, since
# routing added up to 12 ps to A0's placed estimates.
set slew_margin 13

# Hold is repaired to 4 ps beyond the grade's 10 ps uncertainty. The sign-off
# read A0's worst hold 0.5 ps below the flow's.
set hold_margin 4
