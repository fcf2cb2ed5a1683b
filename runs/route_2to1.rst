Runs route-2to1-2 to route-2to1-7: closing the 2:1 outline
==========================================================

Run first-2to1 (``first_2to1.rst``) left two misses on the routed layout:
utilization 52.8% and 150.7 ps of transition at the buffer of
``det_req_beam[0]``. Each run below changed what the one before it showed,
and went from the floorplan to the final reports (``make GRADE=2to1 final
gds``, four threads). Figures are the flow's own: setup at SS and hold at FF
over the 10 ps uncertainty on its extraction, transition from its final
report. Route-2to1-2 is commit 801ff59, route-2to1-6 commit faf8da2 and
route-2to1-7 commit 77c4779; runs 3 to 5 were steps between them that were
not committed on their own, and only their figures below are kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Utilization
     - Setup
     - Hold
     - Worst transition
   * - first-2to1
     - A0's growth allowance 1.26, detector pins every 0.096 um centred on
       the die
     - 52.8%
     - +53.9
     - +8.7
     - 150.7 ps, ``input88858/A`` (``det_req_beam[0]``)
   * - route-2to1-2
     - growth allowance 1.33 (core 311.904 x 153.630 um); detector inputs
       first and the segment from the middle of channel 0.2, so that the
       inputs' buffers stand in tapped rows at their pins; gap rows removed
       after the taps
     - 52.1%
     - +35.4
     - +8.7
     - 92.2 ps, ``det_rsp_data[156]``
   * - route-2to1-3
     - the row-crossing output buffers BUFx4f
     - 51.8%
     - +39.9
     - +8.7
     - 116.7 ps, ``det_rsp_data[136]``
   * - route-2to1-4
     - detector pins every 0.192 um (segment 128.96 to 210.18 um); the
       row-crossing output buffers kept from resizing
     - 51.8%
     - +32.7
     - +8.4
     - 112.7 ps, ``det_rsp_data[220]``
   * - route-2to1-5
     - M1 to M4 closed over the gap between the groups; pins in a channel's
       span, halo included, keep their buffers at the pin
     - 51.9%
     - +41.8
     - +8.6
     - 94.0 ps, ``det_rsp_data[10]``
   * - route-2to1-6
     - the row-crossing output buffers BUFx12f
     - 52.0%
     - +32.4
     - +8.5
     - 87.8 ps, an internal pin
   * - route-2to1-7
     - setup repaired 45 ps beyond zero
     - 52.2%
     - +61.2
     - +8.8
     - 88.0 ps, an internal pin

Utilization
-----------

The first layout grew the synthesized cell area with scan flops from
6,040 um2 to 8,016 um2 with taps, a factor of 1.327 against A0's 1.26,
because hold repair to the 10 ps uncertainty took 494 um2 (6.3% of the cell
area, against A0's 5.3%). With a growth allowance of 1.33 the sizing gives a
core of 311.904 x 153.630 um (569 rows) and a die of 316.224 x 157.950 um,
49,948 um2 at an aspect of 2.002, and every later run measured 51.8% to
52.2%.

Transition on the detector's nets
---------------------------------

All the misses were on nets that cross the SRAM row, and each one was a
route that left the straight line down the row's M5 and M7 tracks:

* ``det_req_beam[0]`` (first-2to1): an input, driven by the port's own
  BUFx2 over 90 um and a detour through a channel on M4 to M6. The inputs now
  lie under channel 0.2, with their buffers in the channel at the pin.
* ``det_rsp_data[136]`` (route-2to1-3): the buffer sat straight above its pin
  at 145.9 um, but the route ran 52 um along M3 in the gap between the
  groups, which had no obstruction below M5. The sign-off of this layout
  (stopped once the electrical group had reported, all other layout, logic
  and timing groups passing) read 26 pins over 90 ps at SS, worst 116.6 ps.
* ``det_rsp_data[220]`` (route-2to1-4): its pin lay in the halo of channel
  1.2, so its buffer went to the band and was legalised 14.5 um east, over
  the channel, and the route came down the channel on M2 and M3.
* ``det_rsp_data[10]`` (route-2to1-5): straight above its pin, but the route
  wandered west over channel 0.2 on M6 and M7 and came back, about 150 um
  in all, which a BUFx4f drove to 94.0 ps.

Spreading the pins to 0.192 um cut the global router's gcell edges over the
adjusted capacity from 169 to 42, and closing M1 to M4 over the gap and
keeping channel pins' buffers in their channel removed the two kinds of
detour into low metal. What is left is the length of a route that wanders
over the row, and a BUFx12f drives the worst of them under 88 ps.

The ``s_axis_tvalid`` enable path
---------------------------------

Routed, with the flow's extraction, the enable path from ``s_axis_tvalid``
had +44.7 ps in A0 and +46.6, +42.5 and +36.8 ps in route-2to1-3, 5 and 6.
In route-2to1-6 the tree itself, from the input buffer to the last gate,
took 306 ps against A0's 341 ps, but the path carried 87 ps of hold buffers
against A0's 71 ps, because the 10 ps hold uncertainty needs more delay on
the ``s_axis_tdata`` inputs, whose last gate it shares. Setup repair 45 ps
beyond zero (route-2to1-7) took it to +64.1 ps, with the worst path of the
block at +61.2 ps, for 0.2% more utilization.

.. list-table:: Worst setup at SS by class, routed, flow extraction (ps)
   :header-rows: 1

   * - Class
     - A0
     - route-2to1-6
     - route-2to1-7
   * - all paths
     - +33.4
     - +32.4
     - +61.2
   * - ``s_axis_tvalid``
     - +44.7
     - +36.8
     - +64.1
   * - detector inputs
     - +223.3
     - +246.3
     - +233.5
   * - detector outputs
     - +280.4
     - +180.4
     - +157.6
   * - SRAM read
     - +315.9
     - +310.6
     - +311.7
   * - SRAM write
     - +166.9
     - +149.2
     - +173.2
