Duduk-FHRX interface
====================

Duduk-FHRX takes eCPRI section payloads of beamspace uplink data from the
fronthaul parser, expands every active beam's record to 16-bit I/Q and holds a
section as a tile of 64 beams x 8 PRBs, which the beamspace detector reads one
record per cycle. This page gives what is seen at the ports and registers,
fully enough to verify the block from them. The implementation is in
Duduk-FHRX plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.10592 GHz (0.904 ns). Ingress, grid and detector port.
   * - ``clk_cfg``
     - in
     - Register clock, ``clk_core`` divided by two (1.808 ns). Every rising
       edge of ``clk_cfg`` coincides with a rising edge of ``clk_core``.
   * - ``rst_core_n``
     - in
     - Active low, synchronous to ``clk_core``. Resets the core domain.
   * - ``rst_cfg_n``
     - in
     - Active low, synchronous to ``clk_cfg``. Resets the AXI4-Lite slave.

Each reset is sampled by one flop of its own clock, and the domain's logic is
reset from that flop. The ready and valid outputs of a domain are cleared from
the reset port itself, so they are low from the first edge that samples the
reset low, one edge before the logic behind them resets. At the edge where the
logic resets they load their value after reset, so even a reset of one cycle
leaves no tile, response or ready from before it. A transfer taken on that first
edge is accepted and then lost to the reset. After the reset port returns
high, the ports accept transfers from the first cycle, and a transfer in that
cycle is handled normally.

``rst_core_n`` alone clears everything in the core domain: both tile halves
return to free, any tile held by the detector is withdrawn, records in flight
are dropped and the counters read zero. While it is low, ``s_axis_tready``,
``det_req_ready``, ``det_tile_ready`` and ``det_rsp_valid`` are low. A section
that was partly received is lost. After the reset the block waits for a start
beat, as it does after every section, so the beats of a cut section that the
sender still holds are accepted, discarded and counted in ``DISCARD_COUNT``,
and the next start beat is mask beat 0 of a new section. For example, a reset
that leaves the last two payload beats of a section with the sender gives no
tile from them, ``DISCARD_COUNT`` reads 2, and the next section is received
whole. A reset that falls between two sections loses nothing, as long as the
sender still holds the next start beat. The SRAM contents are not cleared,
which is never visible because inactive positions read as zeros and a half is
presented only after a whole section was written to it. The AXI4-Lite slave
goes on answering during a core reset. The counters read zero and ``STATUS``
reads both halves free.

``rst_cfg_n`` alone resets the AXI4-Lite slave. While it is low,
``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low, and
``s_axil_bvalid`` and ``s_axil_rvalid`` fall at the first edge of ``clk_cfg``
that samples it. A transaction whose response was not yet sent is dropped; a
counter clear accepted before the reset may or may not take effect. The core
domain keeps running, and its counters keep counting.

Ingress
-------

AXI4-Stream slave on ``clk_core``, on the north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted at a rising edge where ``tvalid`` and ``tready`` are high
   * - ``s_axis_tdata``
     - in
     - 256
     - Beat data
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a section
   * - ``s_axis_tuser``
     - in
     - 27
     - Section sideband. ``[26]`` section start, valid on every beat: high on
       the first mask beat of a section and low on every other beat.
       ``[25:0]`` are read on the start beat only and may hold any value on
       other beats: ``[11:0]`` section ID, ``[15:12]`` symbol, ``[25:16]``
       start PRB

Section format
~~~~~~~~~~~~~~

A section carries eight PRBs of 64 beams. Its first two beats are the masks.
Beat 0 is the start beat, the only beat of the section with
``s_axis_tuser[26]`` set, and its ``s_axis_tuser[25:0]`` becomes the tile's
tag. Beat 0 holds the 64-bit active-beam masks of PRBs 0 to 3, beat 1 those of
PRBs 4 to 7, PRB p in bits ``64(p mod 4)+63 : 64(p mod 4)``. Bit b of PRB p's
mask is set when beam b is active in PRB p.

The payload starts at bit 0 of beat 2. It holds one 224-bit record for each
active beam, in PRB order and, within a PRB, in beam order, packed without gaps.
Record k occupies payload bits ``224k+223 : 224k``, where payload bit i is bit
``i mod 256`` of beat ``2 + i div 256``. With N active beams the payload takes
``P = ceil(7N/8)`` beats, so the section is ``2 + P`` beats long and
``s_axis_tlast`` is set on beat ``1 + P`` alone. Bits after the last record are
padding and are ignored. A section with no active beam is two beats long, and gives a tile that reads
zeros everywhere.

