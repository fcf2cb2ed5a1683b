Sign-off of the section-start layout: SIGNOFF PASS
==================================================

Run ``signoff-5``: ``signoff run signoff/fhrx.toml -j 6 --record`` on the A0
layout of route-8 (``route_section_start.rst``), with the testbench of
5a90cd0; the figures were committed in be45611. The verdict was SIGNOFF PASS
with 29 checks passed, the sixteen planted faults included; frozen, antenna
(ASAP7 has no antenna rules), rebuilt and levels had nothing to judge, and
record only wrote the new figures. ``make own-checks`` on the same layout
passed all five of the project's own checks. The lines of both are in
``excerpts/signoff_5.txt``, the worst path of each mode, corner and check in
``excerpts/signoff_5_worst_paths.txt``.

A first attempt at the default of fifteen cores was stopped by the machine:
the faults check built the testbench for every planted fault at once, at
about 3 GB a compiler, and the kernel killed the sign-off process once 47 GB
were used. ``make signoff`` now passes ``-j 6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (before the change)
     - signoff-5
   * - setup at SS, TT, FF (ps)
     - +28.5, +175.0, +254.6
     - +25.6, +168.7, +245.5
   * - hold at SS, TT, FF (ps)
     - +33.7, +20.0, +13.3
     - +33.7, +21.1, +14.0
   * - worst data slew at SS (ps, limit 120)
     - 90.9
     - 85.7
   * - synthesized cells, placed cells
     - 34,469, 52,568
     - 34,115, 52,901
   * - cell area, utilization
     - 7,635 um2, 52.30%
     - 7,641 um2, 52.31%
   * - power on the workload, SRAMs
     - 117.9 mW
     - 118.1 mW, 98.4 mW
   * - static drop
     - 0.97%
     - 0.97% (6.8 mV)
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lines, branches covered
     - 99.9%, 99.0%
     - 99.9%, 99.3%
   * - planted faults caught
     - none listed
     - 16 of 16
   * - throughput, records per kcycle
     - 1142
     - 1142

The worst setup path moved from the mask table's PRB select register into
the prefix network (+28.5 ps) to the ingress port: ``s_axis_tvalid`` to the
enable of the skid buffer's 284 flops (+25.6 ps at SS), inside its 360 ps
budget. The start bit adds one gate to that enable, as the plan expected.
Hold is 14.0 ps at FF, so the B0 stepping's 10 ps uncertainty is met
without repair at the worst endpoint, and no data pin is over 90 ps.

Not run here: the sign-off's own release bars (``--release``), which
``release-1`` applies from a clean clone.
