Release 1.2: make signoff under the release bars, four configurations
=====================================================================

Run ``release-4``: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=9``
in a fresh clone of commit 3c4fd32, with the specification's limits beside
it and an empty build folder, at 4 layout threads, with signoff 1.6d. It
synthesized both RTLs, built A0 from the committed files, signed it off
under the release bars and ran the own checks; ran the B0 ECO, signed B0 off
and ran the own checks on it; built the 1228.8 MHz grade's layout, signed it
off, ran its own checks and the lockstep check of its RTL against A0's;
built the 2:1 outline's layout, ran its scan shift, signed it off and ran its
own checks; and built and timed the views of all four. It took 179 minutes
(03:24:46 to 06:23:56 UTC on 2026-12-23) and ended with exit status 0. The
lines are in ``excerpts/release_4.txt``; the comparisons below are in
``excerpts/release_4_compare.txt``, written by ``runs/compare_release.py``.

``signoff/pending`` does not exist. ``tb/pending`` holds one row, the
grade's own utilization check (``own-checks:utilization:fhrx-1228``), whose
key names no sign-off configuration, so the release bars did not read it and
the grade's own checks reported it as open, as in releases 1.1 and
release-3.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - A0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the 16 planted faults and the record (16
       items) included; frozen, antenna, rebuilt and levels had nothing to
       judge
   * - A0 own checks
     - all five passed
   * - B0 ECO
     - 12 cells added and 3 resized, none moved or removed, as in 1.0
   * - B0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, frozen, equivalence and the record included;
       antenna, rebuilt, levels and faults (none listed for B0) had nothing
       to judge
   * - B0 own checks
     - all five passed
   * - grade sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the 16 planted faults and the record
       included
   * - grade own checks
     - four passed; utilization FAIL at 52.78% (51.5% to 52.5%), open and
       listed in ``tb/pending`` as in 1.1
   * - lockstep, A0's RTL against the grade's
     - PASS, every output equal in 4 seeds and 4,000,000 cycles
   * - 2:1 outline: layout and scan shift
     - built; 16 chains of 560 to 561 flops passed over 609 cycles
   * - 2:1 outline sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the 16 planted faults and the record (17
       items, die aspect included) included; frozen, antenna, rebuilt and
       levels had nothing to judge
   * - 2:1 outline own checks
     - all five passed
   * - views, each corner timed in OpenSTA alone
     - A0, B0, the grade and the 2:1 outline each 12 of 12 within 5 ps of
       their sign-off

Every layout came out byte for byte as before:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Compared with
   * - A0 routed DEF
     - e04ed98de59c4790
     - equal to release-3, release-2 and release-1
   * - B0 DEF
     - 5677b9887eeec161
     - equal to release-3, release-2 and release-1
   * - grade routed DEF
     - 517e10dd8e04f26f
     - equal to release-3 and release-2
   * - 2:1 outline routed DEF
     - 97fc4ac2b4f31721
     - equal to release-3 and to route-2to1-7, the layout of
       signoff-2to1-1
   * - A0's and the grade's synthesized netlists
     - ee8c164c68faea45, 19bc468ec2b02240
     - equal to release-3 and release-2

The four GDS files differ from release-3's in 1,098 to 1,576 bytes, all of
them inside BGNLIB and BGNSTR records, which hold the date on which the
stream was written; every other byte, and the sequence of records, is
equal. ``runs/compare_release.py gds`` was seen to fail once on a copy with
one bit flipped in the middle of the stream (one XY byte named).

The four sign-off reports were compared value by value with release-3's
(``runs/compare_release.py reports``, run times and the order in which the
planted faults finished left out). For A0, B0 and the grade the only value
that differs is the GDS's SHA-256, for the dates above. For the 2:1 outline
the same holds against its sign-off rerun at 7355efb in release-3's build
folder; against signoff-2to1-1, whose record check had nothing to compare,
the differences are the 17 record items that this run judged, the release
flag and the GDS's SHA-256.

Worst figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - grade
     - 2:1 outline
   * - setup at SS
     - +42.9 ps
     - +42.9 ps
     - +48.8 ps
     - +68.8 ps
   * - hold, worst corner
     - +14.1 ps (5 ps uncertainty)
     - +9.1 ps (10 ps)
     - +6.3 ps (10 ps)
     - +8.5 ps (10 ps)
   * - data transition at SS
     - 93.2 ps (120 ps bar)
     - 84.8 ps (90 ps)
     - 84.4 ps (90 ps)
     - 86.7 ps (90 ps)
   * - static drop, VDD / VSS
     - 0.98% / 0.76%
     - 0.98% / 0.76%
     - 1.09% / 0.87%
     - 1.10% / 1.26%
   * - power at TT
     - 117.26 mW
     - 117.26 mW
     - 131.64 mW
     - 118.04 mW
   * - die area, width over height
     - 49,493 um2
     - 49,493 um2
     - 49,493 um2
     - 49,948 um2, 2.002
   * - utilization, hold buffers, SLVT
     - 52.17%, 6.81%, 1.79%
     - 52.17%, 6.82%, 1.79%
     - 52.78%, 5.31%, 8.88%
     - 52.17%, 6.61%, 2.59%
   * - clock insertion gap SS / FF, clock slew at SS
     - 2.4 / 3.9 ps, 41.9 ps
     - 2.4 / 3.9 ps, 41.9 ps
     - 6.7 / 3.3 ps, 42.0 ps
     - 7.0 / 2.7 ps, 40.9 ps
   * - mutants, coverage (lines, branches)
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
   * - throughput, cells synthesized / placed
     - 1142; 34,115 / 53,894
     - 1142; 34,115 / 53,906
     - 1142; 36,534 / 55,397
     - 1142; 34,115 / 57,589

The README's figures were compared with this run one by one. Every figure
that it gives for A0, B0, the grade and the 2:1 outline is this run's: the
sign-off's reports and the own checks' lines above, the longest tile-ready
latency of 6 cycles that the bench's ``latency`` test printed, and the 2:1
outline's ``s_axis_tvalid`` enable path, +71.3 ps at SS into
``skid_data[251]`` in the sign-off's functional SS timing table.

Release 1.2 is commit 3c4fd32, tagged ``v1.2``. Later commits add only
run records, notes and the README.
