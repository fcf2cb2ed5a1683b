Duduk-FHRX plan
===============

Duduk-FHRX is the beamspace uplink fronthaul unpacker of the DU accelerator.
The accelerator has four of them, one for each 2x100GbE fronthaul port pair.
Each takes eCPRI section payloads from the fronthaul parser, expands every
active beam's block-floating-point record to 16-bit I/Q and writes it into a
ping-pong grid of twelve 256x128 SRAMs, from which the beamspace detector reads
one 384-bit record per cycle. It is one flat level, ``fhrx``, in ASAP7 at
1.10592 GHz. The ports, the section format and the registers are specified in
Duduk-FHRX interface; this page is the implementation and its budgets.

Data flow
---------

A section carries eight PRBs of 64 beams. Two mask beats lead it, and then one
224-bit record for each active beam, packed without gaps, so record k starts
at payload bit 224k, which is 32-bit lane (7k mod 8) of payload beat
floor(7k/8). With every beam active a section is 512 records, 448 payload beats
and 450 beats in all, or 1.143 records per beat.

The block turns that stream into a tile: 512 expanded records of 384 bits,
held in one half of the grid, with an active bitmap so that inactive beams
read as zeros. The detector then reads the tile by beam and PRB, one record per
cycle, and releases it.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``fhrx_ingress``
     - Two-entry skid buffer, so ``s_axis_tready`` is a flop. Section
       framing by the section-start bit: mask beats, payload beats, the
       expected length from the mask popcount, malformed-section detection
       and the discarding of beats while a start beat is awaited.
   * - mask table
     - ``fhrx_mask_table``
     - Two section buffers of 8 x 64 mask bits in flops. One feeds the
       cursor while the other loads the next section.
   * - prefix network
     - ``fhrx_prefix``
     - Per-PRB 64-way prefix popcount in at most two stages, which gives
       every active beam its index within its PRB.
   * - beam cursor
     - ``fhrx_cursor``
     - A 7-bit index within the PRB that advances by two and is compared
       against every beam's prefix count. Emits the next two active beams
       each cycle, crossing PRB ends and skipping empty PRBs.
   * - join queue
     - ``fhrx_join_queue``
     - Holds the cursor's (beam, PRB) pairs until the records they belong to
       arrive, and passes an entry through in the cycle it is written.
   * - window rotator
     - ``fhrx_window``
     - Three-beat window of 24 lanes. Selects 14 lanes at a lane offset of 0
       to 7, so two records leave each cycle through 8:1 lane muxes.
   * - expand
     - ``fhrx_expand``
     - 48 shift-and-saturate lanes and the saturation flag of each record.
   * - scatter
     - ``fhrx_scatter``
     - Bank group, address and half of each record. One write per group per
       cycle, oldest candidate first. Drives the registered write bus of
       each group.
   * - replay buffer
     - ``fhrx_replay``
     - ``REPLAY_DEPTH`` expanded records that lost their group, each with its
       half and address. Entries outrank new records.
   * - grid
     - ``fhrx_grid``
     - Twelve ``fhrx_sram`` wrappers, the two 512-bit active bitmaps, read
       select and zero fill.
   * - tile control
     - ``fhrx_tile_ctrl``
     - Ownership of the two halves and the tile handshakes.
   * - detector port
     - ``fhrx_det_port``
     - Registered request and fixed-latency response.
   * - counters
     - ``fhrx_counters``
     - Saturation, stall, malformed-section, section and discard counters on
       ``clk_core``, each with its own clear and near-full flag.
   * - registers
     - ``fhrx_regs``
     - AXI4-Lite slave on ``clk_cfg``, geometry, status and counters.
   * - wrappers
     - ``fhrx_sram``, ``fhrx_clock_gate``
     - ``fakeram_256x128`` and the kit's integrated clock gate.

The front of the pipeline, from ingress to expand, sits in ``fhrx_unpack``.
Its two streams meet at the join: the cursor gives the k-th active (beam, PRB)
of the section from the masks alone, and the window gives the k-th record from
the payload alone, because record positions do not depend on the masks. Both
streams are in order, so the join pairs them without a record index.

Section framing
~~~~~~~~~~~~~~~

The framer in ``fhrx_ingress`` reads the section-start bit,
``s_axis_tuser[26]``, from the head flop of the skid buffer. Its states are
MASK0, MASK1, PAYLOAD, CHECK and DRAIN. MASK0 is entered from a core reset and
after every section. There a beat without the start bit is taken and dropped,
and a start beat waits for a free half, binds and becomes mask beat 0. In MASK1
and PAYLOAD a start beat is not taken. It ends the open section as malformed
and stays in the head flop while the framer drains (DRAIN) exactly as after an
early tlast. The framer then returns to MASK0 and takes it as the next
section's mask beat 0. A long section stays in PAYLOAD after its expected last
beat and takes the beats up to its tlast or up to the next start beat, and no
record comes of them. A start beat ends the tail even when it has tlast, and
then is a one-beat section of its own.

N is summed from the mask table's PRB counts and registered two edges after
mask beat 1. A tlast on the payload beat directly after mask beat 1 is taken
before then and sends the framer to CHECK, where the length is compared. CHECK
takes no beat. When the section is well formed, and so has one active beam,
the input buffer fills for that cycle and ``s_axis_tready`` falls once. When
it was truncated, the drain that follows covers that cycle.

