Release 1.1: make signoff under the release bars, three configurations
======================================================================

Run ``release-2``: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit ddabaae, with the specification's limits beside it and an empty
build folder, at 4 layout threads and 6 sign-off jobs. It synthesized both
RTLs, rebuilt A0 from the committed files, signed it off under the release
bars, ran the own checks, ran the B0 ECO, signed B0 off under the release
bars, ran the own checks on B0, built the 1228.8 MHz grade's layout, signed
it off under the release bars, ran the own checks on it, ran the lockstep
check of the grade's RTL against A0's, and built and timed the views of all
three. ``signoff/pending`` does not exist; ``tb/pending`` holds one row, the
project's own utilization check of the grade (``own-checks:utilization:
fhrx-1228``), whose key names no sign-off configuration, so the sign-off's
release bars did not read it and the own checks reported it as open. The
run took 165 minutes (9,929 s). The lines are in ``excerpts/release_2.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - A0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks passed, the 16 planted faults and the record
       (16 figures) included; frozen, antenna, rebuilt and levels had
       nothing to judge
   * - A0 own checks
     - all five passed
   * - B0 ECO
     - 12 cells added and 3 resized, none moved, no flops
   * - B0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks passed, frozen, equivalence and the record
       included; antenna, rebuilt, levels and faults (none listed for B0)
       had nothing to judge
   * - B0 own checks
     - all five passed
   * - grade sign-off, ``--release``
     - SIGNOFF PASS, 30 checks passed, the 16 planted faults and the record
       (16 figures) included; frozen, antenna, rebuilt and levels had
       nothing to judge
   * - grade own checks
     - hold buffers, SLVT share, clock trees and the four-state reset check
       passed; utilization FAIL at 52.78% (51.5% to 52.5%), open and listed
       in ``tb/pending``
   * - lockstep, A0's RTL against the grade's
     - PASS, every output equal in 4 seeds and 4,000,000 cycles
   * - views, timed in OpenSTA alone
     - A0, B0 and the grade each 12 of 12 within 5 ps of their sign-off

Layouts compared with the earlier runs by the SHA-256 of their files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Compared with
   * - A0 routed DEF, ``build/fhrx/6_final.def``
     - e04ed98de59c4790
     - equal to release-1 (route-9)
   * - B0 DEF, ``build/fhrx_b0/7_eco.def``
     - 5677b9887eeec161
     - equal to release-1 (eco-b0-3)
   * - grade routed DEF, ``build/fhrx_1228/6_final.def``
     - 517e10dd8e04f26f
     - no hash was kept for route-1228-15; every recorded figure of
       signoff-1228-3 (setup 0.048847 ns, hold 0.006263 ns, cell area
       7,860.2 um2, wire length 732,613 um, power 131.64 mW, 36,534
       synthesized cells, 40,090 timed endpoints) came out the same to the
       last digit printed

Worst figures of this run, which the README gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - grade
   * - setup at SS
     - +42.9 ps
     - +42.9 ps
     - +48.8 ps
   * - hold, worst corner
     - +14.1 ps (5 ps uncertainty)
     - +9.1 ps (10 ps)
     - +6.3 ps (10 ps)
   * - data transition at SS
     - 93.2 ps (120 ps bar)
     - 84.8 ps (90 ps)
     - 84.4 ps (90 ps)
   * - static drop, VDD / VSS
     - 0.98% / 0.76%
     - 0.98% / 0.76%
     - 1.09% / 0.87%
   * - power at TT
     - 117.26 mW
     - 117.26 mW
     - 131.64 mW
   * - utilization, hold buffers, SLVT
     - 52.17%, 6.81%, 1.79%
     - 52.17%, 6.82%, 1.79%
     - 52.78%, 5.31%, 8.88%
   * - clock insertion gap SS / FF, clock slew at SS
     - 2.4 / 3.9 ps, 41.9 ps
     - 2.4 / 3.9 ps, 41.9 ps
     - 6.7 / 3.3 ps, 42.0 ps
   * - mutants, coverage (lines, branches)
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%

The README's figures were compared with this run one by one: every figure
that it gives for A0, B0 and the grade is this run's, and equals what runs
release-1 (A0, B0) and signoff-1228-3 with ``make grade-own-checks`` (the
grade) recorded for the same layouts.
