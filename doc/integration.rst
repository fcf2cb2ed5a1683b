Integration notes
=================

Duduk-FHRX is delivered as a hardened block, ``fhrx``, for the accelerator's
top level, which places four copies, one for each 2x100GbE fronthaul port
pair. The block is a 440.64 x 112.32 um strip between the fronthaul parser on
its north edge and the beamspace detector on its south edge. Three deliveries
are made: A0 on the base targets, B0, the hold-and-transition ECO on the A0
database, and the 1228.8 MHz grade, the same block laid out again for a
``clk_core`` of 813 ps. This page gives what the top-level owner needs beyond
the port and register specification (Duduk-FHRX interface). Each figure names
the run that it comes from, and the run names are those of the table of runs.

Views
-----

``make views`` writes the hand-off views of each delivery from its routed
layout, A0 into ``build/fhrx/views/``, B0 into ``build/fhrx_b0/views/`` and the
grade into ``build/fhrx_1228/views/``, with the same file names in all three.
It reads the layouts and never runs the flow.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - layout
     - ``fhrx.gds``
     - the routed layout's GDS, with each SRAM as the outline and pins of
       its LEF, because the kit has no SRAM layout
   * - abstract
     - ``fhrx.lef``
     - the routed database, pins and obstructions by layer
   * - netlist
     - ``fhrx.v``
     - the routed netlist, with scan chains and clock, hold and repair
       buffers
   * - parasitics
     - ``fhrx_ss.spef``, ``fhrx_tt.spef``, ``fhrx_ff.spef``
     - OpenROAD's extraction of the routed layout, as in the sign-off
   * - timing models
     - ``fhrx_ss.lib``, ``fhrx_tt.lib``, ``fhrx_ff.lib``
     - one session per corner, from the functional constraints of that
       corner without port drivers
   * - constraints
     - ``fhrx_func_ss.sdc``, ``fhrx_func_tt.sdc``, ``fhrx_func_ff.sdc``,
       ``fhrx_shift_ss.sdc``, ``fhrx_shift_tt.sdc``, ``fhrx_shift_ff.sdc``
     - the mode's constraints with the port budgets resolved for the corner

ASAP7 has one set of extraction rules, so the three parasitics files are the
same. The SRAM has a typical view only, so its arcs in the slow and fast views
are the typical ones with the constraints' 10% derate, and every figure on a
path through an SRAM is an estimate. ``make views-check`` times every corner
and mode of each delivery in plain OpenSTA, from the kit and SRAM Liberty,
the netlist, the corner's SPEF and the hand-off SDC, and fails when a worst
setup or hold slack differs from the sign-off's by more than 5 ps. In run
views-2 every corner and mode of both steppings agreed within 0.4 ps.

No view is committed, and make rebuilds them all from the layout, so the
sign-off's comparison of committed views with a fresh build (``[[rebuilt]]``)
has nothing to compare and does not apply.

What the top provides
~~~~~~~~~~~~~~~~~~~~~

