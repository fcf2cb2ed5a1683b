Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan and the requirements
added cases 12 to 16, and a reading of the section-start change against the
specification and the ingress RTL added cases 17 to 20. A reading of the
1228.8 MHz grade's plan and limits against the requirements and the release
1.0 records added cases 21 to 25, and a reading of the grade's RTL patch
against the interface specification added case 26. A reading of the 2:1
outline's plan and locked limits against the requirements, the released
floorplan settings and the release records added cases 27 to 30, and the
outline's first placement (run first-2to1) added case 31. A reading of the
C0 stepping's plan against the released RTL, B0's netlist and B0's
sign-off configuration added cases 32 to 34. Each row gives the
failing case, its severity, what was changed, and the test or run that covers
it. Test names are runs of the testbench (``tb/``), model names are the Murphi
models (``model/``). Every testbench run named here fails on at least one
deliberately broken copy of the RTL, kept as a patch in ``tests/faults/`` that
the sign-off plants.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With every beam active a section fills a half in 450 beats, but the
       detector needs 512 reads plus latency, so the third back-to-back
       section waits. A figure counted from the first payload beat could not
       see that wait.
     - serious
     - The throughput figure counts from the section's first beat offered,
       less the two mask beats. The workload runs at the line rate with a
       detector reading at full rate. The back-to-back bound is in the
       specification.
     - ``workload``, ``backtoback``
   * - 2
     - Section N+2's masks arrive while half 0 is still read. Loading the
       bitmap at section start, or on the release edge, makes a late request
       of section N see N+2's bits.
     - serious
     - A section binds only to a free half, and the bitmap is written then.
       The active bit is looked up at the request flop and travels with the
       read. A half is free only after the release and after every accepted
       read has returned.
     - ``release``, model ``tile_ownership``
   * - 3
     - Every record in group 0: the replay buffer still holds section N's
       records when N+1 starts, and they would take N+1's half, or N's half
       would go ready while its banks are still written.
     - serious
     - Each replay entry carries its half. A half becomes ready only when no
       record of its section is left in the pipeline or the replay buffer.
     - ``conflict``, model ``scatter_replay``
   * - 4
     - Hold repaired to 5 ps in A0 leaves about 2,000 endpoints failing the
       10 ps hold uncertainty of B0, more than the ECO's 2,000 cells.
     - serious
     - The A0 flow repairs hold at SS and FF in both modes to 11 ps beyond
       the 5 ps uncertainty, and data slew to 86 ps, within the 8%
       hold-buffer share.
     - run ``release-7`` (A0's worst hold +14.1 ps with 5 ps uncertainty,
       B0's +9.1 ps with 10 ps after an ECO of 12 added and 3 resized
       cells)
   * - 5
     - A ready flop with a synchronous clear is still high on the first edge
       that samples the reset, and gating ready with the reset port breaks
       the AXI4-Lite budget (904 + 900 + 30 ps of 1,808 ps).
     - serious
     - Each reset port is registered once and resets the logic from that
       flop. The ready flops are cleared from the port, one edge earlier.
     - ``reset_core``, ``reset_cfg``, sign-off port budgets
   * - 6
     - M6 and M8 both run horizontally, so with straps on M1, M5, M6, M8 and
       M9 the current from M9 reaches M6 only where straps overlap.
     - serious
     - M7 straps join M6 and M8.
     - sign-off ``grid`` and ``ir``
   * - 7
     - About 830 nets cross each group's innermost SRAM on M6, plus about 145
       AXI4-Lite and scan nets at the west group, against about 1,300 tracks
       less the straps.
     - serious
     - Routing bands free of logic above and below each group, the
       AXI4-Lite and scan wires through the west group's bands, and an M6
       track budget per group before the first global route.
     - first global route's congestion map and overflow
   * - 8
     - With PRBs 0 to 3 empty, record 0's mask comes one beat before its
       data, so a deeper prefix network breaks the eight-cycle write latency.
     - minor
     - At most two prefix stages and a pass-through join queue.
     - ``latency``
   * - 9
     - The register file's gate enable stays low during ``rst_cfg_n``, so its
       flops keep their values.
     - minor
     - The domain's reset is ORed into every gate's enable.
     - ``reset_core``, ``reset_cfg``
   * - 10
     - The farthest channel is about 230 um from the centre, not 150.
     - minor
     - Read path recomputed at about 450 ps of 904.
     - placed timing at SS
   * - 11
     - A core sized from the synthesized area alone measures about 55%
       routed.
     - minor
     - Utilization is taken on the routed layout, and the first outline
       allows 15% growth.
     - own utilization check on the routed layout
   * - 12
     - A truncated section with all 512 beams active and ``tlast`` on payload
       beat 100 delivers 114 records. With the bitmap all ones the half could
       go ready with 398 stale records, or wait for records that never come.
     - serious
     - A half goes ready only after ``tlast`` on the expected beat. A
       malformed section is discarded through its ``tlast``, its cursor and
       queue entries are cleared, its half returns to free once drained, and
       it is counted.
     - ``malformed``
   * - 13
     - The detector's release is captured at edge n, but ready flops that
       react only at edge n+1 accept a request at n+1 against the wrong tile.
     - serious
     - The release feeds the D input of both ready flops, so both are low in
       the next cycle. A request accepted with the release belongs to the old
       tile.
     - ``release``, model ``tile_ownership``
   * - 14
     - Sparse sections at the line rate arrive every 320 cycles, but a tile
       still takes about 516 cycles to read, so a bound derived from full
       masks lets the parser's buffer overflow.
     - serious
     - The bound is one tile per tile read time, whatever the masks, and is
       stated so in the specification.
     - ``random`` (sparse at line rate)
   * - 15
     - Sections C, D and E each have one active beam while the detector holds
       both halves. E's masks overwrite C's in the mask table before C binds,
       so C's bitmap is wrong.
     - serious
     - A section binds at its first mask beat, which waits for a free half,
       and its bitmap is written from its own mask beats. The mask table only
       feeds the cursor.
     - ``release``, model ``tile_ownership``
   * - 16
     - A core reset falls inside a section. The parser still holds the rest
       of it, as AXI4-Stream requires, and the framer took the first beat
       after the reset as mask beat 0. Two quiet payload beats then give an
       empty tile with a meaningless tag, and other leftovers fill a half
       with garbage. Dropping beats through the next ``tlast`` instead loses
       a whole section when the reset fell between sections.
     - serious
     - ``s_axis_tuser`` bit 26 marks the first mask beat of every section.
       After a core reset the framer discards beats up to the first one with
       the bit set, and ``DISCARD_COUNT`` counts them.
     - ``reset_core`` (two quiet beats held through the reset, a reset after
       mask beat 0, a reset between sections with the start beat held)
   * - 17
     - Section A has 64 active beams, so its ``tlast`` is due on beat 57. It
       is cut after beat 20 and B's start beat follows. The framer ends A,
       but the window closes only on a forwarded beat with ``tlast``, so
       ``s_axis_tready`` stays low and A's half stays filling.
     - serious
     - The framer gives the window an end of section, which closes it as
       ``tlast`` would. A's whole records are written and the half is
       drained and freed.
     - ``malformed`` (start beats at payload beats 0, 1, 19, the middle,
       the beat before the expected last one and the expected last one, with
       the next two sections checked whole)
   * - 18
     - A start beat was honoured only where a payload beat was due. When A
       is abandoned after mask beat 0, B's start beat is taken as A's second
       mask beat and B's ``tlast`` lands on A's expected last beat, so a tile
       with A's tag and B's data is presented and B is lost. A section
       without ``tlast`` swallows the next one in the same way.
     - serious
     - A start beat ends whatever section is open, in every framer state,
       and is taken as mask beat 0 of the next. Every discard ends at
       ``tlast`` or just before a start beat.
     - ``malformed`` (a start beat in place of mask beat 1, and after a
       section whose ``tlast`` never came, also in one bank group)
   * - 19
     - A discard counter on ``clk_cfg`` reads ten beats discarded on
       consecutive core cycles as five, and keeps its count through a core
       reset.
     - minor
     - ``DISCARD_COUNT`` counts in the core domain with the other counters
       and is cleared by ``rst_core_n``.
     - ``regs`` (ten stray beats back to back), ``reset_core``
   * - 20
     - The specification read ``tuser`` on the first beat only, so a parser
       may hold it over the whole section. With a start bit that would start
       a section on every beat, and vectors that repeat the first beat's
       sideband would not show a block that reads it from a later beat.
     - minor
     - The start bit is valid on every beat and low on all but the first.
       Bits 25:0 are read on the start beat alone, and the reference model,
       its vectors and the testbench put random values there on every other
       beat.
     - ``case``, ``random``, the reference model's tests
   * - 21
     - ``s_axis_tvalid`` enables all 284 skid flops (and 284 head flops), so
       the ingress input is a fan-out path. It needs about 471 ps in A0
       against the 813 - 360 - 30 = 423 ps that the grade leaves.
     - serious
     - Listed as a port path in the grade's first timing and fixed at its
       cause: the grade's patch takes tvalid out of the data flops' enables
       (case 26).
     - run first-1228 (port class, -44.8 ps); the grade's sign-off port
       budgets (signoff-1228-2)
   * - 22
     - The locked testbench checks the read response at exactly n+3, the
       drain at max(e+4, m+7) and accept at release+5. One added write stage
       fails ``malformed``, one read stage fails every run and ``release``.
     - serious
     - The grade keeps every cycle figure. Timing closes inside the existing
       stages by Vt, sizing, placement and the ingress enables.
     - the locked testbench on the grade's RTL and netlists (signoff-1228-2:
       bench, gatesim); ``make lockstep``
   * - 23
     - With ``tb/`` locked and no locked ``tb/pending``, an item of the grade
       that fails could not be listed, and every landing would fail the lock
       check.
     - serious
     - The lock holds ``tb/pending`` with the one row ``*``.
     - the lock check in CI
   * - 24
     - A0's worst data slew at SS is 93.2 ps, eight pins over 90 ps, and its
       settings must stay as released.
     - minor
     - The grade repairs slew to 84 ps in its own settings
       (``flow/settings_1228.tcl``).
     - the grade's electrical check (signoff-1228-2)
   * - 25
     - The count of failing paths was taken as those within 100 ps of the
       worst, not those with A0 slack under 91 ps.
     - minor
     - Wording fixed in the plan; run first-1228 counts endpoints with
       negative slack at the grade's constraints.
     - run first-1228
   * - 26
     - With tvalid out of their enables, the head and skid data flops load
       port data while tvalid is low. A reader that is not qualified by
       ``head_valid`` or ``skid_valid`` would change the ports. The skid
       enable also needs ``s_axis_tready``, or a held beat is overwritten.
     - serious
     - Every reader was traced to a valid bit (``grade/1228/README.rst``);
       ``skid_capture`` keeps ``s_axis_tready``. The change is timing only:
       no register or stage is added and the handshake flops are A0's.
     - ``make lockstep`` (A0 and the grade side by side, every output each
       cycle, 4,000,000 cycles; its self-test drops the tready term and
       fails at ``s_axis_tready``); the locked testbench on the grade
   * - 27
     - A0's two end groups do not fit a 2:1 outline. A mirrored pair with its
       channel is 2 x 16.72 + 17.28 = 50.72 um, so a group of three pairs is
       152.16 um, and two groups take 304.32 um of a core about 309 um wide.
       That leaves about 5 um between them for the logic, and the height
       holds one SRAM and a band, not two SRAMs.
     - serious
     - One row of twelve upright SRAMs along the south (detector) edge, six
       mirrored pairs each facing its channel as in A0, with the logic in the
       band above. The row and the 2:1 shape set the core width, and 52%
       utilization the height.
     - ``make GRADE=2to1 check-floorplan``; run first-2to1 (SRAM row, band,
       utilization)
   * - 28
     - The locked limits could not tell the 2:1 outline from A0's strip.
       A0's 440.64 x 112.32 um die (49,493 um2) lay inside the first die-area
       goal of 49,000 to 50,400 um2, and so would a die of any aspect, while
       that range failed correct 2:1 outlines at 52.3% to 52.5% utilization.
     - serious
     - A goal on die width over height of 1.94 to 2.06 and a die-area goal of
       48,700 to 50,300 um2. Utilization stays with the project's own check
       (51.5% to 52.5%).
     - the derivative's sign-off goals (run signoff-2to1-1); its own
       utilization check
   * - 29
     - The reason given for the slot put the neighbours beside the block. With
       two unpackers in one column, one block's detector pins face the
       other's ingress pins, and port budgets set for a parser on the north
       edge and a detector on the south edge could not hold.
     - serious
     - The slot lies between the parser row and the detector row as A0's
       does, so the locked port delays stand.
     - the derivative's sign-off port budgets (run signoff-2to1-1)
   * - 30
     - The M6 budget over the SRAMs used the old estimate of about 830 nets
       against 1,300 tracks. A0's placement measured 1,144 and 1,045 nets
       over the two groups against 1,191 M6 tracks, because synthesis merged
       the half select into the group select.
     - minor
     - Each channel is fed from the band above it on M5 and M7, so no word's
       bus crosses an SRAM on M6. The detector's 424 nets that cross the row
       on M5 and M7 are budgeted before the first global route.
     - run first-2to1 (crossing report, overflow and congestion map)
   * - 31
     - The plan had no place for the detector's port buffers. Their pins lie
       under the SRAM row, where no row takes a cell, so the legaliser put
       the 424 buffers into the two middle channels, and the detector's nets
       crowded the channels' tracks. Once the buffers were moved above the
       row, the pre-route repair buffered each net halfway across the row,
       into the channels again.
     - serious
     - A buffer whose pin lies under an SRAM or the gap goes to the band
       straight over its pin, and its net is kept from buffering; the
       outputs' buffers are BUFx12f and kept from resizing. The detector's
       inputs lie under a channel, with their buffers at the pin. The pins
       stand 0.192 um apart, and M1 to M4 are closed over the gap. The
       routed repair and the sign-off judge these nets on extracted wires.
     - run first-2to1 (crossing report, 424 nets over the row against 0
       before the fix); runs route-2to1-2 to 7; the sign-off's transition
       check (run signoff-2to1-1)
   * - 32
     - The C0 frozen set and proof were taken over from B0. B0 freezes the
       logic and proves its layout equal to A0's netlist, but C0 must differ
       from B0 at 50 register inputs, so a frozen logic entry fails every C0
       run. Freezing ``rtl/`` alone in main guards nothing either, since a
       patch that also touched another module would pass.
     - serious
     - C0 freezes B0's clock tree, pins, pin order, outline and the place of
       every B0 cell, not the logic. Make checks that the RTL patch changes
       ``fhrx_expand.sv`` alone. The C0 layout netlist is proved equal to
       the patched RTL itself, and B0's netlist against C0's must differ at
       exactly the 50 expected register inputs.
     - ``make patch-scope`` (and its self-test); the C0 sign-off's equiv,
       rtl and frozen checks; ``make c0-diff`` (and its self-test)
   * - 33
     - An OR placed at the register inputs would act on cycles that load
       nothing. ``sat_event`` is the slot's ``join_pop`` and
       ``saturated``, cleared by the reset. With the replay buffer full and a
       record with m = -128, e = 8 waiting in the rotator, an OR at the flop
       input fires on every stall cycle, so ``SAT_COUNT`` counts the record
       once per stall cycle and once more, and a one-cycle core reset with
       that record waiting leaves ``SAT_COUNT`` at 1. B0 against C0 still
       shows 50 points, so that proof cannot see it.
     - serious
     - The input structure is read from B0's netlist first. The slot data
       flops load only through their clock gates, so their bit 0 takes the
       patch's OR ahead of the scan mux inside the flop. The detects join
       the slot's saturated term at an input of the gate that ANDs it with
       ``join_pop`` and the reset, never at the flop.
     - the C0 sign-off's equiv and rtl checks against the patched RTL; the
       testbench's replay-full stall and core reset cases with such a record
       waiting
   * - 34
     - The specification stayed at B0 while the C0 tests were to be written
       from it. Written from the B0 specification, the case m = -128, e = 8
       expects 0x8000 and no count, but C0 returns 0x8001 counted once.
       Taking the rule from the RTL patch instead leaves the test no longer
       independent, and the detector integrates from the same documents.
     - serious
     - The interface specification and the integration notes gained a C0
       section with the clamp, the saturated-record rule and ``SAT_COUNT``,
       written before the testbench patch. The testbench patch is written
       from that section alone, not from the RTL patch.
     - the C0 testbench patch (``eco/c0/tb.patch``) and its directed cases
