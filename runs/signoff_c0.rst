C0 sign-off
===========

Run ``signoff-c0-1``: ``signoff run signoff/fhrx-c0.toml -j 6 --record`` on
the C0 layout of run eco-c0-3, with the reference netlist of
``eco/c0/synth_patch.tcl`` and the C0 testbench copies, the inputs
of commit c6ef25b, then ``make c0-own-checks``, ``make c0-proofs`` and
``make views-check-c0`` on the same layout. The lines are in
``excerpts/signoff_c0_1.txt``.

The sign-off gave SIGNOFF PASS with 30 checks passed: frozen against B0's
routed DEF (clock tree, pins, pin order, outline, placement), equiv against
the reference, rtl against the patched RTL, the bench, coverage (99.9% of
lines, 99.3% of branches) and mutants (30 of 30, 20 of 20) on the patched
RTL and testbench, the 20 planted faults (the 16 released ones on the C0
copy and four of the C0 review rows), gatesim, DRC, LVS, timing, power and
drop among them. Antenna (no rules in the kit), rebuilt (no committed view)
and levels had nothing to judge, and the record check wrote the run's 14
main figures into ``signoff.csv``.

All six own checks passed (utilization 52.45%, hold buffers 6.72%, SLVT
1.84%, clock insertion gap 0.9 ps at SS and 3.2 ps at FF, clock slew
43.6 ps at SS, the four-state reset check, and ECO bounds against B0:
1,156 added, none resized, moved or removed, no flop added or removed).
The scan shift passed through all 16 chains. The proofs passed: the patch
changes ``fhrx_expand.sv`` alone, B0's netlist against C0's differs at
exactly the 50 expected register inputs and nowhere else, the layout and
the reference netlists are each equal to the patched RTL, and the C0 RTL
runs in lockstep with A0's but for the 0x8000 values and ``SAT_COUNT``
reads. The views check passed 12 of 12 cases within 5 ps.

Before the reference netlist was changed, run ``signoff-c0-layout`` (all
checks but the bench, mutants, faults and power, on the same layout, with
the patched RTL synthesized afresh as ``files.synth``) failed equiv alone,
with 12 prefix registers undecided; ``runs/eco_c0.rst`` gives the cause and
the change.