Within a record, bits ``3:0`` are the block exponent e (0 to 15). RE r (0 to
11) has its I mantissa in bits ``18r+12 : 18r+4`` and its Q mantissa in bits
``18r+21 : 18r+13``, both 9-bit two's complement. Bits ``223:220`` are padding.

Expansion
~~~~~~~~~

Each mantissa m becomes the 16-bit value ``sat16(m * 2^e)``, where sat16 clamps
to -32768 and 32767. A record is saturated when at least one of its 24 values
was clamped. The expanded record is 384 bits, three 128-bit words. Word w
(0 to 2) holds REs 4w to 4w+3; within it, RE 4w+j has I in bits ``32j+15 : 32j``
and Q in bits ``32j+31 : 32j+16``. Word w is bits ``128w+127 : 128w`` of the
expanded record.

Example: e = 3, I = -200 (0x138) gives -1600 (0xF9C0); e = 9, I = 100 gives
51200, which saturates to 32767 (0x7FFF).

Framing
~~~~~~~

The block finds sections by the start bit. Between sections it waits for a
start beat: every beat with ``s_axis_tuser[26]`` low is accepted and
discarded, whatever its ``s_axis_tlast``, and ``DISCARD_COUNT`` counts it.
It waits from a core reset and from the end of every section, well formed or
not. With a sender that keeps to the format, a section's last beat is always
followed by the next start beat, so beats are discarded only after a core
reset that cut a section.

A start beat ends whatever section is open, in place of mask beat 1, at any
payload beat, or after the expected last beat of a long section. The open
section is then malformed, and ends just before the start beat. The start
beat itself belongs to the next section, whose mask beat 0 it is once the open
section has drained. A section that ended with tlast on its expected beat is
no longer open, so the start beat after it is the normal next section.

Malformed sections
~~~~~~~~~~~~~~~~~~

A section is well formed when its tlast is on beat ``1 + P``, with no tlast
and no start beat before it. A malformed section is one of these:

- truncated by tlast: ``s_axis_tlast`` on an earlier beat, mask beats
  included. The section ends at its tlast beat. A start beat that also has
  tlast is a section of one beat and is truncated.
- cut by a start beat before beat ``1 + P``. The section ends just before the
  start beat.
- long: beat ``1 + P`` has no tlast. The beats after it are accepted and
  dropped up to and including the next beat with tlast, or up to but not
  including the next start beat, whichever comes first. They belong to the
  section and are not counted in ``DISCARD_COUNT``. A start beat ends the tail
  even when it has tlast, and is then a one-beat section of its own.

A malformed section gives no tile: the half it was written to returns to free
once its records have drained, and ``MALFORMED_COUNT`` counts it once. The
records of a malformed section that arrived whole are expanded and written to
its half, and count in ``SAT_COUNT`` and ``STALL_COUNT``. A record that was
only partly received is dropped, the same way for a section truncated by tlast
and one cut by a start beat.

Flow control
~~~~~~~~~~~~

``s_axis_tready`` is a register output. It is low in reset, and otherwise falls
only when the input buffer is full. The buffer fills in these cases and in no
other:

- The start beat of a section waits until a tile half is free.
- The pipeline stalls on bank conflicts.
- The records of a malformed section drain, for a few cycles. The beat after
  the section, the start beat that cut it included, waits in the input buffer
  until then.
- A well-formed section with one active beam has its payload beat accepted at
  edge e, and either its mask beat 1 was accepted at edge e - 1 or
  ``s_axis_tready`` was low at edge e - 1. Then of beats offered one per cycle
  from edge e + 1 none is accepted at edge e + 3. The second condition comes
  when the sender holds the payload beat while the section's start beat and
  mask beat 1 wait in the input buffer, for example for a free half or for the
  drain of the section before it.

The drain after a malformed section takes an exact number of cycles when no
bank conflict stalls the pipeline and the other half is free. Let edge e
accept the beat that ends the section (its tlast beat, or the start beat that
ended it), and edge m the beat that completed its last whole record. The next
section is offered back to back when its beats are offered one per cycle from
its start beat, and that start beat either directly follows the tlast beat or
is itself the beat at edge e, whatever pause came before it. Its third beat is
then accepted at edge e + 4 when no whole record arrived. Otherwise it is
accepted at edge max(e + 5, m + 7) after a section cut by a start beat before
beat ``1 + P``, and at edge max(e + 4, m + 7) after any other malformed
section. ``s_axis_tready`` is high again from the edge before. For example, a
section with every beam active whose tlast comes early on payload beat k has
m = e, and the next section's third beat is accepted at e + 7. If instead a
start beat cuts a section with every beam active after at least one whole
record and a pause of two cycles or more, e is at least m + 3 and the third
beat is accepted at e + 5. With every beam active and a free half the block
takes one beat per cycle without a gap.