The window closes a section only on a forwarded beat with tlast, and the start
beat that cuts a section in PAYLOAD never reaches the window. The framer
therefore sends the window an end-of-section pulse on that abort, which closes
the section as tlast would: the whole records leave and a partial one is
dropped. Without it the window would stay open, the drain would never end and
``s_axis_tready`` would stay low. The pulse sets the window's last-beat flag,
and the window closes from that flag a cycle later, whereas the dropped tail of
a long section closes on the pulse itself. So the drain after a section cut at
a payload beat can take one cycle more than after a tail that a start beat
ended (interface specification, Flow control).

Each beat dropped in MASK0 is one event for ``fhrx_counters``, which counts it
on ``clk_core`` with its own clear bit and near-full flag, like the other
counters, and ``fhrx_regs`` maps the count as ``DISCARD_COUNT``. A counter on
``clk_cfg`` would miss every second event on consecutive core cycles, and
would survive a core reset.

The start bit adds at most one gate behind the head flop, and
``s_axis_tready`` stays a flop, so the ingress port budgets are unchanged. The
check adds no cycle and no stage to the record path, so the throughput and
latency figures below still hold.

Tile ownership
~~~~~~~~~~~~~~

Each half is free, filling, ready or held. A section binds to a free half when
its start beat leaves the skid buffer. When both halves are free it takes the
one bound less recently, half 0 first after a core reset. Until a half is
free, that beat waits there and ``s_axis_tready`` falls once the skid buffer
is full. The half's active bitmap is written from the two mask beats as they
pass, so it never depends on what the mask table holds later. A half becomes
ready when its section ended on the expected beat and all of its records have
been written, and is then presented to the detector in binding order. It stays
held after the release until every accepted read has returned its data, and
only then is free again.

A malformed section returns its half to free once none of its records is left
in the pipeline or the replay buffer. The framer holds the next beat, which
is the start beat itself when one cut the section, until the front pipeline
holds no record of the malformed section, and then clears the cursor and join
queue of it.

Binding at the start beat costs nothing at the line rate and makes the
bitmap's source obvious. It also means that a section can never wait inside
the pipeline for a half, so the replay buffer only ever holds records of
halves that are filling.

Scatter and bank groups
~~~~~~~~~~~~~~~~~~~~~~~

A record of beam b in PRB p goes to bank group g = b[0] xor p[0] at address
{p, b[5:1]}. Bank 3g + w of a half holds word w, so a record is three 128-bit
writes to the three banks of its group. Each group has one write bus, shared
by the two halves at its end of the strip, and takes one record per cycle.

With every beam active the two records of a cycle are adjacent beams of one
PRB and fall in different groups, except where a pair crosses a PRB end (beam
63 of PRB p and beam 0 of PRB p+1 share a group). That record waits one cycle
in the replay buffer. Sparse masks with equal parities make longer runs of
conflicts, which the replay buffer absorbs and, once it is full, the stall
counter counts.

Each cycle the candidates are the replay entries in age order, then the new
record of slot 0, then slot 1. Each group takes its oldest candidate. New
records that lose enter the replay buffer; if they do not all fit in the
entries left free after this cycle's writes, neither new record is taken and
the front pipeline stalls.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro
     - ``fakeram_256x128``, 16.72 x 84 um, pins on the left edge in M4
   * - Timing view
     - typical only: 218 ps clock to output, 50 ps setup and hold; derated
       by 10% in every corner
   * - Count
     - 12 = 2 halves x 2 groups x 3 words
   * - Half
     - 64 beams x 8 PRBs = 512 records = 1,536 words, exactly six banks
   * - Write
     - whole 128-bit words; the block never writes a half that is held

The kit's model of the macro ORs a write into the old word. The block writes
each word once per tile, but the old tile's contents are still there, so the
project's own behavioural model, which writes whole words, is the one used in
simulation.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk_core``
     - 904 ps
     - 10 ns
     - ingress, pipeline, grid, detector port, counters
   * - ``clk_cfg``
     - 1,808 ps
     - 10 ns
     - AXI4-Lite slave

``clk_cfg`` is divided from ``clk_core`` outside the block, and each of its
rising edges coincides with one of ``clk_core``. The two are timed together as
one clock family, so crossings between them are ordinary timed paths. Register
values reach the core through core flops, counters are sampled into
``clk_cfg`` flops in the cycle that the read selects, and a counter clear
travels as a ``clk_cfg`` pulse that the core turns into a single-cycle clear.
The two trees are built to the same mean insertion delay, within 30 ps, so
that the crossings need few hold buffers.

Each reset port is sampled by one flop of its own clock, and the domain's
logic is reset from that flop. The ready outputs are cleared from the port
itself, so ready falls one edge before the logic behind it resets and every
port stays flop to pin. Gating ready with the reset port instead would make an
input-to-output path of 904 + 900 ps against the 1,808 ps of ``clk_cfg``.

Clock gates come from ``fhrx_clock_gate`` (the kit's ICG, test enable on
``scan_en``) on the mask buffers, active bitmaps, window beats, replay entries
and register file. The domain's registered reset is ORed into every gate's
enable, so a synchronous reset reaches the gated flops.

Modes: in ``func``, ``scan_en`` is held at 0. In ``shift``, ``scan_en`` is 1 and
both clock ports run at 10 ns. Full scan in 16 chains is stitched by location
after placement, with chain lengths within 2% of each other and a lockup latch
wherever a chain changes clock.

There is one level, so the sign-off's timing of ``fhrx`` is already flat. No
timing across a hierarchy is needed.

Floorplan
---------

The block is a 4:1 strip between the fronthaul parser on the north edge and
the beamspace detector on the south edge. Neither neighbour moves, so the
height is fixed and the strip can only grow in length.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north, middle
     - ``s_axis_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
   * - south, middle
     - ``det_*``
   * - west
     - ``s_axil_*``, ``scan_*``

