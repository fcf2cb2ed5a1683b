Interface rules: simulation probes of the released RTL
======================================================

Run ``probe-1`` simulated the RTL of commit c9ad030, which is release 1.3's,
with four probe tests added to a copy of the testbench
(``excerpts/probe_1_tb.patch``). The tests measure the edges at which beats
are accepted and tiles presented, and print them. They check nothing that
the testbench does not, and they are not part of the testbench or of the
sign-off. Thirty runs were made in the simulator, as the testbench runs are
(``tools/``), one thread each: ``+test=probe_drain``, ``probe_gap``,
``probe_gap_all`` in four parts, ``probe_tile`` with seeds 1 to 21, and
``probe_stall`` three times. Every run ended with the testbench's pass line.
The runs decided the wording of the interface specification's Flow control,
Timing of a tile and ``STALL_COUNT`` rules, and the tile-ownership and
framing paragraphs of the plan.

Drain after a cut section
-------------------------

``probe_drain`` sends a malformed section into an idle block and then a
section with every beam active, and takes e, m and the edge of that section's
third beat as the specification defines them. Among its 96 cases are sections
cut by a start beat after 1 to 62 whole records (every beam active, half the
beams, three beams), with 0 to 8 idle cycles before the start beat, cuts at
mask beat 1 and at the first payload beat, long tails ended by a start beat
with the same pauses, truncations by tlast on the first payload beat and
later, and a long tail ended by tlast.

The rule max(e + 4, m + 7) missed 49 cases. Each is a cut after at least one
whole record with two or more idle cycles before the start beat, and in each
the third beat came at e + 5. Every other case met the rule. The rule
max(e + 5, m + 7) for sections cut by a start beat met all 96. For a section
with every beam active cut after 14 beats:

.. list-table::
   :header-rows: 1

   * - Idle cycles before the start beat
     - e - m
     - third beat accepted at
     - max(e + 4, m + 7)
     - max(e + 5, m + 7)
   * - 0
     - 1
     - e + 6
     - met
     - met
   * - 1
     - 2
     - e + 5
     - met
     - met
   * - 2 to 8
     - 3 to 9
     - e + 5
     - missed by one cycle
     - met

The cause is in ``fhrx_window``. The framer's end-of-section pulse sets the
last-beat flag, and a section cut at a payload beat closes from that flag
(the ``truncated`` term) one cycle later. The dropped tail of a long section
closes on the pulse itself, which is why a long tail ended by a start beat
still meets e + 4. The block serves the parser as well either way, so the
rule was changed, not the RTL.

Gap after a section with one active beam
----------------------------------------

``probe_gap`` sends a well-formed section with 0 to 7, 20 or 22 active beams
in PRB 0 and then, back to back, a section with every beam active or six
beats without the start bit, and repeats each with one idle cycle after the
section or before its first payload beat. ``probe_gap_all`` sends every
count of active beams from 0 to 129, and every third count from 130 to 357
and from 400 to 511, filled from beam 0 of PRB 0, each followed by a section.
Of the 285 cases, the three with one active beam and no pause showed the gap:
after the payload beat at edge e, beats were accepted at e + 1 and e + 2,
none at e + 3, and then one per cycle from e + 4. Every other case took one
beat per cycle, and a pause hid the gap.

N is registered two edges after mask beat 1. A one-record section's payload
beat with tlast is taken before that, so the framer passes through CHECK,
where it takes no beat, and the input buffer fills for one cycle. The
specification now lists this case as the fourth and last reason for
``s_axis_tready`` to fall.

Tile timing
-----------

``probe_tile`` sends 111 sections a seed (110 of mixed masks and a last empty
one): every beam active, random masks of 3 to 100%, masks of one bank group,
runs of one group, single PRBs, scattered beams, whole PRBs with gaps, and
masks built so that the record stream stays within two of balance. One
section in ten ends at a random beat, with or without tlast, the sections
come with random pauses, and the detector reads eight records and releases
within 3 cycles. For each tile the
probe takes the later of the edge that accepted the section's last beat and
the edge at which the section took a half, read from the tile control's bind
strobe, and counts the cycles to the tile's presentation.

.. list-table::
   :header-rows: 1

   * - Tiles, 21 seeds
     - Count
     - Cycles to presentation
   * - every earlier tile released by that edge, record conditions of the
       specification met
     - 232
     - 4 to 6
   * - every earlier tile released, record conditions not met
     - 1,723
     - 4 to 12
   * - an earlier tile waiting or held at that edge
     - 118
     - 6 to 28

Of the 232 tiles, 7 were empty sections that took their half 2 to 4 cycles
after their last beat and were presented 4 cycles after the bind. All 67
tiles over 10 cycles had runs of one bank group outnumbering the other by
more than two within their own records and last records that did not
alternate. The condition on runs that span the section before was never the
deciding one in these runs (412 tiles met the other two conditions but not
that one, and took at most 6 cycles), and it stays in the specification as
part of a sufficient condition.

STALL_COUNT
-----------

``probe_stall`` sends 40 sections back to back whose records, taken as one
stream, keep every run within two of balance. With seeds 41 and 42 (9,371
and 10,245 records) ``STALL_COUNT`` read 0. With the band widened to 200 and
records of one group only (200 records), it read 28, so the probe sees
stalls.

Read, not simulated
-------------------

The half that a section takes when both are free (``last_bound`` in
``fhrx_tile_ctrl``, set to 1 by a core reset, so half 0 is taken first), a
start beat with tlast ending a long tail (``fhrx_ingress`` leaves PAYLOAD on
the start beat and then takes it in MASK0 as a one-beat section), the load of
``det_rsp_data`` and ``det_tile_tag`` at the first edge that samples the reset
(both registers are cleared by the registered reset, while the valid and
ready flops are cleared from the pin), and the presentation at edge n+1 of a
tile that is ready by edge n (``present`` needs only ``det_tile_ready`` low
and the candidate half ready) were read in the RTL and not simulated.

Not checked
-----------

The tile and ``STALL_COUNT`` rules were sampled, not proved. The testbench
itself is unchanged: its drain check sends the next section without a pause,
where both drain rules give the same edge, and it bounds the tile delay only
for sections of whole or empty PRBs, which meet the specification's
conditions.
