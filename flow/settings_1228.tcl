# Duduk-FHRX 1228.8 MHz grade: settings that differ from A0's, by stage

# pins
# The port that the frozen pins lack takes its place in the A0 layout, which
# the pin placer does not find again from the grade's netlist.
set more_pin_files {flow/pins_1228.tcl}

# repair
# Setup is repaired 25 ps beyond zero. With A0's settings the worst paths of
# the grade's layouts came out between +26 and +43 ps at the sign-off,
# depending on the synthesized netlist alone. Setup repair sizes cells and
# swaps their threshold but adds no buffers, which cost area on the frozen
# outline and bought no slack.
set setup_margin 25
set setup_repair_options {-skip_buffering}

# Data slew is repaired to 88 ps, 2% inside the grade's 90 ps limit, with no
# capacitance margin. The routed repair holds its target on extracted wires:
# aimed at 78 ps, the worst pin read 77.8 ps at the sign-off.
set slew_margin 2
set cap_margin 0

# Hold is repaired to 4 ps beyond the grade's 10 ps uncertainty. The sign-off
# read A0's worst hold 0.5 ps below the flow's.
set hold_margin 4