The twelve SRAMs stand upright in two groups of six, group 0 at the west end
and group 1 at the east end. Each group is three mirrored pairs {half 0,
half 1} of word w, whose pins face a shared channel of at least 15 um, because
rows under 14 um get no taps. A channel holds that word's write fan-out and its
half select on read. The logic sits between the groups: ingress and the mask
table under the north pins, the cursor, window and expand below them, the
scatter and replay buffer in the centre, where both ends are equally far, and
the detector port over the south pins. The register block sits at the west
side of the logic.

Over an SRAM only M6 runs along the strip, because M1 to M4 are obstructed, M5
and M7 run vertically and M8 carries power. Every channel of a group lies
beyond the group's innermost SRAM, so about 830 nets (three channels of 128
write bits, 128 read bits after the half select and 21 control bits) cross it
on M6. The rows above and below each group are kept free of logic as routing
bands, and the AXI4-Lite and scan wires reach the logic through the bands of
the west group.

Power grid: M1 and M2 rails, M5 straps (vertical, across each SRAM to its M4
supply pins), M6 (horizontal) and M7 (vertical) straps, and M8 and M9 straps
that the top joins. M7 is needed because M6 and M8 both run horizontally and
would only meet where they overlap. Signals route on M1 to M7.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

At the 2x100GbE line rate a full section of 450 beats (115,200 bits) arrives
every 576 ns, which is 637 cycles of ``clk_core``. Stall-free, the block takes
512 records in 448 payload beats, so the workload figure, 1000 x records per
cycle of the section's payload, is 1142 against a goal of 1140. The mask beats
are not counted, but a stall anywhere in the section is, a wait for a free
half included.

A tile is read in 512 cycles plus 3 of latency and one of release turnaround,
about 516 cycles against 450 to fill it. Sections offered back to back
therefore wait for a free half, about 66 cycles each in steady state,
whatever their masks. A sparse section is short, but its tile takes as long to
read, so the parser must pace sections to the detector's read rate, not to
their length.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - a record's last beat accepted to its SRAM write
     - 8 cycles
     - skid buffer, window, rotator, expand and join, scatter, write bus
       flop, SRAM write: 7
   * - read request accepted to response
     - 5 cycles
     - request flop, address flop, SRAM read, select and zero fill into the
       output flop: 3

When PRBs 0 to 3 of a section have no active beam, record 0's mask (beat 1)
arrives only one beat before its data. The prefix network therefore has at
most two stages and the join queue passes an entry through in the cycle it is
written, so the cursor's first beam reaches the join with its record.

Bus timing
~~~~~~~~~~

The write and read buses run from the centre to the farthest channel, about
230 um away at each end, in one cycle. At SS with 5% derate:

.. list-table::
   :header-rows: 1

   * - Read path
     - ps
   * - SRAM clock to output, with the 10% typical-view derate
     - 240
   * - repeated wire, about 230 um
     - 125
   * - half select and zero fill
     - 40
   * - output flop setup
     - 15
   * - setup uncertainty
     - 30
   * - total, of 904
     - 450

The write bus is shorter in time: about 60 ps from the scatter flop, 125 ps of
wire and 55 ps of derated SRAM setup, under 300 ps.

Hold and slew margins for B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The B0 ECO raises hold uncertainty from 5 to 10 ps and tightens the data slew
limit from 120 to 90 ps, with at most 2,000 cells changed. Repaired hold
endpoints sit just above the repair margin, so an A0 repaired to 5 ps would
leave nearly every repaired endpoint failing B0. Scan designs in ASAP7 take
about one hold buffer for each 3.6 flops, and the 888 SRAM inputs need 55 ps of
hold, which together are about 2,000 endpoints. The A0 flow therefore repairs
hold at SS and FF in both modes to 11 ps beyond its 5 ps uncertainty, and data
slew to 86 ps, while the hold buffers stay under 8% of cell area.

Outline
~~~~~~~

Utilization is taken on the routed layout as (standard cells, taps and SRAMs)
over the core area, and must be 52%. The twelve SRAMs take 16,854 um2. Without
them a 52% strip would be about 70 um tall and could not stand an 84 um SRAM.
Taps, the clock trees and repair add about 15% to the synthesized area, so the
first outline is (1.15 x synthesized cell area with scan flops + 16,854 um2) /
0.52, with a core height of about 108 um. The first routed layout corrects it.

The first routed layout (run ``route-1``) grew the synthesized cell area with
scan flops from 6,054 um2 to 7,653 um2 with taps, a factor of 1.26, and
measured 53.5% on a 424.22 um core. With a growth allowance of 1.26 the core
is 436.32 x 108 um (die 440.64 x 112.32 um), and the routed layout measures
52.16%, with 7,571 um2 of standard cells, 150 um2 of taps and 16,854 um2 of
SRAMs. The outline is frozen at that length.

The project's own checks count as follows. Utilization is every placed
component but fill and decap cells, over the core. The hold-buffer share is
the area of the cells that hold repair inserted (named ``hold`` and a number,
or delay cells of the HB family), over the standard-cell area without fill,
decap and taps. The SLVT share counts cells, not area, over the same set.

Power
~~~~~

Each SRAM draws 5 mW at full access, 60 mW for the twelve, which is about
86 mA at 0.7 V on top of the logic. The static drop limit is 3% per rail,
21 mV at 0.7 V. This block is one level of the accelerator, and the top's own
drop adds to it, so the 3% is the block's share and must not be used up by
the top's grid.

