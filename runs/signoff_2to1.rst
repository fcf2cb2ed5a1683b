Run signoff-2to1-1: sign-off of the 2:1 outline
===============================================

The derivative's layout of run route-2to1-7 (commit 77c4779, routed DEF
SHA-256 97fc4ac2b4f31721, the same file twice from the same scripts) was
signed off in full, with its figures recorded::

    signoff run signoff/fhrx-2to1.toml -j 6 --record

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt,
levels and the record (its first figures for ``fhrx-2to1``, written to
``runs/signoff.csv`` and not compared) had nothing to judge. The testbench,
coverage, mutants, gate-level runs, equivalence, the 16 planted faults and
the die goals were part of it. On the same layout we then ran ``make
GRADE=2to1 own-checks``, ``scan-sim`` and ``scan-sim-selftest``, and
``make views views-check-2to1``. The lines are in
``excerpts/signoff_2to1_1.txt``.

An earlier sign-off of route-2to1-3 was stopped once its electrical check had
failed (26 pins over 90 ps at SS), with every layout, logic and timing group
before it passing. One of route-2to1-6 was stopped after the equivalence and
RTL checks, all passing, when route-2to1-7 replaced it.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - signoff-2to1-1
   * - setup at SS, OCV, 30 ps uncertainty
     - 0
     - +68.8 ps (the mask table's ``read_select`` into the prefix network)
   * - hold, SS and FF, 10 ps uncertainty, both modes
     - 0
     - +8.5 ps (FF, a scan input in the expand stage)
   * - data transition, SS
     - 90 ps
     - 86.7 ps at ``det_rsp_data[150]``
   * - die area, die width over height
     - 48,700 to 50,300 um2; 1.94 to 2.06
     - 49,948 um2; 2.002
   * - static drop at 5 mW per SRAM, VDD / VSS
     - 3%
     - 1.10% / 1.26%
   * - power at TT, ``workload``
     -
     - 118.04 mW
   * - throughput
     - 1140 records per kcycle
     - 1142
   * - line and branch coverage
     - 90%
     - 99.88% and 99.33%
   * - mutants, all and control
     - 85% and 70%
     - 30 of 30 and 20 of 20
   * - planted faults
     - every one caught
     - 16 of 16
   * - DRC, LVS, equivalence, crossings
     - clean
     - pass
   * - utilization (own check)
     - 51.5% to 52.5%
     - 52.17%
   * - hold buffers, SLVT (own checks)
     - 8% of cell area, 25% of cells
     - 6.61%, 2.59%
   * - clock insertion gap, SS / FF; clock slew, SS (own checks)
     - 30 ps; 60 ps
     - 7.0 / 2.7 ps; 40.9 ps
   * - four-state reset check (own check)
     - no unknown control output
     - pass
   * - scan shift through the 16 restitched chains
     - every chain
     - 16 chains of 560 to 561 flops; fails with chain 5 cut
   * - views in OpenSTA alone
     - within 5 ps of the sign-off
     - 12 of 12 cases

The ``s_axis_tvalid`` enable path, which must not be longer than A0's, has
+71.3 ps at SS in this sign-off, into ``skid_data[251]``, against about
+43 ps in A0's run signoff-6. The transition figure sits 1.3 ps under the
flow's 88 ps target: the sign-off's extraction read the worst pin
(``det_rsp_data[150]``, a net that crosses the SRAM row) 1.3 ps below the
flow's worst.

What was not judged: the SRAM has a typical timing view and no layout, so
paths through it, its power and its drop are estimates and it is a black box
in DRC and LVS, as in A0. The sign-off's ``rtl`` check rests 275 of 29,018
compare points on 20,000 random cycles rather than a proof. The shift mode's
8,188 registers behind the kit's clock gate are untimed in the plain OpenSTA
session of the views check, which the sign-off times.
