C0 symmetric saturation ECO
===========================

The C0 stepping changes the expansion's clamp to -32767 and 32767 (plan,
section The C0 stepping). ``make c0-eco`` runs ``eco/c0/eco.tcl``, with the
patch itself in ``eco/c0/patch.tcl``, on B0's routed database
(``build/fhrx_b0/7_eco.odb``) at 4 threads, and writes ``build/fhrx_c0/``.
The script locks every B0 cell, adds the patch cells by the registers they
feed, routes the changed nets with the rest of B0's routing kept, repairs
slew, setup and hold on extracted wires, and fills. ``signoff/fhrx-c0.toml``
holds the result to B0's targets and to B0's layout.

Attempts
--------

Three runs of the script led to the committed one. Their lines are in
``excerpts/eco_c0_attempts.txt``.

Run ``eco-c0-1`` detected 0x8000 from bits 15 to 1 of each expanded value, as
the plan first proposed, and repaired once. It missed setup by 27.4 ps at SS
in the script's own timing. The worst path runs through the clamp into the
detect: the value bit arrives at 1,076 ps, and the OR5, NOR3 and AO21 of the
detect, already SLVT after setup repair, add 89 ps before the flop. B0's worst
setup slack at bits 15 to 1 of the 48 values is 94.2 ps in the same timing,
so no sizing of three levels behind the clamp could fit. The detect was moved
to m and e, which come from the rotator's registers and settle long before
the value.

Run ``eco-c0-2`` took the detect from m and e and repaired once. Setup was
+25 ps before the final route, but the routed layout read -6.6 ps and 41 slew
misses on the patch's new buffers: repair had timed those buffers' nets before
they had wires. The script now repairs, reroutes and extracts in up to three
passes, stopping when a pass leaves no slew miss and no negative setup.

Run ``eco-c0-3`` is the committed script. Its passes read:

.. list-table::
   :header-rows: 1

   * - Stage, script's own timing at SS
     - Setup (ps)
     - Slew misses
   * - B0 layout
     - +33.4
     - 0
   * - patch routed, before repair
     - -269.8
     - 3,047
   * - repair pass 1
     - +25.1
     - 40
   * - repair pass 2
     - +25.2
     - 16
   * - repair pass 3
     - +24.7
     - 0
   * - after fill
     - +23.3
     - 0

The patch is 714 cells. Repair added 442 more (buffers and 27 hold cells),
so 1,156 cells were added, none resized, moved or removed, and no flop was
added. The routed DEF's SHA-256 starts 3849ed21e7085e49; a second run, with
the patch moved into ``eco/c0/patch.tcl`` and nothing else changed, wrote the
same DEF byte for byte.

Before and after
----------------

Sign-off figures, on the sign-off's own extraction: B0 from run release-4,
C0 from run signoff-c0-1 (``signoff_c0.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (release-4)
     - C0 (signoff-c0-1)
   * - cells added, resized, moved, removed against B0
     -
     - 1,156, 0, 0, 0 (of 2,000)
   * - flops added, removed
     -
     - 0, 0
   * - nets rerouted
     -
     - 2,357
   * - setup slack SS / TT / FF (ps)
     - 42.9 / 183.1 / 256.1
     - 38.0 / 183.2 / 256.6
   * - hold slack SS / TT / FF at 10 ps uncertainty (ps)
     - 29.0 / 16.1 / 9.1
     - 29.0 / 16.1 / 9.1
   * - worst data slew SS (ps, limit 90)
     - 84.8
     - 84.8
   * - worst clock slew (ps, limit 60)
     - 28.6
     - 30.3
   * - standard cell area (um2)
     - 7,574.0
     - 7,706.3
   * - wire length (um)
     - 719,415
     - 739,128
   * - static drop, worst rail
     - 0.98%
     - 0.98%

The worst setup path at SS is now the patch's, from the exponent of the
rotator's second record into bit 0 of slot 1's RE 7 I value
(``data1[224]``): +38.0 ps in the sign-off against B0's +42.9 ps, and
+23.3 ps against +33.4 ps in the script's own timing.

Equivalence reference
---------------------

The sign-off's equivalence check compares the layout netlist with
``files.synth``. Against the patched RTL synthesized afresh
(``build/synth_c0/fhrx.v``) it left 12 registers of the prefix network
(``group_base_q``) undecided, at patience 3 (run signoff-c0-layout) and 10;
the fresh synthesis differs from A0's throughout, since the synthesis of the
whole block changes with one module, and the prefix network is far from the
patch. The reference is therefore A0's synthesized netlist with the same
patch, made by ``eco/c0/synth_patch.tcl``
(``build/fhrx_c0/synth_patched.v``), which the equivalence checker proves
equal to the patched RTL in ``make c0-proofs``. The sign-off's equivalence
check against it passed in 28 s, and its rtl check proves the layout
netlist against the patched RTL directly.

Not done: no setup repair of B0 cells (the patch met setup without it), and
no antenna repair, since the kit has no antenna rules (the sign-off's antenna
check has nothing to judge).