The 1228.8 MHz grade
--------------------

The grade is the same block for an accelerator that runs its fronthaul clock
at 10 x 122.88 MHz. It keeps the A0 outline, SRAM places, pins, scan chains,
modes, ports and function, and every cycle count of the specification,
because the detector's symbol pipeline and the testbench rely on them. Only
the clocks change, together with the hold uncertainty and data transition
that B0 adopted. ``make GRADE=1228`` builds it in ``build/fhrx_1228/`` from
a patched copy of the RTL, and its sign-off configuration is
``signoff/fhrx-1228.toml``.

Clocks and limits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - Grade
   * - ``clk_core``
     - 904 ps
     - 813 ps (1228.8 MHz)
   * - ``clk_cfg``
     - 1,808 ps
     - 1,626 ps, ``clk_core`` / 2, edge-aligned
   * - setup uncertainty
     - 30 ps
     - 30 ps
   * - hold uncertainty, SS and FF, both modes
     - 5 ps
     - 10 ps
   * - data / clock transition
     - 120 / 60 ps
     - 90 / 60 ps
   * - port external delays
     - ingress 360 in, 400 out; detector 405 in, 360 out; AXI4-Lite 900
     - the same in ps
   * - SRAM power at full access
     - 5 mW
     - 5.6 mW
   * - outline, utilization, hold buffers, SLVT, static drop
     - 49,493 um2, 52%, 8%, 25%, 3%
     - the same
   * - scan shift
     - 100 MHz
     - 100 MHz

The neighbours' port delays stay as they are in ps, so neither neighbour
changes, and each port's share of the cycle is what shrinks. The SRAM figure
is A0's 5 mW scaled by 10/9.

Budgets at 813 ps
~~~~~~~~~~~~~~~~~

A path fails at 813 ps if its A0 slack at SS is under 91 ps, the difference
of the two periods. The bus paths of Bus timing do not change in ps, so they
keep plenty:

.. list-table::
   :header-rows: 1

   * - Path
     - Needs
     - Left of 813 ps
   * - read bus (SRAM access, wire, select, setup, uncertainty)
     - about 450 ps
     - about 360 ps
   * - write bus (scatter flop, wire, SRAM setup, uncertainty)
     - under 300 ps
     - over 500 ps

Every port budget counts from the mean register clock arrival, so the part
left to the block is the period less the external delay and the 30 ps of
uncertainty:

.. list-table::
   :header-rows: 1

   * - Port
     - Derivation
     - Left to the block
   * - ingress inputs
     - 813 - 360 - 30
     - 423 ps, from the pin to the flop's setup
   * - ``s_axis_tready``
     - 813 - 400 - 30
     - 383 ps, from the clock to the pin
   * - detector inputs
     - 813 - 405 - 30
     - 378 ps
   * - detector outputs
     - 813 - 360 - 30
     - 423 ps
   * - AXI4-Lite, in and out
     - 1,626 - 900 - 30
     - 696 ps
   * - ``rst_core_n``
     - 813 - 406.5 - 30
     - 376.5 ps
   * - ``rst_cfg_n``
     - 1,626 - 813 - 30
     - 783 ps

Each of these is one flop and a wire, except the ingress input. In A0
``s_axis_tvalid`` enabled all 568 data flops of the skid buffer and head, so
it was a fan-out path that needed about 471 ps and would fail by about 48 ps.
The crossings between the two clocks are timed at one core period, 813 ps,
as in A0.

First timing
~~~~~~~~~~~~

Before changing anything we timed the routed A0 layout with the grade's
constraints (run first-1228). Only setup at SS in ``func`` failed: 291 of
19,573 endpoints, worst -48.1 ps, total -5.30 ns. Each failing endpoint took
the first class that fits its worst path:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Where
   * - fan-out
     - 144
     - -48.1 ps
     - the mask table's ``read_select`` (1,143 loads) into the prefix
       network's group bases
   * - port
     - 73
     - -44.8 ps
     - ``s_axis_tvalid`` into the 568 data enables
   * - logic depth
     - 74
     - -40.0 ps
     - the cursor's ``prb`` to ``out_beam``, the mask popcounts
   * - wire length, SRAM
     - 0
     -
     -
   * - data transition
     - 3 pins
     - 93.2 ps
     - one cell and its neighbours, both modes

Hold passed everywhere with 10 ps uncertainty (+9.1 ps at FF). No SRAM or
wire-length path failed, so the floorplan stays. The depth class is only the
margin that A0's own synthesis and repair left at 904 ps.

Closure
~~~~~~~

Every run below was routed and timed by the sign-off's timing groups, and the
grade's layout by its full sign-off. The figures are the worst setup at SS,
and the run record ``route_1228.rst`` has the full table.

.. list-table::
   :header-rows: 1

   * - Decision
     - Run
     - Worst setup
     - Outcome
   * - synthesis and repair against 813 ps, A0's RTL
     - route-1228-1
     - +39.7 ps (``s_axis_tvalid``)
     - kept; the depth and fan-out classes close by Vt and sizing
   * - ``read_select`` in ten flops, ``prb`` in three, with the ingress
       change
     - route-1228-2
     - +26.0 ps (``mask_select`` to ``group_base_q``)
     - dropped
   * - ``s_axis_tvalid`` out of the data flops' enables
     - route-1228-3
     - +30.2 ps (``read_select`` to ``group_base_q``)
     - kept; the port paths stay above 60 ps
   * - setup repaired to a 25 ps margin
     - route-1228-4
     - +44.7 ps
     - kept
   * - slew target 84 ps
     - route-1228-5
     - +57.6 ps
     - closed, but at 53.42% utilization
   * - setup repair without buffers, slew target 88 ps, no capacitance
       margin
     - route-1228-12
     - +68.8 ps (signoff-1228-2)
     - kept
   * - ``s_axis_tuser[26]`` fixed at its A0 pin place
     - route-1228-15
     - +48.8 ps (signoff-1228-3)
     - the grade's layout