The input buffer holds two beats. A section whose start beat waits for a half
takes that half at the edge after it becomes free. So after a release sampled
at edge n, with the other half busy, the waiting section binds at edge n+4,
``s_axis_tready`` is high again from edge n+4, and the beat after the two
buffered ones is accepted at edge n+5. A sender must keep
``tvalid``, ``tdata``, ``tlast`` and ``tuser`` stable while ``tready`` is low,
as AXI4-Stream requires.

Detector port
-------------

On ``clk_core``, on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``det_tile_ready``
     - out
     - 1
     - A tile is held for the detector
   * - ``det_tile_tag``
     - out
     - 26
     - The tile's tag, ``s_axis_tuser[25:0]`` of its section's start beat,
       valid while ``det_tile_ready`` is high
   * - ``det_tile_release``
     - in
     - 1
     - The detector is done with the tile; read only while
       ``det_tile_ready`` is high
   * - ``det_req_valid``
     - in
     - 1
     - Read request valid
   * - ``det_req_ready``
     - out
     - 1
     - Request accepted at a rising edge where valid and ready are high
   * - ``det_req_beam``
     - in
     - 6
     - Beam of the requested record
   * - ``det_req_prb``
     - in
     - 3
     - PRB of the requested record
   * - ``det_rsp_valid``
     - out
     - 1
     - Response valid
   * - ``det_rsp_data``
     - out
     - 384
     - The expanded record, or zeros for an inactive beam

Tiles
~~~~~

Tiles are presented in the order in which their sections arrived, one at a
time. While ``det_tile_ready`` is high, ``det_req_ready`` is high too and the
detector may read any (beam, PRB) of the tile, in any order and as often as it
likes, one request per cycle. A request accepted at edge n is answered from
edge n+3 to edge n+4: ``det_rsp_valid`` is high for that one cycle, with the
expanded record of that beam and PRB if the beam was active in the section's
mask, and 384 zeros if it was not. Responses come in request order, one for
each accepted request.

The detector ends a tile by holding ``det_tile_release`` high for one cycle
while ``det_tile_ready`` is high. If the release is sampled at edge n:

- a request accepted at edge n belongs to the released tile and is answered
  from it;
- ``det_tile_ready`` and ``det_req_ready`` are low from edge n to at least
  edge n+1, so no request is accepted at edge n+1;
- the next tile, if one is waiting, is presented at edge n+1 at the earliest,
  so ``det_tile_ready`` can be high again in the cycle after edge n+1. A tile
  that is ready by edge n is presented at edge n+1;
- the released half is free again at edge n+3, once the SRAM reads of every
  request accepted up to edge n are done, and the next section can bind to it
  from then on.

While ``det_rsp_valid`` is low, ``det_rsp_data`` holds the last response,
and ``det_tile_tag`` holds the tag of the last tile presented while
``det_tile_ready`` is low. Both are zero after a core reset. At the first edge
that samples ``rst_core_n`` low they may take the response or tag that was due
there.

A release while ``det_tile_ready`` is low is ignored. A request while
``det_req_ready`` is low is not accepted and has no effect; with no tile ready,
``det_req_ready`` stays low, so a detector that waits for ``det_req_ready``
waits for the next tile.

Timing of a tile
~~~~~~~~~~~~~~~~

A record of beam b in PRB p belongs to bank group g = b[0] xor p[0]. A
section's tile is presented at most 10 cycles after the later of the edge at
which its last beat was accepted and the edge at which it took a half, when
three conditions hold. In every run of consecutive records, taken over the
section before it and this one, one bank group outnumbers the other by at most
two. The section's last eight records (all of them, if it has fewer) alternate
between the groups. The detector has released every earlier tile by that
edge. Inside, a record's last beat reaches its SRAM write in at most 8 cycles,
and the tile-ready flop follows the last write.

A tile is read in 512 cycles at one request per cycle, plus three cycles of
latency and one of release turnaround. A section with every beam active takes
450 beats, so sections offered back to back wait for a free half. In steady
state the block takes one section per tile read time, whatever the masks: the
parser must pace or buffer sections to at most one for every 520 cycles of
detector reading, plus the detector's own delay in issuing requests and the
release. Sparse sections are shorter, but their tile takes as long to read.

Registers
---------

AXI4-Lite slave on ``clk_cfg``, on the west edge, 32-bit data and 12-bit byte
address.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
   * - ``s_axil_awaddr``
     - in
     - 12
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
   * - ``s_axil_wdata``
     - in
     - 32
   * - ``s_axil_wstrb``
     - in
     - 4
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
   * - ``s_axil_bresp``
     - out
     - 2
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
   * - ``s_axil_araddr``
     - in
     - 12
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
   * - ``s_axil_rdata``
     - out
     - 32
   * - ``s_axil_rresp``
     - out
     - 2

