Release 1.3: make signoff under the release bars, five configurations
=====================================================================

Run ``release-7``: ``make -j2 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=6`` in a fresh clone of commit 47b16fb, with the
specification's limits beside it and an empty build folder, at 4 layout
threads, with signoff 1.6d. The two chains of ``make signoff`` ran side by
side: A0, then the B0 ECO and B0's sign-off, then the C0 ECO and C0's
sign-off with its own checks and proofs; and beside them the 1228.8 MHz
grade with its own checks and the lockstep check, then the 2:1 outline with
its scan shift and own checks. After both, the views of all five were built
and timed. It took 191 minutes (16:21:12 to 19:32:19 UTC on 2026-12-23)
and ended with exit status 0. The lines are in
``excerpts/release_7.txt``; the comparisons below are in
``excerpts/release_7_compare.txt``, written by ``runs/compare_release.py``.

Two runs came before it in this release. Run release-5 (a clean clone of
560fe3f) was stopped by the end of a session after A0's SIGNOFF PASS. Run
release-6 (a clean clone of 47b16fb under ``/var/cache``) was stopped after
64 minutes, once A0's and the grade's SIGNOFF PASS showed the lock check as
not applicable ("nothing was compared"): that clone had no copy of the
specification's limits beside it, so the sign-off could not compare the
locked files. Release-7 was started from a clone that has them beside it,
as releases 1.0 to 1.2 were, and its lock check compared all 14 locked
files in each of the five sign-offs.

``signoff/pending`` does not exist. ``tb/pending`` holds one row, the
grade's own utilization check (``own-checks:utilization:fhrx-1228``), whose
key names no sign-off configuration, so the release bars did not read it and
the grade's own checks reported it as open, as in releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - A0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the lock (14 files), the 16 planted faults
       and the record (16 items) included; frozen, antenna, rebuilt and
       levels had nothing to judge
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
   * - C0 ECO
     - 1,156 cells added, none resized, moved or removed, as in eco-c0-3
   * - C0 sign-off, ``--release``
     - SIGNOFF PASS, 31 checks, the lock, frozen against B0, equivalence,
       the 20 planted faults and the record (16 items, which signoff-c0-1 had
       written and this run compared) included; antenna, rebuilt and levels
       had nothing to judge
   * - C0 own checks and proofs
     - all six own checks passed (ECO bounds among them: 1,156 added, 0
       resized, moved or removed, no flop added or removed); scan shift
       through 16 chains; patch scope, B0 against C0 (50 inputs differ,
       38,024 points equal), the equivalence checker on the layout and the
       reference netlist, and the C0 lockstep check all passed
   * - grade sign-off, ``--release``
     - SIGNOFF PASS, 30 checks, the 16 planted faults and the record
       included
   * - grade own checks
     - four passed; utilization FAIL at 52.78% (51.5% to 52.5%), open and
       listed in ``tb/pending`` as in 1.1 and 1.2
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
     - A0, B0, C0, the grade and the 2:1 outline each 12 of 12 within 5 ps of
       their sign-off

Every layout came out byte for byte as the reference:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
     - Compared with
   * - A0 routed DEF
     - e04ed98de59c4790
     - equal to release-4 and every release before it
   * - B0 DEF
     - 5677b9887eeec161
     - equal to release-4 and every release before it
   * - C0 DEF
     - 3849ed21e7085e49
     - equal to eco-c0-3 (the layout of signoff-c0-1) and rebuild-5
   * - grade routed DEF
     - 517e10dd8e04f26f
     - equal to release-4, release-3 and release-2
   * - 2:1 outline routed DEF
     - 97fc4ac2b4f31721
     - equal to release-4 and release-3
   * - A0's and the grade's synthesized netlists
     - ee8c164c68faea45, 19bc468ec2b02240
     - equal to release-4