The ingress change is the fix of the port class at its cause. The data flops
load whenever the head or skid would load, and only ``head_valid``,
``skid_valid`` and the ready flop see ``s_axis_tvalid``. A beat loaded while
``tvalid`` is low is never read, because its valid bit stays low. It adds or
removes no register, so the cycle behaviour at the ports is A0's.

Replication did not pay. Each ``mask_select`` copy still drives the 64 select
inputs of its PRB and, through the popcounts, every group base, so its tree
kept four stages. Synthesis also saw a faster select and spent less SLVT on it
(5.3% of cells against 8.6%), and the prefix path behind it lost more than the
tree gained. The worst path was 14 ps worse than in route-1228-1.

Route-1228-1 and route-1228-3 time the same path at +43 and +30 ps with the
same flow, a spread that comes from the synthesized netlist alone. The grade's
settings (``flow/settings_1228.tcl``) therefore give the flow margins of its
own, and the last of them were chosen for area:

.. list-table::
   :header-rows: 1

   * - Setting
     - A0
     - Grade
     - Reason
   * - setup margin in repair
     - 0 ps
     - 25 ps
     - covers the netlist spread; +14.5 ps at the sign-off for 192 um2
       (route-1228-4)
   * - setup repair moves
     - every kind
     - sizing and Vt swaps, no buffers
     - its buffers cost area on the fixed outline, and with the 88 ps slew
       target the layout came out faster without them (route-1228-9, -12)
   * - slew target
     - 86 ps (28% inside 120 ps)
     - 88 ps (2% inside 90 ps), no capacitance margin
     - the routed repair holds its target on the sign-off's extraction
       (aimed at 78 ps, read 77.8 ps), so a small margin is enough and saves
       buffers (route-1228-10)
   * - hold margin beyond the uncertainty
     - 11 ps
     - 4 ps
     - no ECO follows the grade, so the margin only covers the 0.5 ps by
       which the sign-off reads hold below the flow

Route-1228-15 is the grade's layout. It is route-1228-12 with one change:
the section-start bit ``s_axis_tuser[26]``, the one port that A0's frozen pins
lack, is fixed at its A0 place (``flow/pins_1228.tcl``), where the pin placer
had put it 3.3 um away. Every pin of the grade is now A0's. The flow ends at
+42.1 ps of routed slack. At its full sign-off (run signoff-1228-3) the worst
setup is +48.8 ps at SS, from the mask table's ``read_select`` into the prefix
network's group bases, the worst hold +6.3 ps at FF with the 10 ps
uncertainty, and the worst data transition 84.4 ps at SS. SLVT is 8.9% of its
cells, under the 25% limit. The 20 ps of setup lost against route-1228-12 is
the spread that one small change brings through placement and repair, which
the 25 ps setup margin is there to cover.

Utilization
~~~~~~~~~~~

The outline is A0's and cannot grow, so utilization follows the logic that
timing at 813 ps takes. A0 measures 52.17% with 7,573 um2 of standard cells.
Route-1228-5 needed 8,165 um2 (53.42%), of which 532 um2 more buffers and
inverters than A0's, repair's answer to the shorter period. Recovery after
setup repair (route-1228-6), synthesis against the whole period
(route-1228-7) and a 10 ps setup margin (route-1228-8) did not bring it below
52.9%. Setup repair without buffers and the 88 ps slew target took
route-1228-12 to 7,905 um2 and 52.87%, and what was left over A0 there was
about 300 um2 of slew buffers and 137 um2 of larger logic cells. The grade's
layout, route-1228-15, measures 7,860 um2 and 52.78%, and the check's upper
bound of 52.5% would need about 130 um2 less. Utilization therefore stays
open for the grade, at 52.78% against 52%.

The 2:1 outline
---------------

The next accelerator places its unpackers side by side along the parser row,
so each one gets a slot of width to height 2:1 instead of the 4:1 strip. The
parser still abuts the north edge and the detector the south edge, so the
port budgets stand as they are. The derivative is laid out from A0's
synthesized netlist, and the RTL, function, ports, clocks, modes, port
budgets and SRAMs are A0's. The layout is new, and the 16 scan chains are
restitched on its own placement. As a new tapeout it takes the hold
uncertainty and data transition that B0 adopted. ``make GRADE=2to1`` builds
it in ``build/fhrx_2to1/``, and its sign-off configuration is
``signoff/fhrx-2to1.toml``.

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - 2:1 outline
   * - ``clk_core``, ``clk_cfg``, setup uncertainty, OCV
     - 904 ps, 1,808 ps, 30 ps, 5%
     - the same
   * - hold uncertainty, SS and FF, both modes
     - 5 ps
     - 10 ps
   * - data / clock transition
     - 120 / 60 ps
     - 90 / 60 ps
   * - port external delays
     - ingress 360 in, 400 out; detector 405 in, 360 out; AXI4-Lite 900
     - the same
   * - die
     - 440.64 x 112.32 um, 49,493 um2
     - width over height 1.94 to 2.06, area 48,700 to 50,300 um2
   * - utilization, hold buffers, SLVT, static drop
     - 52%, 8%, 25%, 3% at 5 mW per SRAM
     - the same
   * - pin order
     - the pin placer's, frozen
     - every bus in ascending bit order
   * - scan
     - 16 chains on A0's placement
     - 16 chains on the derivative's placement