The slave has one write and one read in progress at a time. The write address
and data may come in either order or together; each is accepted on its own,
and the response follows when both are in. Reads and writes are independent.
Address bits ``1:0`` and ``s_axil_wstrb`` are ignored. ``s_axil_rdata``,
``s_axil_rresp`` and ``s_axil_bresp`` hold their last values while their valid
is low, and are zero after a register reset. A mapped address answers
OKAY (0); an unmapped one answers SLVERR (2), reads zero and writes nothing. Every
output is a register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x46485258
     - Block identifier
   * - 0x004
     - ``GEOMETRY``
     - RO
     - 0x2005_0840
     - ``[7:0]`` beams per PRB (64), ``[15:8]`` PRBs per tile (8),
       ``[19:16]`` replay buffer depth, ``[31:20]`` records per tile (512);
       the reset value is for the delivered depth of 5
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[1:0]`` half 0 state, ``[3:2]`` half 1 state: 0 free, 1 filling,
       2 ready, 3 held by the detector (and until its reads have returned).
       When both halves are free, a section takes the one bound less
       recently, half 0 first after a core reset.
   * - 0x010
     - ``SAT_COUNT``
     - RW
     - 0
     - Saturated records, counted as they are expanded, at most 5 cycles
       after the record's last beat is accepted
   * - 0x014
     - ``STALL_COUNT``
     - RW
     - 0
     - Core cycles in which a new record could not advance because the
       replay buffer was full. It stays zero while in every run of
       consecutive records one bank group outnumbers the other by at most
       two. Otherwise the exact count is not specified.
   * - 0x018
     - ``MALFORMED_COUNT``
     - RW
     - 0
     - Malformed sections
   * - 0x01C
     - ``SECTION_COUNT``
     - RW
     - 0
     - Well-formed sections, counted when their tile becomes ready
   * - 0x020
     - ``DISCARD_COUNT``
     - RW
     - 0
     - Beats accepted and discarded while a section start was awaited, after
       a core reset or after the end of a section

Offsets that the table does not list, 0x00C among them, are unmapped.

The counters are 32-bit, stop at 0xFFFFFFFF and live in the core domain,
cleared by ``rst_core_n``. Any write to a counter clears it. The write response
is sent only after the clear has taken effect, so a read issued after the
response never returns a count from before the clear. An event in the core
cycle in which the clear takes effect is not counted; events in later cycles
are. A read and a write accepted at the same ``clk_cfg`` edge may be done in
either order: the read returns the count from before or after the clear.

A read samples the counter in the ``clk_cfg`` cycle after the read address is
accepted, so counts made up to about two core cycles after the address was
accepted may be included.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs

Sixteen chains, stitched after placement. In the RTL ``scan_out`` is tied low
and ``scan_in`` is unread. ``scan_en`` also enables every clock gate, so that
shift reaches every register. Both clocks are driven from the same tester clock
at 100 MHz in shift.

C0 stepping: symmetric saturation
---------------------------------

The C0 stepping changes one rule of the expansion and nothing else. Each
mantissa m becomes ``sat(m * 2^e)``, where sat clamps to -32767 and 32767, so
that every expanded value has its negation in 16 bits. A record is saturated
when at least one of its 24 products m * 2^e was below -32767 or above 32767.
``SAT_COUNT`` counts saturated records by this rule, once per record, at most
5 cycles after the record's last beat is accepted, as in A0 and B0. Ports,
registers, tiles, framing and timing are those of B0.

The two steppings differ in exactly two cases:

.. list-table::
   :header-rows: 1

   * - Product m * 2^e
     - A0 and B0 value, saturated
     - C0 value, saturated
   * - above 32767
     - 0x7FFF, yes
     - 0x7FFF, yes
   * - exactly -32768
     - 0x8000, no
     - 0x8001, yes
   * - below -32768
     - 0x8000, yes
     - 0x8001, yes
   * - -32767 to 32767
     - the product, no
     - the product, no

A product of exactly -32768 comes from m = -2^(15-e) with e from 7 to 15
(m = -256 at e = 7 down to m = -1 at e = 15). A C0 stepping never returns
0x8000 at ``det_rsp_data``.

Example: a record with e = 7 and I = -256 (0x100) in RE 0 and every other
mantissa 0 expands to 0x8001 (-32767) in RE 0's I and zeros elsewhere. The
record is saturated, so ``SAT_COUNT`` rises by one. In A0 and B0 the same
record gives 0x8000 and is not saturated. With e = 8 and I = -256 the product
is -65536, which gives 0x8001 in C0 and 0x8000 in B0, saturated in both; with
e = 8 and I = 255 it is 65280, which gives 0x7FFF in both.
