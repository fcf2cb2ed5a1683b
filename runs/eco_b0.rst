B0 hold-and-transition ECO
==========================

The B0 stepping raises the hold uncertainty from 5 to 10 ps and lowers the
data transition limit from 120 to 90 ps, with at most 2,000 cells added,
resized or moved by no more than 10 um, no new flops, and RTL, clock tree,
SRAM and port placement and scan order frozen. ``make eco eco-gds`` runs
``eco/b0/eco.tcl`` on the signed-off A0 database, and
``signoff/fhrx-b0.toml`` holds the result to the B0 targets and to the A0
layout.

The released B0 is run ``eco-b0-3``, the ECO on the layout with frozen pins,
which added 12 cells and resized 3 (``signoff_6.rst``), signed off again
under the release bars in ``release-1`` (``release_1.rst``). This page
records the run before it.

Run ``eco-b0-2`` is the ECO on the section-start layout of ``signoff-5``,
then ``signoff run signoff/fhrx-b0.toml -j 4 --record`` and ``make
own-checks`` on the B0 layout; the figures were committed in be45611. The
sign-off gave SIGNOFF PASS with 29 checks passed, frozen and equivalence to
the synthesized netlist included, and all five own checks passed, the clock
trees and the four-state reset check among them. The lines are in
``excerpts/eco_b0_2.txt`` and the worst paths in
``excerpts/eco_b0_2_worst_paths.txt``.

The A0 layout already met both B0 bars at the sign-off: hold +9.0 ps at FF
on the B0 constraints and worst data slew 85.7 ps. The ECO's extraction read
88.0 ps, so its slew repair, aimed at 88.2 ps, had nothing to do. Its hold
repair added 50 hold cells on endpoints that its own timing read under its
3 ps margin; the sign-off's worst endpoint did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-5)
     - B0 (eco-b0-2)
   * - cells added, resized, moved, removed
     -
     - 50, 0, 0, 0 (of 2,000)
   * - nets rerouted
     -
     - 100
   * - setup slack SS / TT / FF (ps)
     - 25.6 / 168.7 / 245.5
     - 24.2 / 167.9 / 244.9
   * - hold slack SS / TT / FF at 10 ps uncertainty (ps)
     - 28.7 / 16.1 / 9.0
     - 28.7 / 16.1 / 9.0
   * - worst data slew SS / TT / FF (ps, limit 90)
     - 85.7 / 74.9 / 71.7
     - 85.7 / 74.9 / 71.7
   * - utilization, hold-cell share, SLVT share
     - 52.31%, 7.03%, 2.20%
     - 52.32%, 7.07%, 2.20%
   * - clock insertion gap SS / FF, clock slew SS
     - 6.2 / 4.4 ps, 41.3 ps
     - 6.2 / 4.4 ps, 41.3 ps

Figures are the sign-off's, on its own extraction; the A0 hold column is
``signoff-5``'s slack less the 5 ps of added uncertainty. Shift mode gives
the same hold and slew, and about 4,858 ps of setup at SS.

Two fixes to the ECO script came out of this layout. Its slew repair first
read the global routes' estimate, found six misses that the extraction did
not show, and added a buffer whose input read 90.7 ps once routed; a margin of
8% on the same estimate made it 92.0 ps. The repair now reads the extracted
wires. The ECO also writes the B0 layout's parasitics, so that the clock-tree
check runs on it.

The configuration cannot tighten ``max_slew_ns`` below the locked 0.120 ns (it
refuses a second value), so the 90 ps bar is held through the B0
constraints, which the electrical check applies.

The earlier run ``eco-b0`` (commit 30266e4, on the layout before the
section-start change) added 127 cells and resized 52, and gave SIGNOFF PASS
with hold +8.3 ps and slew 86.7 ps; its excerpt is
``excerpts/eco_b0_signoff.txt``.