The die goals are in the sign-off configuration. Utilization is held to 52%
by the project's own check, which accepts 51.5% to 52.5%.

Outline
~~~~~~~

A0's two end groups do not fit the new slot. A mirrored pair with its channel
is 2 x 16.72 + 17.28 = 50.72 um wide, so a group of three pairs is 152.16 um
and the two groups take 304.32 um of a core about 310 um wide. That would
leave about 6 um between them for the logic. The height, for its part, holds
one upright SRAM and a band above it, but not two SRAMs.

The twelve SRAMs therefore stand upright in one row along the south edge,
flush with the core's south edge. The row is six mirrored pairs {half 0,
half 1} of word w, each facing its own channel as in A0. Group 0 takes the
west half with word 0 at the west end, and group 1 the east half with word 0
at the east end. From west to east the row therefore reads words 0, 1 and
2 of group 0 and then words 2, 1 and 0 of group 1. In group 0, half 0 stands
west of its channel (turned MY, pins east) and half 1 east of it. Group 1 is
the mirror image.

The row sets the narrowest core, 304.32 um, and the 2:1 shape asks for a
little more. The height follows from 52% utilization. The floorplan takes the
core area from the netlist as A0's does, (growth x synthesized cell area with
scan flops + 16,853.8 um2) / 0.52, and then the core height h that makes the
die twice as wide as it is tall. With the core margin m = 2.16 um the core
width is 2h + 2m, and h is the positive root of 2h^2 + 2mh = core area. The
height is rounded to whole rows, and the width is the core area over that
height, rounded up to the 0.432 um length step and never narrower than the
row.

The first layout (run first-2to1) took A0's growth of 1.26 and measured
52.8% routed: hold repair to the 10 ps uncertainty took 494 um2, against
A0's 5.3% of the cell area, and the synthesized 6,039.7 um2 grew by 1.327.
With a growth of 1.33 the outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - first-2to1 (growth 1.26)
     - route-2to1-2 on (growth 1.33)
     - Goal
   * - core
     - 309.312 x 152.280 um, 564 rows
     - 311.904 x 153.630 um, 569 rows
     -
   * - die
     - 313.632 x 156.600 um
     - 316.224 x 157.950 um
     -
   * - die area
     - 49,114.8 um2
     - 49,947.6 um2
     - 48,700 to 50,300 um2
   * - die width over height
     - 2.003
     - 2.002
     - 1.94 to 2.06
   * - gap between the groups
     - 4.992 um
     - 7.584 um
     -
   * - band above the row, from the first whole row over the halo
     - 67.2 um
     - 68.31 um
     -
   * - routed utilization
     - 52.8%
     - 51.8% to 52.2%
     - 51.5% to 52.5%

What the core has beyond the row lies between the two groups. That is too
narrow for a tapped row, so the gap holds no rows and no cells, and M1 to M4
are closed over it as they are over the SRAMs. Without that, the router ran
one detector net 52 um down the gap on M3 (route-2to1-3). The band above the
row holds all the logic but the channels' own cells, about 8,000 um2 of cells
and taps in about 21,300 um2, so about 38% locally.

The row is on the detector edge because the detector ports can stand the
wire across it. Each of them is one flop and a wire, with about 90 ps to
spare. The ingress input could not, because ``s_axis_tvalid`` enables every
skid-buffer and head flop and had only about +26 to +46 ps in A0's layouts.
The ingress pins and their flops therefore stay directly over the logic.

SRAM row and channels
~~~~~~~~~~~~~~~~~~~~~

During global placement every cell that drives or reads the SRAMs of one pair
only is fenced into that pair's channel, and every other cell into the band.
Each channel is then fed from the band straight above it on M5 and M7, and
no word's bus crosses an SRAM on M6. In A0 they did, and its placement
measured 1,144 and 1,045 nets over the two groups against 1,191 M6 tracks,
because synthesis had merged the half select into the group select.

A net with cells in two channels still crosses an SRAM on M6. Synthesis
merged the read select in the same way here, and the placements have 22 to
25 such nets.

Routing over the row
~~~~~~~~~~~~~~~~~~~~

Over an SRAM, M1 to M4 are obstructed, while M5 and M7 run north to south
and are free. The nets that cross the row belong to the detector port, whose
424 pins (384 read data bits and 40 request, tag and handshake bits) lie on
the south edge. Those whose pins lie under a channel have their buffers in
the channel and cross nothing. We budgeted the rest against the M5 and M7
tracks over the row, less those that the straps cover:

.. list-table::
   :header-rows: 1

   * - Placement
     - Span
     - Nets
     - M5 free
     - M7 free
     - Used
   * - first-2to1, pins every 0.096 um
     - detector pins, 136.5 to 177.1 um
     - 424
     - 794
     - 565
     - 31%
   * - route-2to1-7, pins every 0.192 um
     - detector pins, 128.9 to 210.2 um
     - 289
     - 1,587
     - 1,115
     - 11%
   * - route-2to1-7
     - whole row
     - 289
     - 6,103
     - 4,294
     - 3%

The average leaves room, but the router does not keep to straight lines. At
0.096 um its gcell edges over the adjusted capacity (all with free tracks)
crowded the first rows of the band above the pins, and single routes
wandered into the channels and the gap, which drove up their transition
(route-2to1-2 to 5). At 0.192 um the over-capacity edges fell from 169 to 42.

