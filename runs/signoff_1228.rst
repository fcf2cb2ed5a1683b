Run signoff-1228-3: sign-off of the 1228.8 MHz grade
=====================================================

The grade's layout of run route-1228-15 (commit 48fc075) was signed off in
full, with its figures recorded::

    signoff run signoff/fhrx-1228.toml -j 6 --record

The verdict was SIGNOFF PASS, with every check passed or not applicable
(frozen, antenna, rebuilt and levels, as for A0), the testbench, coverage,
mutants, gate-level runs, equivalence and the 16 planted faults on the
grade's patched RTL included. The own checks ran on the same layout with
``make grade-own-checks``, and the lockstep check with ``make lockstep``.
Run signoff-1228-2, the same on route-1228-12 before the pin of
``s_axis_tuser[26]`` was fixed, also gave SIGNOFF PASS; its record was
replaced by this run's.

Before and after
----------------

The first column is run first-1228, A0's routed layout timed at the grade's
constraints; the second is the grade's own layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - first-1228
     - signoff-1228-3
   * - setup, SS, func
     - -48.1 ps, 291 endpoints fail
     - +48.8 ps
   * - setup, TT / FF
     - +92.1 / +166.6 ps
     - +185.9 / +228.0 ps
   * - hold, FF, 10 ps uncertainty
     - +9.1 ps
     - +6.3 ps
   * - data transition, SS
     - 93.2 ps, 3 pins over 90 ps
     - 84.4 ps
   * - endpoints under 91 ps, fan-out / depth / port
     - 144 / 74 / 73 failing
     - 169 / 66 / 0 under 91 ps, none failing
   * - cell area
     - 7,573 um2
     - 7,860 um2
   * - utilization
     - 52.17%
     - 52.78% (open, against 52%)
   * - hold cells, share of cell area
     - 6.81%
     - 5.31%
   * - SLVT, share of cells
     - 1.79%
     - 8.88%
   * - clock insertion gap, SS / FF
     - 2.4 / 3.9 ps
     - 6.7 / 3.3 ps
   * - clock slew, SS
     - 41.9 ps
     - 42.0 ps
   * - power, TT, workload
     - 117.3 mW (5 mW per SRAM)
     - 131.6 mW (5.6 mW per SRAM)
   * - static drop
     - 0.98%
     - 1.09%

The worst path is again the mask table's ``read_select`` into the prefix
network's group bases, now at +48.8 ps: re-synthesized against 813 ps, its
tree and the popcount adders behind it are faster cells, and setup repair
kept 25 ps in hand without adding buffers. No port path is under 91 ps; the
ingress input, which failed by 44.8 ps in first-1228, lost the 568 enables
of the data flops to the grade's RTL patch. The worst path of each mode,
corner and check is in ``excerpts/signoff_1228_3_worst_paths.txt``, and the
endpoints under 91 ps by class in ``excerpts/signoff_1228_3_classes.txt``.

What was not met
----------------

Utilization is 52.78% on the A0 core against 52% (``runs/route_1228.rst``,
``tb/pending``). Hold at FF keeps 6.3 ps beyond the 10 ps uncertainty, less
than A0's 14.1 ps beyond 5 ps; the flow repaired hold to 4 ps beyond it. The
SRAMs have a typical view only, so SRAM paths, their power and the drop are
estimates.
