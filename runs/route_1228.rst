Runs route-1228-1 to route-1228-15: closing the 1228.8 MHz grade
================================================================

The grade's layouts use the A0 outline, SRAM places, pins and flow, with the
grade's constraints (813 ps) from synthesis on. Each run was taken to the
routed layout, since the flow reaches it in about five minutes, and the
deciding ones were timed by the sign-off's timing groups (``signoff run
signoff/fhrx-1228.toml -D layout=... --only timing``). Runs differ by one
change each, named in the table. The flow's timing is its own extraction; the
sign-off columns are the sign-off's, at SS for setup and FF for hold with the
grade's 10 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Routed WNS (flow)
     - Setup, sign-off
     - Hold, sign-off
     - Utilization
     - Hold cells
     - SLVT
   * - route-1228-1
     - A0's RTL, synthesized and repaired against 813 ps; slew target
       78 ps, hold margin 4 ps
     - -10.3
     - +33.2
     - +39.7 (``s_axis_tvalid``)
     - +8.5
     - 53.54%
     - 7.00%
     -
   * - route-1228-2
     - RTL patch with ``read_select`` in ten flops, ``prb`` in three and
       the ingress enables without tvalid
     - -58.0
     - +24.2
     - +26.0 (``mask_select`` to ``group_base_q``)
     - +6.1
     - 52.91%
     - 5.47%
     - 2.80%
   * - route-1228-3
     - the ingress enables alone
     - -36.6
     - +26.5
     - +30.2 (``read_select`` to ``group_base_q``)
     - +6.6
     - 53.08%
     - 5.84%
     - 2.89%
   * - route-1228-4
     - setup repaired to a 25 ps margin
     - -36.6
     - +36.4
     - +44.7 (``read_select`` to ``group_base_q``)
     - +6.2
     - 53.49%
     - 5.69%
     - 4.42%
   * - route-1228-5
     - slew target 84 ps
     - -96.0
     - +51.1
     - +57.6 (``read_select`` to ``group_base_q``)
     - +6.2
     - 53.42%
     - 5.34%
     - 12.80%
   * - route-1228-6
     - power and area recovery after setup repair
     - -96.0
     - +37.0
     -
     -
     - 53.57%
     - 5.30%
     - 13.64%
   * - route-1228-7
     - synthesis aimed at the whole period, not 90%
     - -64.4
     - +40.3
     -
     -
     - 53.69%
     - 5.52%
     - 4.81%
   * - route-1228-8
     - setup margin 10 ps instead of 25 ps
     - -96.0
     - +26.2
     -
     -
     - 52.93%
     - 5.51%
     - 4.62%
   * - route-1228-9
     - route-1228-5 with setup repair adding no buffers (sizing and threshold swaps only)
     - -96.0
     - +42.0
     -
     -
     - 52.97%
     - 5.46%
     - 3.65%
   * - route-1228-10
     - route-1228-5 with slew target 88 ps and no capacitance margin
     - -29.1
     - +43.8
     -
     -
     - 52.81%
     - 5.56%
     - 4.68%
   * - route-1228-11
     - route-1228-12 with setup margin 15 ps and hold margin 3 ps
     - -29.1
     - +35.2
     -
     -
     - 52.84%
     - 5.53%
     - 2.97%
   * - route-1228-12
     - both of route-1228-9 and -10
     - -29.1
     - +61.7
     - +68.8 (``head_data`` to a mask popcount)
     - +6.2
     - 52.87%
     - 5.54%
     - 7.92%
   * - route-1228-13
     - route-1228-12 with power and area recovery after setup repair
     - -29.1
     - +42.4
     -
     -
     - 52.83%
     - 5.55%
     - 9.42%
   * - route-1228-14
     - route-1228-12 with hold margin 2 ps
     - -29.1
     - +48.4
     -
     -
     - 52.85%
     - 5.57%
     - 5.75%
   * - route-1228-15
     - route-1228-12 with ``s_axis_tuser[26]`` fixed at its A0 place: the
       grade's layout
     - -50.3
     - +42.1
     - +48.8 (``read_select`` to ``group_base_q``), signoff-1228-3
     - +6.3
     - 52.78%
     - 5.31%
     - 8.88%