The GDS files differ from the reference runs' (release-4 for A0, B0, the
grade and the 2:1 outline; signoff-c0-1 for C0) in 1,044 to 1,182 bytes,
all of them inside BGNLIB and BGNSTR records, which hold the date on which
the stream was written; every other byte, and the sequence of records, is
equal (``runs/compare_release.py gds``).

The five sign-off reports were compared value by value
(``runs/compare_release.py reports``, run times and the order in which the
planted faults finished left out). Against release-4, the reports of A0,
B0, the grade and the 2:1 outline differ in two values each: the GDS's
SHA-256, for the dates above, and the lock check's line, which counts 14
locked files where release-4 counted 13 (the C0 limits joined the lock in
this release). For the 2:1 outline a third value differs: the faults check's note that
the copies it makes for planted faults lacked 103 built files of over 1 MB,
since the build folder held all five configurations at once; its 16 faults
were still caught. Against signoff-c0-1, C0's report differs in the GDS's
SHA-256, the release flag, the same faults note (102 files here, 216
there), and the record check, which signoff-c0-1 had written (not
judged) and this run judged: its 16 items passed, each figure equal to its
recorded value within the sign-off's tolerance (cell area 7,706.3 um2
against a recorded 7,706.4).

Worst figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
     - grade
     - 2:1 outline
   * - setup at SS
     - +42.9 ps
     - +42.9 ps
     - +38.0 ps
     - +48.8 ps
     - +68.8 ps
   * - hold, worst corner
     - +14.1 ps (5 ps uncertainty)
     - +9.1 ps (10 ps)
     - +9.1 ps (10 ps)
     - +6.3 ps (10 ps)
     - +8.5 ps (10 ps)
   * - data transition at SS
     - 93.2 ps (120 ps bar)
     - 84.8 ps (90 ps)
     - 84.8 ps (90 ps)
     - 84.4 ps (90 ps)
     - 86.7 ps (90 ps)
   * - static drop, VDD / VSS
     - 0.98% / 0.76%
     - 0.98% / 0.76%
     - 0.98% / 0.76%
     - 1.09% / 0.87%
     - 1.10% / 1.26%
   * - power at TT
     - 117.26 mW
     - 117.26 mW
     - 117.84 mW
     - 131.64 mW
     - 118.04 mW
   * - utilization, hold buffers, SLVT
     - 52.17%, 6.81%, 1.79%
     - 52.17%, 6.82%, 1.79%
     - 52.45%, 6.72%, 1.84%
     - 52.78%, 5.31%, 8.88%
     - 52.17%, 6.61%, 2.59%
   * - clock insertion gap SS / FF, clock slew at SS
     - 2.4 / 3.9 ps, 41.9 ps
     - 2.4 / 3.9 ps, 41.9 ps
     - 0.9 / 3.2 ps, 43.6 ps
     - 6.7 / 3.3 ps, 42.0 ps
     - 7.0 / 2.7 ps, 40.9 ps
   * - mutants, coverage (lines, branches)
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
     - 30/30, 20/20; 99.9%, 99.3%
   * - throughput, cells synthesized / placed
     - 1142; 34,115 / 53,894
     - 1142; 34,115 / 53,906
     - 1142; 34,829 / 55,062
     - 1142; 36,534 / 55,397
     - 1142; 34,115 / 57,589

The README's figures were compared with this run one by one. Every figure
that it gives for A0, B0, C0, the grade and the 2:1 outline is this run's:
the sign-off's reports and the own checks' and proofs' lines above. The
table's synthesized cell count for C0 is that of its equivalence reference,
A0's netlist with the same patch (``eco/c0/synth_patch.tcl``).

The views of all five were built in this run, each corner's timing model in
a session of its own with one corner's Liberty loaded (``flow/views.tcl``),
and the views check timed each in OpenSTA alone against the sign-off.

Release 1.3 is commit 47b16fb, tagged ``v1.3``. Later commits add only run
records, notes and the README. ``make ci`` (``.ci/run`` with ``HOME``
unset) on a clean clone of 47b16fb passed 20 steps in 925 s, beside the last
half hour of this run.
