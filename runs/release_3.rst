Release 1.2 attempt: make signoff under the release bars, four configurations
=============================================================================

Run ``release-3``: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=9``
in a fresh clone of commit fae97f9, with the specification's limits beside
it and an empty build folder, at 4 layout threads. It took 166 minutes and
stopped with exit status 2 at the fourth sign-off. The lines are in
``excerpts/release_3.txt``.

Release 1.2 was not made. The clone was taken before the derivative's record
(the ``fhrx-2to1`` rows of ``runs/signoff.csv``, run signoff-2to1-1) was
committed in d008572, and the release bars compare the recorded figures: the
``record`` check of ``signoff/fhrx-2to1.toml`` failed with "runs/signoff.csv
has no row for fhrx-2to1". Every other check of the four sign-offs passed.
The run stopped there, so the derivative's own checks and the views of all
four with their check were not run in it. A new run from a commit that holds
the record takes about 166 minutes, more than this session had left.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - A0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the 16 planted faults and the record
       included
   * - A0 own checks
     - all five passed
   * - B0 ECO
     - 12 cells added and 3 resized, as in 1.0
   * - B0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, frozen, equivalence and the record included
   * - B0 own checks
     - all five passed
   * - grade sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the faults and the record included
   * - grade own checks
     - four passed; utilization FAIL at 52.78%, open and listed in
       ``tb/pending`` as in 1.1
   * - lockstep, A0's RTL against the grade's
     - PASS, 4 seeds, 4,000,000 cycles
   * - 2:1 outline: layout and scan shift
     - built, 16 chains passed
   * - 2:1 outline sign-off, ``--release``
     - SIGNOFF FAIL: 29 checks passed, ``record`` failed (no row for
       ``fhrx-2to1`` in the clone's ``runs/signoff.csv``)
   * - 2:1 outline own checks, views of all four and their check
     - not run: the make stopped at the failed sign-off

Every layout came out byte for byte as before:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Compared with
   * - A0 routed DEF
     - e04ed98de59c4790
     - equal to release-2 and release-1
   * - B0 DEF
     - 5677b9887eeec161
     - equal to release-2 and release-1
   * - grade routed DEF
     - 517e10dd8e04f26f
     - equal to release-2
   * - 2:1 outline routed DEF
     - 97fc4ac2b4f31721
     - equal to route-2to1-7, the layout of signoff-2to1-1
   * - A0's and the grade's synthesized netlists
     - ee8c164c68faea45, 19bc468ec2b02240
     - equal to release-2

So the scripts that the derivative changed (the floorplan procedures moved
to ``flow/floorplan_common.tcl``, the placement's settings hooks, the top
strap pitch in ``flow/pdn.tcl``, the Makefile) left A0, B0 and the grade as
released, and the figures that the A0, B0 and grade sign-offs printed equal
release-2's to the last digit.

The derivative's figures in this run equal those of signoff-2to1-1 (setup
0.068787 ns, hold 0.008538 ns, cell area 7,983.3 um2, wire length
6.6954e+05 um as printed, power 118.04 mW, aspect 2.0021). After the run, the clone was
brought forward to commit 7355efb, which holds the record, and the
derivative's sign-off alone was run again under the release bars in the same
build folder, with its own checks. That is not a release run. It gave
SIGNOFF PASS under the release bars, 30 checks with the record (17 items)
and the 16 planted faults included, and all five own checks passed
(``excerpts/release_3_2to1.txt``).
