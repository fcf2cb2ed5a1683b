B0 hold-and-transition ECO
==========================

Run ``eco-b0``: ``make eco eco-gds`` on the signed-off A0 database of
``signoff-4``, then ``signoff run signoff/fhrx-b0.toml``. The B0 stepping
raises the hold uncertainty from 5 to 10 ps and lowers the data transition
limit from 120 to 90 ps, with at most 2,000 cells added, resized or moved by
no more than 10 um, no new flops, and RTL, clock tree, SRAM and port placement
and scan order frozen.

Under the B0 constraints the A0 layout already met hold (+8.3 ps at FF), so
the work was slew: the flow's extraction read 9 data pins over 90 ps (worst
92.9 ps). The ECO repaired slew to 86.4 ps with ``scan_en`` switching, then
hold to 3 ps past the new uncertainty, placing only new and resized cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - cells added, resized, moved, removed
     -
     - 127, 52, 0, 0 (of 2,000)
   * - nets rerouted
     -
     - 386
   * - setup slack SS / TT / FF (ps)
     - 28.5 / 175.0 / 254.6
     - 28.5 / 175.9 / 255.0
   * - hold slack SS / TT / FF at 10 ps uncertainty (ps)
     - 28.7 / 15.0 / 8.3
     - 28.7 / 15.0 / 8.3
   * - worst data slew SS / TT / FF (ps, limit 90)
     - 90.9 / 76.5 / 74.5
     - 86.7 / 73.3 / 69.3

Figures are the sign-off's, on its own extraction; the A0 hold column is the
A0 run's slack less the 5 ps of added uncertainty. Shift mode gives the same
hold and slew, and about 4,850 ps of setup at SS.

The first B0 sign-off run passed 29 checks, frozen and equivalence to the A0
synthesized netlist included, and failed only ``record``, because
``runs/signoff.csv`` had no row for ``fhrx-b0``; a run with ``--record``
followed and gave SIGNOFF PASS with 29 checks passed (lines in
``excerpts/eco_b0_signoff.txt``, figures in ``signoff.csv`` under
``fhrx-b0``). The configuration cannot tighten ``max_slew_ns`` below the locked
0.120 ns (it refuses a second value), so the 90 ps bar is held through the
B0 constraints, which the electrical check applies. On the B0 layout the project's own checks read utilization 52.31%, hold
buffers 7.25% of cell area and SLVT 2.59% of cells, all within the targets.
The clock-tree and four-state checks were not run on it; the tree is frozen
and the frozen check found it unchanged.
