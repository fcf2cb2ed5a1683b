Layout with frozen pins, its record and its B0 ECO
=================================================

The integration notes found that the pin placer had moved 817 of the 852
pins of the A0 layout handed off before (signoff-4), because it placed every
port from the netlist, and the start-beat fix moved most of them again. The
pins are now frozen (ac442c1): ``flow/pins.tcl``, written by
``flow/freeze_pins.py`` from the routed DEF of a39838c, fixes each of those
pins at its place and layer, and the pin placer places only
``s_axis_tuser[26]`` (north edge, M5, 207.08 um). The M6 and M7 pin shapes
come out 1 nm longer at one end than before; every centre and layer is the
same. ``signoff-5`` and ``eco-b0-2`` are of the layout before this change.

Run ``route-9`` is ``make all`` with the frozen pins, then the B0 ECO. Run
``signoff-6`` is ``signoff run signoff/fhrx.toml -j 6 --record --only
size,placement,routing,power,slack,constrained,exceptions``, the checks that
give the recorded figures, and ``eco-b0-3`` the same for B0 with ``frozen``
added. All passed, and the figures were committed in 89bc394. A first attempt
to record inside the release run stopped at once, because the sign-off
refuses ``--record`` with ``--release``. ``make own-checks`` passed on both
layouts, and ``views-2`` (``make views-check``) matched the sign-off within
0.4 ps in all 24 comparisons. The bench, coverage, mutants, faults, DRC, LVS,
drop and the other checks were not run here, since the RTL and testbench are
those of ``signoff-5``; ``release-1`` runs them all. Lines are in
``excerpts/signoff_6.txt``, ``excerpts/eco_b0_3.txt`` and
``excerpts/views_2.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (pins from the placer)
     - signoff-6 (pins frozen)
   * - setup at SS, TT, FF (ps)
     - +25.6, +168.7, +245.5
     - +42.9, +183.1, +256.1
   * - hold at SS, TT, FF (ps)
     - +33.7, +21.1, +14.0
     - +34.0, +21.1, +14.1
   * - worst data slew at SS (ps)
     - 85.7
     - 93.2
   * - cell area, utilization
     - 7,641 um2, 52.31%
     - 7,573 um2, 52.17%
   * - hold cells, SLVT cells
     - 7.03%, 2.20%
     - 6.81%, 1.79%
   * - clock insertion gap SS, FF
     - 6.2 ps, 4.4 ps
     - 2.4 ps, 3.9 ps
   * - wire length
     - 695,520 um
     - 719,402 um
   * - power on the workload
     - 118.1 mW
     - 117.3 mW
   * - B0 ECO: cells added, resized
     - 50, 0
     - 12, 3
   * - B0 hold at FF, 10 ps uncertainty; worst data slew
     - +9.0 ps; 85.7 ps
     - +9.1 ps; 84.8 ps

With the pins of the earlier layout the worst setup path is again the mask
table's PRB select register into the prefix network (+42.9 ps), and the
ingress ports have more room. Wire length rose 3.4%; the cause was not
looked into. The A0 layout has eight data pins over 90 ps on the B0
constraints, worst 96.3 ps in the ECO's extraction (93.2 ps in the
sign-off's), and the ECO's slew repair resized three cells and added six, and
its hold repair added six hold cells.
