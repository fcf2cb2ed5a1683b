Release 1.0: make signoff under the release bars
================================================

Run ``release-1``: ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
of commit 89bc394, with the specification's limits beside it and an empty
build folder. It synthesized the RTL and rebuilt A0 from the committed files
(the routed DEF is byte for byte that of ``route-9``), signed it off under
the release bars, ran the own checks, ran the B0 ECO, signed B0 off under
the release bars, ran the own checks on B0, and built and timed the views of
both. Neither ``signoff/pending`` nor ``tb/pending`` exists, so nothing was
open. The run took 77 minutes. The lines are in ``excerpts/release_1.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - A0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks passed, the 16 planted faults and the record
       (16 figures within 2% of ``signoff.csv``) included; frozen, antenna,
       rebuilt and levels had nothing to judge
   * - A0 own checks
     - all five passed
   * - B0 ECO
     - 12 cells added and 3 resized, none moved, no flops; the B0 DEF is byte for byte that of ``eco-b0-3``
   * - B0 sign-off, ``--release``
     - SIGNOFF PASS, 30 checks passed, frozen, equivalence and the record included; antenna, rebuilt, levels and faults (none listed for B0) had nothing to judge
   * - B0 own checks
     - all five passed, the clock trees and the four-state reset check among them
   * - views of both, timed in OpenSTA alone
     - A0 12 of 12 and B0 12 of 12 within 5 ps of the sign-off

The README's figures were compared with this run one by one: every figure
that it gives for A0 and B0 is this run's, and they equal those recorded by
``signoff-6`` and ``eco-b0-3`` for the same layouts. The static drop (0.98%),
DRC, LVS, mutants, coverage and faults, which the record runs left out, come
from this run alone.