The hand-off constraints stand alone and source no other file. Their port
budgets are numbers that count from the clock edge at the block's pin plus the
block's mean register clock arrival at that corner, the early mean for ``-min``
and the late mean for ``-max``. A top-level register whose clock arrives at
that mean therefore sees the whole budget of the port timing table below, for
example 360 ps for an ingress input. Each file's header gives its means, which
are the same for A0 and B0.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` early
     - ``clk_core`` late
     - ``clk_cfg`` early
     - ``clk_cfg`` late
     - Run
   * - SS
     - 262.6 ps
     - 306.6 ps
     - 270.9 ps
     - 308.6 ps
     - views-2
   * - TT
     - 192.3 ps
     - 223.2 ps
     - 200.5 ps
     - 227.7 ps
     - views-2
   * - FF
     - 152.3 ps
     - 175.9 ps
     - 159.1 ps
     - 180.0 ps
     - views-2

The top must provide the following itself:

- Port drivers and loads. The hand-off constraints assume a
  ``BUFx2_ASAP7_75t_R`` driver and 5 fF on every port, as the block was
  closed. The timing models carry no driver, so the top's own constraints set
  the driver and load that each port really sees.
- One corner per session. The three timing models all define the cell
  ``fhrx``, so a session reads exactly one of them.
- Shift timing with the clock gates opened. In plain OpenSTA the shift mode
  leaves 8,188 endpoints untimed behind the kit's clock gate (run views-2),
  because its Liberty ``when`` condition on ``ENA`` and ``SE`` stops the clock
  under case analysis. The sign-off times them. The top must time shift with
  that condition removed from its copy of the clock gate's Liberty.
- The paths between the two clocks. The timing models hold only the port
  arcs, so the crossings inside the block are not in them. The top keeps the
  two clocks within the skew budget below, or times the block flat from the
  netlist and SPEF.

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two, with each rising edge of
``clk_cfg`` on a rising edge of ``clk_core``. The block times the two as one
family, and the crossings between them are ordinary timed paths. In scan shift
both clock ports run from the tester clock at 100 MHz, and ``scan_en`` is high.
There are few crossings: five counter-clear samples from ``clk_cfg`` into
``clk_core``, the 32 read-data flops that sample a counter or ``STATUS`` from
``clk_core`` into ``clk_cfg``, and the scan lockup latches where a chain
changes clock. The two trees inside the block are built to the same mean
insertion delay, and the measured means differ by 2.4 ps at SS and 3.9 ps at
FF, with ``clk_core`` the earlier, on the layout of run signoff-6.

A skew at the pins moves the crossings' slacks one for one. When ``clk_cfg``
reaches its pin d later than ``clk_core``, the setup slack of the paths into
``clk_core`` and the hold slack of the paths into ``clk_cfg`` both lose d.
When it is d earlier, the other two lose d. We measured the worst slack of the
register-to-register paths in each direction in a plain OpenSTA session on the
routed netlist and the sign-off's extraction, with the modes' own
constraints.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - ``clk_cfg`` to ``clk_core``
     - setup
     - 667.2 ps
     - 763.1 ps
     - 667.2 ps
     - 763.1 ps
   * - ``clk_cfg`` to ``clk_core``
     - hold
     - 74.5 ps
     - 36.3 ps
     - 69.5 ps
     - 31.3 ps
   * - ``clk_core`` to ``clk_cfg``
     - setup
     - 305.8 ps
     - 364.2 ps
     - 305.8 ps
     - 364.2 ps
   * - ``clk_core`` to ``clk_cfg``
     - hold
     - 67.9 ps
     - 26.9 ps
     - 64.9 ps
     - 23.7 ps

The A0 figures are of run signoff-6 and the B0 figures of run eco-b0-3, and a
session on the hand-off views of run views-2 gives the same figures. The
tightest is the hold of a counter sampled into ``s_axil_rdata`` at FF, which a
late ``clk_cfg`` takes away. It is 23.7 ps in B0, whose hold uncertainty is 5
ps larger, and 26.9 ps in A0. We keep 5 ps of it back, the difference that the
views check allows between the views and the sign-off, and round down, so the
budget is 18 ps for both steppings. ``clk_core`` and ``clk_cfg`` must reach the
block's pins within 18 ps of each other, either way, at every corner. The two
clock pins are 4.5 um apart on the north edge (Pin map below), so the top can
end both trees at one point with matched wires. The same budget serves scan
shift, because a hold check does not depend on the period and shift setup has
microseconds to spare.

Port timing
-----------

Every port is registered inside the block, and every budget counts from the
mean clock arrival at the block's registers, as above.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - north
     - 360 ps
     - ``s_axis_tready`` 400 ps
   * - ``det_*``
     - south
     - 405 ps
     - 360 ps
   * - ``s_axil_*``
     - west
     - 900 ps of ``clk_cfg``
     - 900 ps of ``clk_cfg``
   * - ``rst_core_n``, ``rst_cfg_n``
     - north
     - half a period of their own clock
     -
   * - ``scan_*``
     - west
     - 30% of the shift period
     - 30% of the shift period

Resets
------

Both resets are active low and synchronous to their own clock, and each clears
its own domain alone. The clocks must run while a reset is low. A reset takes
effect when a rising edge of its clock samples it low, so the shortest reset
is low across one rising edge, which for ``rst_cfg_n`` is two ``clk_core``
cycles when the top's reset logic runs on ``clk_core``. The top drives each
reset from a flop of its own clock, within half a period.

.. list-table::
   :header-rows: 1

   * - Reset
     - The top must
     - Lost
     - Kept
   * - ``rst_core_n``
     - reset the detector with it, or make the detector drop its tile and
       every request not yet answered
     - a section partly received, tiles ready or held, records in flight,
       responses to accepted requests, every counter
     - the register slave and its transactions
   * - ``rst_cfg_n``
     - reset the AXI4-Lite master with it, or make the master give up a
       transaction whose response has not come
     - a transaction without its response, and possibly a counter clear
       accepted before the reset
     - the whole core domain, which keeps receiving sections and counting

The two resets need no order. At power-up both are held low together for at
least one ``clk_cfg`` edge and can be released in either order. After a
reset port returns high, the ports accept transfers from the first cycle. The
parser needs no reset when the core is reset, as the next section shows.

Parser contract
---------------

The fronthaul parser sends each section as the interface specification gives
it (Section format) and marks its first mask beat with the section-start bit,
``s_axis_tuser[26]``. The bit is valid on every beat. It must be high on the
first mask beat and low on every other beat, the second mask beat and the
payload included. The block reads the section ID, symbol and start PRB
(``s_axis_tuser[25:0]``) on the start beat alone, so the parser may hold them
over the section or let them change. A parser that holds the whole of
``s_axis_tuser`` over a section, as it could before the start bit was added,
must clear bit 26 after the first beat, or every beat starts a new, malformed
section. With the start bit ``s_axis_tuser`` is 27 bits wide, and
``det_tile_tag`` stays 26 bits.

The parser must keep ``tvalid`` and its beat, ``tlast`` and ``tuser``
included, until the beat is accepted, as AXI4-Stream requires. The block finds
sections by the start bit alone, and this is what lets it recover without a
reset of the parser:

- after a core reset, the beats of a section that the reset cut are accepted
  and discarded up to the next start beat, and that start beat begins a whole
  section;
- a parser that abandons a section and starts the next one with a start beat
  loses only the abandoned section, which counts as malformed;
- a section that ends at an early ``tlast`` is malformed, and the beats after
  it are discarded up to the next start beat.

A start beat that also carries ``tlast`` is a section of one beat, and is
malformed.

Discard counter
---------------

``DISCARD_COUNT`` (offset 0x020) counts the beats accepted and discarded while
the block waited for a start beat, after a core reset or after the end of a
section. It lives on ``clk_core`` like the other counters, saturates at
0xFFFFFFFF, is cleared by any write and by ``rst_core_n``. With a parser that
keeps to the contract it reads zero, except after a core reset that cut a
section, so a count that grows without core resets points at the parser.

.. list-table::
   :header-rows: 1

   * - Event
     - ``DISCARD_COUNT``
     - ``MALFORMED_COUNT``
   * - core reset with the last two payload beats of a section still held by
       the parser
     - 2
     - 0
   * - core reset between two sections
     - 0
     - 0
   * - section abandoned, next start beat sent
     - 0
     - 1
   * - early ``tlast``, then three beats before the next start beat
     - 3
     - 1
   * - long section, beats after the expected last beat up to its ``tlast``
     - 0
     - 1

The beats of a long section after its expected last beat belong to that
malformed section, so they are not counted as discarded.

Section pacing
--------------

The block holds at most two sections, one in each half of the grid, and a
section takes a half only when the half is free. In steady state it takes
exactly one section for each tile that the detector reads, whatever the masks.
A tile is read in 512 cycles at one request per cycle, and with the read
latency and the release turnaround the block takes at most one section for
every 520 cycles of detector reading, plus the detector's own delay in issuing
requests and the release (Timing of a tile, in the interface specification).

At the 2x100GbE line rate a section with every beam active arrives every 637
cycles and never waits. Full sections offered back to back wait for a half,
and the ``backtoback`` run of the testbench measured a wait of 76 cycles at
most (run release-1). Sparse sections are short but take as long to read, so at
the line rate they can arrive faster than the detector drains them. A start
beat offered just after the previous section was taken can wait for a half for
a whole tile read, and the tile's ready delay of up to 10 cycles, with
``s_axis_tready`` low all that time. The parser therefore paces sections to
one per tile read, about 470 ns at 520 cycles, and sizes its buffer for that
wait, not for the section length.

Pin map
-------

The pins are frozen at those of the A0 layout first handed off (run
signoff-4), so a top that was floorplanned on that hand-off needs no change
at the block's edges. All 852 signal pins of that layout keep their places and
layers. The one new pin, the section-start bit ``s_axis_tuser[26]``, was placed
by the pin placer on the north edge, on M5 at 207.08 um, beside
``s_axis_tlast``. The M6 and M7 pin shapes come out 1 nm longer at one end
than in the earlier abstract, which a router will not notice but a comparison
of the two LEF files will show.

Positions are along the edge, from the die's west end for the north and south
edges and from its south end for the west edge. Signal pins sit on M5 and M7 on
the north and south edges and on M4 and M6 on the west edge. The east edge has
no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
   * - north
     - ``s_axis_tdata``
     - 256
     - M5, M7
     - 170.03 to 214.29 um
   * - north
     - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - 30
     - M5, M7
     - 192.78 to 207.25 um
   * - north
     - ``clk_cfg``, ``rst_cfg_n``, ``rst_core_n``, ``clk_core``
     - 4
     - M5, M7
     - 216.34 to 220.82 um
   * - south
     - ``det_req_*``, ``det_tile_*``
     - 39
     - M5, M7
     - 184.24 to 205.74 um
   * - south
     - ``det_rsp_valid``
     - 1
     - M7
     - 205.46 um
   * - south
     - ``det_rsp_data``
     - 384
     - M5, M7
     - 158.70 to 195.09 um
   * - west
     - ``s_axil_*``
     - 106
     - M4, M6
     - 99.18 to 110.12 um
   * - west
     - ``scan_*``
     - 33
     - M4, M6
     - 2.19 to 15.12 um

All figures are from the routed layout of run signoff-6, and B0 has the same
pins. The supply pins are the M9 straps, 1.6 um wide and 108 um long across the
core, 32 of ``VDD`` from 12.29 to 430.79 um and 33 of ``VSS`` from 5.54 to
437.54 um, at a pitch of 13.5 um, which the top joins to its own grid. Signals
route on M1 to M7 inside the block, and M8 and M9 carry its power.

Power
-----

The block has one supply and one ground, at 0.7 V. The sign-off's power
figure is taken at TT on the testbench's ``workload`` run, with every beam
active at the line rate and the detector reading every record.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - clock network
     - 2.73 mW
     - signoff-6
   * - flops and latches
     - 6.02 mW
     - signoff-6
   * - logic
     - 9.54 mW
     - signoff-6
   * - SRAMs
     - 98.97 mW
     - signoff-6
   * - total
     - 117.26 mW
     - signoff-6

The SRAMs are 84% of the total. Their figure is an estimate: it is the
specification's 5 mW for each SRAM at full access, 60 mW for the twelve, on top
of 39.0 mW that the kit's SRAM model itself gives at the workload's activity.
Leakage is 1.6 mW of the total. Four blocks draw about 469 mW, or 670 mA
at 0.7 V.

Static drop
-----------

The specification's limit is 3% of the supply per rail, and in a hierarchy the
levels' drops add, so the top may spend on its own grid only what the block
leaves. The block's drop is measured by the sign-off at the workload's power,
from ideal supplies at its M9 pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block
     - Left to the top
     - Run
   * - ``VDD``
     - 3% (21 mV)
     - 0.98% (6.9 mV)
     - 2.0% (14.1 mV)
     - release-1
   * - ``VSS``
     - 3% (21 mV)
     - 0.76% (5.3 mV)
     - 2.2% (15.7 mV)
     - release-1

The top's drop counts from its supply to the block's M9 pins, with all four
blocks drawing their workload power and every strap of the block joined.

B0
--

B0 is the A0 layout with an ECO of hold and transition repair for the revised
clock-jitter and aging guidance. Its pins, abstract, clock trees, SRAMs and
scan order are those of A0, so the top's floorplan and grid do not change, and
its views have the same names in ``build/fhrx_b0/views/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - data transition limit
     - 120 ps
     - 90 ps
   * - worst setup slack, SS
     - 42.9 ps
     - 42.9 ps
   * - worst hold slack, FF, at the stepping's uncertainty
     - 14.1 ps
     - 9.1 ps
   * - worst data transition, SS
     - 93.2 ps
     - 84.8 ps
   * - cells changed by the ECO
     -
     - 12 added, 6 of them for hold, and 3 resized, none moved
   * - power on the workload
     - 117.26 mW
     - 117.26 mW
   * - static drop, ``VDD``
     - 0.98%
     - 0.98%
   * - clock skew budget at the pins
     - 18 ps
     - 18 ps

The A0 figures are of run signoff-6 and the B0 figures of run eco-b0-3, except
the static drop, which is of run release-1.

A top that integrates B0 reads B0's views and times the block with B0's
hand-off constraints, which carry the 10 ps hold uncertainty and the 90 ps
transition limit.

The 1228.8 MHz grade
--------------------

The grade is the same block for a top that runs ``clk_core`` at 10 x 122.88
MHz. It has A0's outline, SRAM places, supply straps, pins and function, but
its own synthesis and layout, so its netlist, clock trees, scan order,
parasitics and timing models are its own. ``make views`` writes its views into
``build/fhrx_1228/views/`` with the same file names as A0's, and
``make views-check-1228`` compares them with the grade's sign-off as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - Grade
   * - ``clk_core`` period
     - 904 ps
     - 813 ps
   * - ``clk_cfg`` period
     - 1,808 ps
     - 1,626 ps, still ``clk_core`` / 2 and edge-aligned
   * - port budgets
     - Port timing table
     - the same in ps
   * - hold uncertainty
     - 5 ps
     - 10 ps, as B0
   * - data transition limit
     - 120 ps
     - 90 ps, as B0
   * - clock skew budget at the pins
     - 18 ps
     - 12 ps
   * - worst setup slack, SS
     - 42.9 ps
     - 48.8 ps
   * - worst hold slack, FF, at the delivery's uncertainty
     - 14.1 ps
     - 6.3 ps
   * - worst data transition, SS
     - 93.2 ps
     - 84.4 ps

The A0 figures are of run signoff-6 and the grade's of run signoff-1228-3,
the full sign-off of the grade's layout (route-1228-15).
The port delays of the neighbours stay as they are in ps, so the parser and
the detector need no change, but each port's share of the shorter cycle is
smaller. The hand-off constraints of the grade carry its own mean register
clock arrivals in their headers, which differ from A0's, and the 10 ps hold
uncertainty and 90 ps transition limit.

All 853 signal pins are at A0's places, on A0's layers and with A0's shapes,
the section-start bit ``s_axis_tuser[26]`` included, so a top floorplanned on
A0 needs no change at the block's edges.

Clock delivery
~~~~~~~~~~~~~~

The grade has the same crossings as A0 (five counter-clear samples into
``clk_core``, 32 read-data flops into ``clk_cfg`` and the scan lockup latches),
timed at one core period. We measured them as for A0, in a plain OpenSTA
session on the grade's routed netlist and the sign-off's extraction of run
signoff-1228-3, with the grade's functional constraints.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - SS
     - FF
   * - ``clk_cfg`` to ``clk_core``
     - setup
     - 596.0 ps
     - 686.8 ps
   * - ``clk_cfg`` to ``clk_core``
     - hold
     - 51.7 ps
     - 17.9 ps
   * - ``clk_core`` to ``clk_cfg``
     - setup
     - 263.6 ps
     - 321.5 ps
   * - ``clk_core`` to ``clk_cfg``
     - hold
     - 60.8 ps
     - 24.7 ps

The tightest is the hold of a counter clear sampled into ``clk_core`` at FF
(``clear_request[0]`` into ``clear_sample[0]``), 17.9 ps with the grade's
10 ps hold uncertainty, which a ``clk_cfg`` earlier than ``clk_core`` takes
away. In A0 and B0 it was the read-data sample in the other direction, and
here that one follows at 24.7 ps. Less the 5 ps that the views check allows,
rounded down, the budget is 12 ps: ``clk_core`` and ``clk_cfg`` must reach the
grade's pins within 12 ps of each other, either way, at every corner. This is
6 ps tighter than for A0 and B0. Inside the block the grade's two trees end
with mean arrivals 5.4 ps apart at SS and 2.7 ps at FF, ``clk_cfg`` the
earlier, in run signoff-1228-3.

Port timing
~~~~~~~~~~~

Every port keeps its A0 budget in ps. The worst slack of each group with those
budgets was measured in the same sessions as the crossings, and where the
sign-off's own reports hold the same path they agree within 1 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, SS
     - Hold, FF
   * - ``s_axis_*`` inputs
     - 360 ps in
     - 142.1 ps
     - 10.2 ps
   * - ``s_axis_tready``
     - 400 ps out
     - 247.7 ps
     - 50.3 ps
   * - ``det_*`` inputs
     - 405 ps in
     - 95.7 ps
     - 18.1 ps
   * - ``det_*`` outputs
     - 360 ps out
     - 203.4 ps
     - 48.1 ps
   * - ``s_axil_*`` inputs
     - 900 ps in, of ``clk_cfg``
     - 363.2 ps
     - 44.8 ps
   * - ``s_axil_*`` outputs
     - 900 ps out, of ``clk_cfg``
     - 395.9 ps
     - 98.0 ps
   * - ``rst_core_n``, ``rst_cfg_n``
     - half a period of their own clock
     - 144.4 ps
     - 13.0 ps

All figures are of run signoff-1228-3. In the grade ``s_axis_tvalid`` no
longer enables the 568 data flops of the ingress skid buffer, so its worst
path is the one into the ready flop, one flop and a wire like the other
ports. The tightest setup is the tile release into ``det_tile_ready``, and
the tightest hold a data bit into its skid flop (``s_axis_tdata[186]``),
10.2 ps with the 10 ps uncertainty.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The grade draws more for two reasons: every toggle happens 10/9 as often, and
the specification's SRAM figure rises with it to 5.6 mW for each SRAM at full
access. Its power is taken as for A0, at TT on the ``workload`` run.

.. list-table::
   :header-rows: 1

   * - Part
     - A0
     - Grade
   * - clock network
     - 2.73 mW
     - 2.94 mW
   * - flops and latches
     - 6.02 mW
     - 6.64 mW
   * - logic
     - 9.54 mW
     - 11.90 mW
   * - SRAMs
     - 98.97 mW
     - 110.16 mW
   * - total
     - 117.26 mW
     - 131.64 mW

The SRAMs are 84% of the grade's total, and their figure is an estimate: 67.2
mW for the twelve at 5.6 mW each, on top of 43.0 mW that the kit's SRAM model
gives at the workload's activity. Leakage is 1.7 mW of the total. Four blocks
draw about 527 mW, or 752 mA at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block
     - Left to the top
   * - ``VDD``
     - 3% (21 mV)
     - 1.09% (7.6 mV)
     - 1.9% (13.4 mV)
   * - ``VSS``
     - 3% (21 mV)
     - 0.87% (6.1 mV)
     - 2.1% (14.9 mV)

The A0 power figures are of run signoff-6, and all of the grade's of run
signoff-1228-3. The grade's static drop is measured in the same way as A0's,
from ideal supplies at its M9 pins at the workload's power, and is about
0.1 point above A0's on ``VDD``, so the top's grid has that much less to
spend.

The 2:1 outline
---------------

The 2:1 outline is the same block for a top that places its unpackers side by
side along the parser row, each in a slot twice as wide as it is tall. The
parser still abuts the north edge and the detector the south edge. The
derivative has A0's synthesized netlist, function, ports, clocks, modes and
port budgets, and B0's hold uncertainty and transition limit. Its outline,
SRAM row, pins, supply straps, clock trees, scan order, parasitics and timing
models are its own. The twelve SRAMs stand in one row along the south edge,
and the logic sits in the band above them. ``make GRADE=2to1`` builds it in
``build/fhrx_2to1/``, ``make views`` writes its views into
``build/fhrx_2to1/views/`` with the same file names as A0's, and
``make views-check-2to1`` compares them with the derivative's sign-off as
above: 12 of 12 cases within 5 ps of signoff-2to1-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - 2:1 outline
   * - die
     - 440.64 x 112.32 um
     - 316.224 x 157.950 um
   * - ``clk_core`` period
     - 904 ps
     - 904 ps
   * - ``clk_cfg`` period
     - 1,808 ps
     - 1,808 ps, ``clk_core`` / 2 and edge-aligned
   * - port budgets
     - Port timing table
     - the same in ps
   * - hold uncertainty
     - 5 ps
     - 10 ps, as B0
   * - data transition limit
     - 120 ps
     - 90 ps, as B0
   * - clock skew budget at the pins
     - 18 ps
     - 18 ps
   * - worst setup slack, SS
     - 42.9 ps
     - 68.8 ps
   * - worst hold slack, FF, at the delivery's uncertainty
     - 14.1 ps
     - 8.5 ps
   * - worst data transition, SS
     - 93.2 ps
     - 86.7 ps

The A0 figures are of run signoff-6 and the derivative's of run
signoff-2to1-1, the full sign-off of its routed layout of run route-2to1-7
(DEF SHA-256 97fc4ac2b4f31721), whose DEF also gives the die. The worst setup path is again the mask table's ``read_select`` into
the prefix network, the worst hold path a scan input in the expand stage, and
the worst transition is at the pin ``det_rsp_data[150]``. The hand-off
constraints of the derivative carry its own mean register clock arrivals in
their headers, and the 10 ps hold uncertainty and 90 ps transition limit.
Nothing at the block's edges is A0's, so a top floorplanned on A0 places the
slot, its pins and its straps anew.

Pin map
~~~~~~~

The pins are the agreement with the neighbours. Every bus is in ascending bit
order, west to east on the north and south edges and south to north on the
west edge, and the bits of one bus are contiguous. The ingress port and the
clocks and resets are in the middle of the north edge, the clocks and resets
1.152 um apart on M7. The detector's segment starts in the middle of the
channel of group 0, word 2, with the detector's inputs first. The register and
scan ports stand on the west edge just above the SRAM row. The east edge has
no pins.

Positions are pin centres, from the die's west end on the north and south
edges and from its south end on the west edge, From for the lowest bit and To
for the highest. A bus alternates between the edge's two layers from its
lowest bit, which is on the first layer named, so each layer carries every
second bit at the pitch given. A dash stands where no layer carries two bits.
Along the edge a pin follows the one before it about every 0.096 um on the
north and west edges and every 0.192 um on the south edge, where the
detector's nets cross the SRAM row.

The table below was generated by ``doc/pin_table_2to1.py`` from the routed
DEF of run signoff-2to1-1 (``build/fhrx_2to1/6_final.def``). The script stops
with an error when a bus is split or out of ascending bit order along its
edge, so a table regenerated from a later layout is also a check of the
agreement.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Bits
     - From (um)
     - To (um)
     - Layers
     - Pitch on a layer (um)
   * - north
     - ``s_axis_tdata``
     - 256
     - 130.764
     - 155.216
     - M5, M7
     - 0.192
   * - north
     - ``clk_core``
     - 1
     - 156.368
     - 156.368
     - M7
     - -
   * - north
     - ``clk_cfg``
     - 1
     - 157.520
     - 157.520
     - M7
     - -
   * - north
     - ``rst_core_n``
     - 1
     - 158.672
     - 158.672
     - M7
     - -
   * - north
     - ``rst_cfg_n``
     - 1
     - 159.824
     - 159.824
     - M7
     - -
   * - north
     - ``s_axis_tuser``
     - 27
     - 161.004
     - 163.500
     - M5, M7
     - 0.192
   * - north
     - ``s_axis_tlast``
     - 1
     - 163.600
     - 163.600
     - M7
     - -
   * - north
     - ``s_axis_tvalid``
     - 1
     - 163.692
     - 163.692
     - M5
     - -
   * - north
     - ``s_axis_tready``
     - 1
     - 163.792
     - 163.792
     - M7
     - -
   * - south
     - ``det_tile_release``
     - 1
     - 128.940
     - 128.940
     - M5
     - -
   * - south
     - ``det_req_valid``
     - 1
     - 129.168
     - 129.168
     - M7
     - -
   * - south
     - ``det_req_beam``
     - 6
     - 129.324
     - 130.320
     - M5, M7
     - 0.384
   * - south
     - ``det_req_prb``
     - 3
     - 130.476
     - 130.860
     - M5, M7
     - 0.384
   * - south
     - ``det_req_ready``
     - 1
     - 131.088
     - 131.088
     - M7
     - -
   * - south
     - ``det_tile_ready``
     - 1
     - 131.244
     - 131.244
     - M5
     - -
   * - south
     - ``det_tile_tag``
     - 26
     - 131.472
     - 136.236
     - M7, M5
     - 0.384
   * - south
     - ``det_rsp_valid``
     - 1
     - 136.464
     - 136.464
     - M7
     - -
   * - south
     - ``det_rsp_data``
     - 384
     - 136.620
     - 210.192
     - M5, M7
     - 0.384
   * - west
     - ``scan_en``
     - 1
     - 88.332
     - 88.332
     - M4
     - -
   * - west
     - ``scan_in``
     - 16
     - 88.400
     - 89.868
     - M6, M4
     - 0.192
   * - west
     - ``scan_out``
     - 16
     - 89.936
     - 91.404
     - M6, M4
     - 0.192
   * - west
     - ``s_axil_awvalid``
     - 1
     - 91.472
     - 91.472
     - M6
     - -
   * - west
     - ``s_axil_awready``
     - 1
     - 91.596
     - 91.596
     - M4
     - -
   * - west
     - ``s_axil_awaddr``
     - 12
     - 91.664
     - 92.748
     - M6, M4
     - 0.192
   * - west
     - ``s_axil_wvalid``
     - 1
     - 92.816
     - 92.816
     - M6
     - -
   * - west
     - ``s_axil_wready``
     - 1
     - 92.940
     - 92.940
     - M4
     - -
   * - west
     - ``s_axil_wdata``
     - 32
     - 93.008
     - 96.012
     - M6, M4
     - 0.192
   * - west
     - ``s_axil_wstrb``
     - 4
     - 96.080
     - 96.396
     - M6, M4
     - 0.192
   * - west
     - ``s_axil_bvalid``
     - 1
     - 96.464
     - 96.464
     - M6
     - -
   * - west
     - ``s_axil_bready``
     - 1
     - 96.588
     - 96.588
     - M4
     - -
   * - west
     - ``s_axil_bresp``
     - 2
     - 96.656
     - 96.780
     - M6, M4
     - -
   * - west
     - ``s_axil_arvalid``
     - 1
     - 96.848
     - 96.848
     - M6
     - -
   * - west
     - ``s_axil_arready``
     - 1
     - 96.972
     - 96.972
     - M4
     - -
   * - west
     - ``s_axil_araddr``
     - 12
     - 97.040
     - 98.124
     - M6, M4
     - 0.192
   * - west
     - ``s_axil_rvalid``
     - 1
     - 98.192
     - 98.192
     - M6
     - -
   * - west
     - ``s_axil_rready``
     - 1
     - 98.316
     - 98.316
     - M4
     - -
   * - west
     - ``s_axil_rdata``
     - 32
     - 98.384
     - 101.388
     - M6, M4
     - 0.192
   * - west
     - ``s_axil_rresp``
     - 2
     - 101.456
     - 101.580
     - M6, M4
     - -

The supply pins are the M9 straps, 1.6 um wide and 153.648 um long, from
2.151 to 155.799 um above the die's south edge: 23 of ``VDD`` from 12.36 to
311.56 um and 23 of ``VSS`` from 5.56 to 304.76 um, at a pitch of 13.6 um,
which the top joins to its own grid. They are read from the pins of the same
DEF. Signals route on M1 to M7 inside the block, and M8 and M9 carry its
power.

Clock delivery
~~~~~~~~~~~~~~

The derivative has the same crossings as A0 (five counter-clear samples into
``clk_core``, 32 read-data flops into ``clk_cfg`` and the scan lockup
latches), timed at one core period. We measured them as for A0, in a plain
OpenSTA session on the derivative's routed netlist and the sign-off's
extraction of run signoff-2to1-1, with the derivative's functional
constraints. The session is ``doc/delivery_2to1.tcl``, one run per corner,
and it also prints the tree means and the port figures below.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check
     - SS
     - FF
   * - ``clk_cfg`` to ``clk_core``
     - setup
     - 659.7 ps
     - 756.9 ps
   * - ``clk_cfg`` to ``clk_core``
     - hold
     - 49.8 ps
     - 23.0 ps
   * - ``clk_core`` to ``clk_cfg``
     - setup
     - 159.9 ps
     - 296.5 ps
   * - ``clk_core`` to ``clk_cfg``
     - hold
     - 69.8 ps
     - 23.2 ps

The tightest is the hold of a counter clear sampled into ``clk_core`` at FF
(``clear_request[1]`` into ``clear_sample[1]``), 23.0 ps with the 10 ps hold
uncertainty, which a ``clk_cfg`` earlier than ``clk_core`` takes away. The
read-data sample in the other direction (``discard_count[8]`` into
``s_axil_rdata[8]``) follows at 23.2 ps and is taken away by a late
``clk_cfg``. Less the 5 ps that the views check allows, rounded down, the
budget is 18 ps: ``clk_core`` and ``clk_cfg`` must reach the derivative's pins
within 18 ps of each other, either way, at every corner, as for A0 and B0.
The lowest setup figure, 159.9 ps at SS, is a scan lockup latch
(``scan_lockup_0_0``) into the scan input of a flop of the register block,
which the functional constraints time too, and it is far from that budget.

Inside the block the two trees end with mean register arrivals 7.0 ps apart at
SS, ``clk_cfg`` the earlier, and 2.7 ps apart at FF, ``clk_core`` the earlier.
These are the project's own clock check (``make GRADE=2to1 clock-trees``) on
the flow's extraction of the layout of run signoff-2to1-1. On the sign-off's
extraction the session above gives 5.6 ps at SS and 4.0 ps at FF, the same way
round.

Port timing
~~~~~~~~~~~

Every port keeps its A0 budget in ps. The worst slack of each group with those
budgets was measured in the same sessions as the crossings.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Setup, SS
     - Hold, FF
   * - ``s_axis_*`` inputs
     - 360 ps in
     - 68.7 ps
     - 15.1 ps
   * - ``s_axis_tready``
     - 400 ps out
     - 330.6 ps
     - 53.4 ps
   * - ``det_*`` inputs
     - 405 ps in
     - 237.3 ps
     - 20.9 ps
   * - ``det_*`` outputs
     - 360 ps out
     - 201.6 ps
     - 56.1 ps
   * - ``s_axil_*`` inputs
     - 900 ps in, of ``clk_cfg``
     - 619.3 ps
     - 9.7 ps
   * - ``s_axil_*`` outputs
     - 900 ps out, of ``clk_cfg``
     - 740.8 ps
     - 39.9 ps
   * - ``rst_core_n``, ``rst_cfg_n``
     - half a period of their own clock
     - 180.2 ps
     - 23.8 ps

All figures are of run signoff-2to1-1. The derivative has A0's RTL, in which
``s_axis_tvalid`` enables every skid-buffer flop, so the tightest setup is
that enable path (into ``skid_data[251]``), as in A0. The tightest hold is
``s_axil_rready`` into the ``s_axil_rvalid`` flop, 9.7 ps beyond the 10 ps
uncertainty.

The constraints count each budget from the one register whose clock arrival
is nearest the mean. A plain OpenSTA session also counts the SRAMs' clock pins
into that mean, which the sign-off leaves out, and so takes another register
of ``clk_core`` as the reference, whose late arrival at SS is 2.6 ps later.
The SS setup figures of the ``clk_core`` ports therefore differ from the
sign-off's by 2.6 ps, lower for the inputs and higher for the outputs. The
sign-off has 71.3 ps for ``s_axis_tvalid`` into ``skid_data[251]`` and 199.0
ps for ``det_rsp_data[248]``. The hold figures at FF and the ``clk_cfg``
figures agree with the sign-off's own reports within 0.4 ps wherever they
hold the same path.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

The derivative runs A0's netlist at A0's clocks on the same workload, so it
draws about what A0 draws. Its power is taken as for A0, at TT on the
``workload`` run, with 5 mW for each SRAM at full access.

.. list-table::
   :header-rows: 1

   * - Part
     - A0
     - 2:1 outline
   * - clock network
     - 2.73 mW
     - 2.80 mW
   * - flops and latches
     - 6.02 mW
     - 5.94 mW
   * - logic
     - 9.54 mW
     - 10.87 mW
   * - SRAMs
     - 98.97 mW
     - 98.43 mW
   * - total
     - 117.26 mW
     - 118.04 mW

The SRAMs are 83% of the derivative's total, and their figure is an estimate:
60 mW for the twelve at 5 mW each, on top of 38.4 mW that the kit's SRAM model
gives at the workload's activity. Leakage is 1.6 mW of the total. Each block
draws about 169 mA at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block
     - Left to the top
   * - ``VDD``
     - 3% (21 mV)
     - 1.10% (7.7 mV)
     - 1.9% (13.3 mV)
   * - ``VSS``
     - 3% (21 mV)
     - 1.26% (8.8 mV)
     - 1.7% (12.2 mV)

The A0 power figures are of run signoff-6, and all of the derivative's of run
signoff-2to1-1. The derivative's static drop is measured in the same way as
A0's, from ideal supplies at its 23 ``VDD`` and 23 ``VSS`` straps at the
workload's power. The worst point of each rail lies at the top of the SRAM
row, 136.0 um from the die's west end for ``VDD`` and 157.7 um for ``VSS``.
The drop is 0.1 point above A0's (run release-1) on ``VDD`` and 0.5 point
above it on ``VSS``, so the top's grid has that much less to spend.

Where each rail's worst point sits was read from the drop folder of run
signoff-2to1-1 with ``doc/drop_hotspots.py``, which sums the cell power that
the sign-off handed its drop solver in squares about a point (SRAMs left
out). In A0 (run release-3) the worst ``VDD`` point is an SRAM's own pin. In
the derivative neither is: both lie in the standard cells at the top of the
row near the die's centre, where the SRAMs' clock buffers, slew buffers and
the detector's fixed output buffers gather.

.. list-table::
   :header-rows: 1

   * - 20 um square about
     - Cell power
     - Of it, output buffers
     - Density
   * - the ``VDD`` worst point (135.9, 86.1 um)
     - 0.741 mW
     - 0.119 mW
     - 1.85 W/mm2
   * - the ``VSS`` worst point (157.7, 87.5 um)
     - 0.829 mW
     - 0.271 mW
     - 2.07 W/mm2
   * - the band at (80, 120 um)
     - 0.066 mW
     - none
     - 0.16 W/mm2
   * - the band at (240, 120 um)
     - 0.290 mW
     - none
     - 0.73 W/mm2

So the derivative's drop follows that cluster of cells, not the SRAMs. Why ``VSS``
reads 1.1 mV more than ``VDD`` there was not settled: the square about the
``VSS`` point holds more of the output buffers, and the two rails' straps
stand 6.8 um apart, which was not varied.

The C0 stepping
---------------

The C0 stepping is B0 with symmetric saturation. Its outline, pins, SRAMs,
clock trees, scan order and the place of every B0 cell are B0's, and the
change is a base-layer ECO on B0's routed layout, built in ``build/fhrx_c0/``.
For the detector the only difference is the value range at ``det_rsp_data``:
every I and Q value lies between -32767 (0x8001) and 32767 (0x7FFF), so its
negation and the conjugate of every sample fit in 16 bits. 0x8000 never
appears.

.. list-table::
   :header-rows: 1

   * - Product m * 2^e of a mantissa
     - Value at ``det_rsp_data``, B0
     - Value at ``det_rsp_data``, C0
     - Counted in ``SAT_COUNT``, C0
   * - above 32767
     - 0x7FFF
     - 0x7FFF
     - yes
   * - exactly -32768 (m = -2^(15-e), e from 7 to 15)
     - 0x8000
     - 0x8001
     - yes (B0: no)
   * - below -32768
     - 0x8000
     - 0x8001
     - yes
   * - -32767 to 32767
     - the product
     - the product
     - no

A record counts once in ``SAT_COUNT`` when any of its 24 values was clamped
by this rule, at most 5 cycles after its last beat is accepted. For example, a
record with e = 7 and an I mantissa of -256 gives 0x8001 where B0 gives
0x8000, and counts once where B0 does not count it. A detector that saturated
the conjugate of 0x8000 itself can drop that step for C0; one that reads
``SAT_COUNT`` as a measure of overload sees the nine exact -32768 cases of
every mantissa counted.

Clock delivery and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C0 keeps B0's clock trees, so its crossings and ports were measured as for
the other layouts, with ``doc/delivery_2to1.tcl`` in a plain OpenSTA session
on C0's routed netlist and the sign-off's extraction of run signoff-c0-1,
with B0's functional constraints, and the same on B0's netlist and the
extraction of run release-4 (``runs/excerpts/delivery_c0.txt``).

.. list-table::
   :header-rows: 1

   * - Paths or ports
     - Budget
     - B0, setup SS / hold FF
     - C0, setup SS / hold FF
   * - ``clk_cfg`` to ``clk_core``
     - one core period
     - 667.2 / 31.3 ps
     - 667.5 / 31.1 ps
   * - ``clk_core`` to ``clk_cfg``
     - one core period
     - 305.8 / 23.7 ps
     - 305.4 / 24.5 ps
   * - ``s_axis_*`` inputs
     - 360 ps in
     - 46.2 / 14.9 ps
     - 46.1 / 15.7 ps
   * - ``s_axis_tready``
     - 400 ps out
     - 343.1 / 49.7 ps
     - 343.2 / 48.8 ps
   * - ``det_*`` inputs
     - 405 ps in
     - 222.4 / 18.7 ps
     - 222.3 / 19.6 ps
   * - ``det_*`` outputs
     - 360 ps out
     - 320.8 / 43.2 ps
     - 320.9 / 43.1 ps
   * - ``s_axil_*`` inputs
     - 900 ps in, of ``clk_cfg``
     - 561.3 / 28.0 ps
     - 561.3 / 28.0 ps
   * - ``s_axil_*`` outputs
     - 900 ps out, of ``clk_cfg``
     - 583.2 / 94.0 ps
     - 583.2 / 94.0 ps
   * - ``rst_core_n``, ``rst_cfg_n``
     - half a period of their own clock
     - 214.0 / 10.2 ps
     - 214.4 / 10.2 ps
   * - all paths
     -
     - 42.9 / 9.1 ps
     - 38.0 / 9.1 ps

Every port and crossing moves by less than 1.5 ps, so the 18 ps clock
delivery budget of A0 and B0 stands for C0: the tightest crossing is still
the read-data sample into ``clk_cfg`` at FF, 24.5 ps. The worst setup path
of the block is now a patch path, from the rotator's exponent into bit 0 of
a slot 1 value (``data1[224]``), at 38.0 ps, which the sign-off's timing
gives too.


Power and static drop
~~~~~~~~~~~~~~~~~~~~~

C0's power is taken as for A0, at TT on the ``workload`` run, with the
specification's 5 mW for each SRAM on top of the kit model's figure.

.. list-table::
   :header-rows: 1

   * - Part
     - B0 (release-4)
     - C0 (signoff-c0-1)
   * - clock network
     - 2.73 mW
     - 2.74 mW
   * - flops and latches
     - 6.02 mW
     - 6.05 mW
   * - logic
     - 9.54 mW
     - 10.05 mW
   * - SRAMs
     - 98.97 mW
     - 99.00 mW
   * - total
     - 117.26 mW
     - 117.84 mW

The patch's 1,156 cells add 0.5 mW of logic power, 0.5% of the block's.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - C0 block
     - Left to the top
   * - ``VDD``
     - 3% (21 mV)
     - 0.98% (6.89 mV), at an SRAM as in A0 and B0
     - 2.0% (14.1 mV)
   * - ``VSS``
     - 3% (21 mV)
     - 0.76% (5.31 mV)
     - 2.2% (15.7 mV)

Both rails' worst points are B0's, and each rail's drop rises by less than
0.03 mV.