Detector port buffers
~~~~~~~~~~~~~~~~~~~~~

Every port that switches gets a buffer of its own next to its pin. A pin
under an SRAM or under the gap has no row over it, so its buffer is placed in
the band straight above it, and its net is kept from buffering. The flow's
pre-route wire estimate uses 32 ohm/um, the mean of the signal layers, and
with it repair would put a buffer halfway along each of these wires of about
90 um, where only the channels take cells. Routed on M5 (19 ohm/um) or M7
(13 ohm/um) the wire needs no buffer, and the routed repair and the sign-off
judge these nets on extracted wires. A wire that wanders over the row can
still be twice as long, so the buffers that drive such a net to an output
pin are BUFx12f and are kept from resizing. A BUFx4f left 94 ps at one pin
(route-2to1-5).

The detector's inputs (``det_tile_release``, ``det_req_valid``,
``det_req_beam``, ``det_req_prb``) come first on the south edge, under
channel 0.2, so their buffers stand in the channel at their pins. Across the
row, the neighbour's own driver would have carried the 90 um: with it,
``det_req_beam[0]`` reached 150.7 ps in run first-2to1.

Pins
~~~~

Every bus is in ascending bit order, west to east on the north and south
edges and south to north on the west edge, and the bits of one bus are
contiguous. On the north and west edges a pin follows the one before it every
0.096 um, and the pins alternate between the edge's two layers, M5 and M7 on
the north edge and M4 and M6 on the west edge. Each layer thus carries a pin
every 0.192 um, which is 4 tracks of M5 or M4 and 3 tracks of M7 or M6. On
the south edge the pitch is 0.192 um, so each layer carries a pin every
0.384 um, because the detector's nets must cross the SRAM row.

The clocks and resets stand 1.152 um apart on M7 in the middle of the north
edge, with ``s_axis_tdata`` west of them and ``s_axis_tuser``,
``s_axis_tlast``, ``s_axis_tvalid`` and ``s_axis_tready`` east of them. The
detector's segment starts in the middle of channel 0.2. The west edge starts
2.16 um above the SRAM row's top at 86.16 um. Positions are measured from the
die's south-west corner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Segment
     - Order
   * - north
     - 290
     - 130.752 to 163.776 um
     - ``s_axis_tdata``, ``clk_core``, ``clk_cfg``, ``rst_core_n``,
       ``rst_cfg_n``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
   * - south
     - 424
     - 128.960 to 210.176 um
     - ``det_tile_release``, ``det_req_valid``, ``det_req_beam``,
       ``det_req_prb``, ``det_req_ready``, ``det_tile_ready``,
       ``det_tile_tag``, ``det_rsp_valid``, ``det_rsp_data``
   * - west
     - 139
     - 88.320 to 101.568 um
     - ``scan_en``, ``scan_in``, ``scan_out``, then the AXI4-Lite
       channels AW, W, B, AR and R

For scale, in A0 the pin placer put the 384 detector pins in about 36 um and
the 256 ingress data pins in about 44 um. The integration notes list every
bus with its positions.

Power grid
~~~~~~~~~~

The grid keeps A0's layers, and only M8 and M9 are re-pitched, each to the
whole number of straps across the core that comes nearest to 13.5 um, on
the layers' 0.08 um track pitch.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
   * - M1, M2
     - rails
     - every row
   * - M5, vertical, also over each SRAM to its M4 supply pins
     - 0.12 um
     - 5.4 um
   * - M6, horizontal
     - 0.16 um
     - 5.4 um
   * - M7, vertical
     - 0.544 um
     - 10.8 um
   * - M8, horizontal
     - 1.6 um
     - 14.0 um, 11 across the core's 153.63 um
   * - M9, vertical
     - 1.6 um
     - 13.6 um, 23 across the core's 311.90 um

The static drop is budgeted again at 3% per rail, with 5 mW for each SRAM.

Clocks and repair
~~~~~~~~~~~~~~~~~

The clock pins, the two clock trees and the insertion gap between
``clk_core`` and ``clk_cfg`` are rebuilt for the outline and measured as in
A0. Repair aims at the revised limits:

.. list-table::
   :header-rows: 1

   * - Setting
     - A0
     - 2:1 outline
     - Reason
   * - setup margin
     - 0 ps
     - 45 ps
     - keeps the ``s_axis_tvalid`` enable path shorter than A0's, which the
       extra hold delay for 10 ps would otherwise eat into
   * - slew target
     - 86 ps (28% inside 120 ps), 10% capacitance margin
     - 88 ps (2% inside 90 ps), no capacitance margin
     - as on the 1228.8 MHz grade, whose routed repair held its target on
       extracted wires
   * - hold margin beyond the uncertainty
     - 11 ps beyond 5 ps
     - 4 ps beyond 10 ps
     - hold is repaired in the flow, not by an ECO, within the 8%
       hold-buffer share

First placement
~~~~~~~~~~~~~~~

Run first-2to1 placed the derivative and timed it at SS with ideal clocks.
The worst setup is -30.0 ps, against -96.3 ps for A0 at the same stage in
release-2's build, and on the same path class, from the mask table's
``read_select`` into the prefix network and the cursor. That path is local to
the logic and does not grow with the outline. Utilization is 50.6% at
placement. The stage-by-stage comparison with A0 is in the run record.

The C0 stepping
---------------