Route-1228-1 took A0's RTL through synthesis and repair at 813 ps and closed
every class of run first-1228 with about +40 ps at the sign-off. The depth
class closed by Vt and sizing, as expected. The fan-out path from
``read_select`` kept a five-stage tree but with SLVT and larger cells, and
moved to +43 ps. The ingress input became the worst path (+39.7 ps), still
a tree from the pin to 568 enables. The full sign-off of this layout (run
signoff-1228-1) passed every check but the record, which had no row yet.

Route-1228-2 built the fixes at their causes: ten copies of ``read_select``
(one for the counts, one for each PRB's mask), three of the cursor's ``prb``,
and ``s_axis_tvalid`` out of the data flops' enables. The port class left the
list of paths under 60 ps, but the worst path got 14 ps worse. Each
``mask_select`` flop still drives the 64 select inputs of its PRB and,
through the prefix network's popcounts, every group base, so its tree kept
four stages. Synthesis also spent less SLVT on a select that now looked fast
(5.3% against 8.6%), and the prefix path that follows lost more than the tree
gained. Route-1228-3 kept the ingress change alone and confirmed it: the port
paths stay above 60 ps, and the worst path is again the one from
``read_select``, at +30.2 ps with this netlist. The spread between route-1228-1
and route-1228-3 (+43 against +30 ps on the same path, same flow) comes from
the synthesized netlist alone, so the flow needs margin of its own.

Route-1228-4 gave setup repair a 25 ps margin in the grade's settings. The
worst path gained 14.5 ps at the sign-off, for 192 um2 of cells. Route-1228-5
moved the slew target from 78 ps to 84 ps, since the routed repair holds its
target on extracted wires (route-1228-4 read 77.8 ps at the sign-off). Its
placement is slower, with fewer buffers, but setup repair at 25 ps then spent
SLVT (12.8% of cells, under the 25% limit) and the routed layout came out 15 ps
better than route-1228-4. Its sign-off timing read +57.6 ps at SS and +6.2 ps
of hold at FF, with 76.1 ps of data slew, and every check that had ended
passed when that run was stopped for the area work below.

Utilization
-----------

Every routed layout of the grade lies between 52.8% and 53.7% on the A0 core,
against 52% (the project's check takes 51.5% to 52.5%). A0 reached 52.17%
with 7,573 um2 of cells. Route-1228-5 needed 8,165 um2, of which buffers and
inverters were 258 and 274 um2 more than A0's, repair's answer to the 10%
shorter period. We then went after that area:

- route-1228-6 ran the router's power and area recovery after setup repair;
  the repair took itself back as it saved no area (53.57%);
- route-1228-7 synthesized against the whole period instead of 90% of it,
  which cut 91 um2 from the netlist but added more in repair (53.69%);
- route-1228-8 repaired setup to 10 ps instead of 25 ps, which gave 52.93%
  but lost 25 ps of routed slack;
- route-1228-9 kept setup repair from adding buffers, so it sizes and swaps
  thresholds only: the inverters fell to A0's 519 um2 (52.97%);
- route-1228-10 aimed slew at 88 ps with no capacitance margin (52.81%);
- route-1228-12 took both, and reached 52.87% with +61.7 ps of routed slack,
  the best timing of all; recovery (route-1228-13) and a smaller hold margin
  (route-1228-14) moved it by under 0.05 points.

Route-1228-12 was signed off in full (run signoff-1228-2, SIGNOFF PASS at
+68.8 ps). Its documents then showed that ``s_axis_tuser[26]``, the one port
that the frozen pins lack, had been placed at 203.82 um where A0 has it at
207.08 um, since the pin placer follows the netlist. ``flow/pins_1228.tcl``
now fixes it at A0's place, and route-1228-15, with that alone changed, is
the grade's layout: +48.8 ps at the sign-off (run signoff-1228-3) and 52.78%.
The 20 ps between the two runs is again the spread of one small change
through placement and repair, which the setup margin absorbs.

What is left over A0 is about 300 um2 of slew buffers (7,416 against 5,501
in A0, route-1228-12) and 137 um2 of larger logic cells, and 52.5% needs
about 130 um2 less (0.28% of the 47,123 um2 core). Utilization stays open for the grade at 52.78%, in
``tb/pending`` and the README.
