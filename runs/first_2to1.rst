Run first-2to1: first placement and global route of the 2:1 outline
===================================================================

The first layout of the derivative (``make GRADE=2to1``, settings
``flow/settings_2to1.tcl`` as first written) put A0's synthesized netlist on
a 313.632 x 156.600 um die (aspect 2.003, 49,115 um2), sized from the netlist
with A0's growth allowance of 1.26. The twelve SRAMs stand in one row on the
core's south edge, the logic in the 67.2 um band above it, and the 424
detector pins in a 40.6 um segment centred on the die (136.5 to 177.1 um).

We compare it stage by stage with A0 as rebuilt from the same scripts (its
routed DEF equals release-2's). The classes come from
``flow/stage_classes.tcl`` (``make stage-classes``): the worst setup path at
SS in func for each class, on placement wires with ideal clocks after
placement, and on global routes with the built trees after global routing
and its repair.

Placement
---------

The first attempt left the detector's 424 port buffers where the legaliser
put them. Their pins lie under the SRAMs, where no row takes a cell, so they
went into the two middle channels (``output89513`` at 134.9, 8.4 um): the
crossing report counted 0 nets over the row, and the channels took the
detector's nets on top of their own 400. Moving each buffer to the band
straight above its pin then made the placement repair buffer each net
halfway across the row (``load_slew95434`` at 135.5, 32.1 um, again in a
channel), because the flow prices a wire before routing at 32 ohm/um, at
which 90 um cannot meet the 88 ps target. The run below keeps those nets
from buffering (``flow/port_buffers_2to1.tcl``); they are judged on
extracted wires (review row 31).

.. list-table:: Worst setup at SS by class after placement (ps)
   :header-rows: 1

   * - Class
     - A0
     - 2:1 outline
   * - all paths (the mask table's ``read_select`` into the prefix network)
     - -96.3
     - -30.0
   * - ``s_axis_tvalid`` (port; enables of the head and skid flops)
     - +30.6
     - +59.4
   * - detector inputs
     - +333.9
     - +257.1
   * - detector outputs
     - +334.0
     - +272.5
   * - SRAM read
     - +310.4
     - +366.6
   * - SRAM write
     - +351.5
     - +311.2
   * - wire length (half-perimeter)
     - 663,013 um
     - 601,769 um
   * - utilization at placement
     - 50.4%
     - 50.6%

The crossing report (``3_place_crossings.txt``) counts the nets between the
band and a pin under the row: 424, against 794 free M5 and 565 free M7
tracks over the detector pins' span (31%), and 10,314 over the whole row
(4%). 22 nets have cells in two channels (the read select that synthesis
merged) and cross an SRAM on M6; in A0 1,144 and 1,045 nets crossed the two
groups on M6 against 1,191 tracks.

Global route
------------

.. list-table:: Worst setup at SS by class after global routing and its repair (ps)
   :header-rows: 1

   * - Class
     - A0
     - 2:1 outline
   * - all paths
     - +18.0
     - +44.6 (``s_axis_tvalid``)
   * - ``s_axis_tvalid``
     - +35.3
     - +44.6
   * - detector inputs
     - +238.6
     - +214.1
   * - detector outputs
     - +274.8
     - +248.1
   * - SRAM read
     - +272.1
     - +308.3
   * - SRAM write
     - +141.1
     - +153.5
   * - global-route wire length
     - 719,401 um
     - 669,970 um

Global routing had no overflow. The router counted 304 gcell edges over the
adjusted capacity by 310 tracks before repair and 185 by 194 at the end, all
with free tracks (A0: 27 by 28 and 24 by 24). Binned by 20 x 10 um, all but
one of the 170 edges of the final report lie between x = 120 and 180 um and
y = 80 and 100 um: the first rows of the band, straight above the detector
pins and the middle channels, where the port buffers were packed and the
channels' read data turn towards the detector port. The placement congestion
map shows the same line (``runs/excerpts/first_2to1_congestion.png``).

The ``s_axis_tvalid`` enable tree is not longer than A0's at either stage
(+59.4 against +30.6 ps placed, +44.6 against +35.3 ps on global routes). The
worst path of A0 (the prefix network) is local to the logic and came out
better, and the SRAM read paths gained about 36 ps on global routes, as the
plan expected from the shorter run to the farthest channel.

Routed
------

The run went on to detailed routing (0 violations) and the final reports.
Setup at SS was +53.9 ps and hold at FF +8.7 ps over the 10 ps uncertainty,
but two results sent the outline and the pins back:

* utilization 52.8% (7,872 um2 of cells with 494.5 um2 of hold cells, and
  161.7 um2 of taps), over the 52.5% bound: the growth from the synthesized
  area with scan flops was 1.327, not A0's 1.26;
* 150.7 ps at ``input88858/A``, the buffer of ``det_req_beam[0]``: the
  port's own driver carries the 90 um across the row, and the route
  wandered through a channel on M4 to M6.

What changed next is in the run record of the derivative's closure
(``runs/route_2to1.rst``).

.. figure:: excerpts/first_2to1_place.png

   Run first-2to1 after placement: the SRAM row along the south edge, the
   logic in the band above it, the pins in their segments.