C0 is B0 with symmetric saturation: a product of the expansion clamps to
-32767 and 32767, and a record is saturated when one of its 24 products was
below -32767 or above 32767 (interface specification, C0 stepping). B0 has
no spare cells, so C0 is a base-layer ECO on B0's routed layout, built by
``eco/c0/eco.tcl`` into ``build/fhrx_c0/``. The RTL is ``rtl/`` with
``eco/c0/rtl.patch``, which make applies to a copy in ``build/rtl_c0/`` and
which may change ``fhrx_expand.sv`` alone (``make patch-scope``).

Which values change
~~~~~~~~~~~~~~~~~~~

With m from -256 to 255 and e from 0 to 15, a product above 32767 gives
0x7FFF in both steppings, and 32767 itself cannot occur, because m x 2^e is
odd only for e = 0. A product below -32768 gives 0x8000 in B0 and 0x8001 in
C0, saturated in both. A product of exactly -32768 gives 0x8000 unsaturated
in B0 and 0x8001 saturated in C0. It comes from m = -2^(15-e) with e from 7
to 15, nine (m, e) pairs for each mantissa. So a C0 value is the B0 value
with bit 0 set where the B0 value is 0x8000, and a C0 record is saturated
where the B0 record is or where one of its B0 values is 0x8000.

The 50 register inputs
~~~~~~~~~~~~~~~~~~~~~~

``fhrx_expand`` expands the rotator's pair in one cycle into the slot
registers ``data0`` and ``data1`` and the per-slot ``sat_event`` flops. The
change reaches 50 register inputs: bit 0 of the 48 values (``data0`` and
``data1`` bits 32r and 32r+16, r from 0 to 11) and the two ``sat_event``
bits. It adds no register and no cycle. In B0's netlist:

.. list-table::
   :header-rows: 1

   * - Register input
     - Structure in B0's netlist
     - Where the patch acts
   * - ``data0[16v]``, ``data1[16v]``, v from 0 to 23
     - SDFHx1 scan flop, its scan mux inside the cell (D, SE, SI), clocked
       by the slot's clock gate, which ``join_pop`` or the reset enables; no
       hold mux
     - an OR into the flop's D, so ahead of the scan mux, and the flop loads
       only when its gate opens
   * - ``sat_event[0]``, ``sat_event[1]``
     - SDFHx1 on the ungated clock. D is an OA33 whose A inputs are one net,
       ``join_pop`` AND the reset's complement, and whose B inputs are three
       partial ORs of the slot's ``saturated``
     - an OR into one B input, ahead of the AND with ``join_pop`` and the
       reset, so a stall or reset cycle with a -32768 value in the rotator
       sets nothing

Detect and slack
~~~~~~~~~~~~~~~~

A B0 value is 0x8000 when bit 15 is set and bits 14 to 1 are clear (B0 never
gives 0x8001). Read from the expanded value that detect would sit behind the
clamp, and B0's worst setup slack at bits 15 to 1 of the 48 values is
94.2 ps at SS (the ECO script's own timing of the B0 layout, which reads
about 9.5 ps below the sign-off's). The detect and OR add three levels, about
90 ps even in SLVT, and the first ECO built that way missed setup by 27 ps
(run eco-c0-1). The detect is therefore taken from m and e, which come
straight from the rotator's registers and settle long before the value:

- hit = m8 and (e >= 7) and, for every mantissa bit j from 0 to 7, m_j is
  clear unless e >= 15 - j. It marks m = -2^k with k at least 15 - e, so
  every exact -32768 and some products below it.
- low = m8 and (e >= 7) and some bit j with e >= 15 - j is clear. It marks
  the other negative products of -32768 or less.
- bit 0 of a value becomes b0 or hit or low, and a slot's 24 hits are ORed
  into its saturated term.

With e decoded once per slot, a value takes 14 cells and a slot 21 more, 714
cells in all before repair, within the 2,000 cells that the ECO may add,
resize or move. B0's worst slack at the ``sat_event`` inputs is 60.5 ps at
SS, through the B1 input of slot 0's OA33, so the hits join at the input
with the most slack (B3 of slot 0's gate at 102.5 ps, B2 of slot 1's at
98.5 ps).

Placement and repair
~~~~~~~~~~~~~~~~~~~~

Every B0 cell is locked for the whole ECO. A patch cell starts at the mean of
the pins it reads or drives and is legalized around them. The patch nets and
the rewired nets are routed with the rest of B0's routing kept, and then
slew, setup (sizing and buffering the patch alone) and hold are repaired on
extracted wires, as in the B0 ECO, in up to three passes of repair, reroute
and extraction, because repair times a new buffer's nets before they have
wires. Fill goes back in last. The C0 sign-off freezes B0's clock tree, pins,
pin order, outline and the place of every B0 cell, proves the layout netlist
equal to the patched RTL, and ``make c0-diff`` proves B0's netlist against
C0's different at exactly the 50 inputs.

Verification
------------

The specification comes first, then a reference model in Python
(``model/fhrx_ref.py``), which turns a section's beats into the half's 512
records and the detector's reads. The self-checking testbench in ``tb/`` is
written from the specification, not from the RTL. Two Murphi models in
``model/`` check the tile ownership handshake and the scatter with its replay
buffer.

RTL freeze
----------

The RTL is frozen at commit 09eb94c, the first whole RTL, which passed every
run of the testbench and was taken through layout and sign-off. Every later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and is listed in the README.

The 1228.8 MHz grade leaves ``rtl/`` as released, so that A0 and B0 still
rebuild to the same layouts. Its one RTL difference, the ingress data enables,
is a patch (``grade/1228/rtl.patch``) that make applies to a copy in
``build/rtl_1228/``.
