First routed layouts and the outline
====================================

``route-1`` took ``place-2`` through the clock trees, routing, fill and the GDS
on the first outline, core 424.22 x 108 um from a growth allowance of 1.15.
The router's checker found no violation, global routing had no overflow
against real capacity, and setup and hold met on the flow's own extraction.
Utilization on the routed layout was 53.5%, against the 52% target.

The synthesized cell area with scan flops grew from 6,054 um2 to 7,653 um2
with taps, a factor of 1.26. ``route-2`` (commit ee88bb7 with the growth
allowance at 1.26) gave a core of 436.32 x 108 um and 52.2% routed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - core (um)
     - 424.22 x 108
     - 436.32 x 108
   * - utilization, routed
     - 53.5%
     - 52.2%
   * - setup slack, SS, func (ps)
     - +51.5
     - +40.6
   * - hold slack, worst of SS and FF, both modes (ps)
     - +35.7
     - +13.7
   * - hold cells, share of cell area
     - 6.19%
     - 6.91%
   * - router violations
     - 0
     - 0

These figures are the flow's own, from its extraction with all four scenes
loaded. The sign-off run on ``route-2`` is recorded in ``signoff_1.rst``.

The clock trees came out within 10 ps of each other in mean insertion (SS:
clk_core 259.8 ps, clk_cfg 250.6 ps; FF: 149.3 and 146.7 ps), and the SRAM
clock pins are hung on the register tree 11 to 74 ps ahead of the registers,
which gives their inputs hold margin and the read path time.

The first global route (``route-1``) reported gcell edges over the capacity
that the layer adjustment leaves, all with free tracks and none over real
capacity. They lie at x of about 154 and 268 um, y 3 to 25 um, where the
logic meets the routing bands south of the SRAM groups; none lies over an
SRAM. The placement's congestion map is ``excerpts/place_2_congestion.png``.
