Third whole sign-off run: SIGNOFF PASS
======================================

Run ``signoff-3``: ``signoff run signoff/fhrx.toml --record``, every check,
at commit 0adde19, on the layout in the working tree, whose routed netlist is
byte for byte the one that ``make all`` built from a clean clone of a39838c
(``signoff-2``). Only the testbench changed since ``signoff-2``. The verdict
was SIGNOFF PASS with 28 checks passed; frozen, antenna (ASAP7 has no antenna
rules), rebuilt, levels and faults had nothing to judge. The report's lines
are in ``excerpts/signoff_3.txt`` and the figures in ``signoff.csv``.
``make own-checks`` on the same layout passed all five of the project's own
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - mutants caught, all
     - 23 of 30
     - 27 of 30
   * - mutants caught, control
     - 19 of 20
     - 20 of 20
   * - lines, branches covered
     - 99.9%, 99.0%
     - 99.9%, 99.0%
   * - every other figure
     - as recorded
     - unchanged (same layout)

Three mutants still survive, and are listed here as weaknesses of the tests:

- 5, ``fhrx_replay.sv:69``: a free-slot bit stuck at 1. It shows only when two
  records enter the replay buffer in one cycle while exactly slots 0 and 1
  are free; no run reached that state, and the ports cannot steer it.
- 7, ``fhrx_ingress.sv:157``, and 16, ``fhrx_unpack.sv:97``: the framer's
  drain after a malformed section ends early. The records held in the
  pipeline keep their own half, so only the edge at which ``s_axis_tready``
  rises again changes, and the specification fixes that edge only as "a few
  cycles".

The new reset sweep of the testbench (a one-cycle core reset after an empty
section) was seen to fail on a copy of the RTL whose tile-ready flops were
cleared from the reset port alone: the bench reported a tile presented with
no section outstanding. The three one-beam sections behind a held tile were
not seen to fail on a bad input, because no such copy of the RTL was made.

Next runs
---------

- The B0 ECO on this database: the hold slack leaves +8.3 ps at the B0
  uncertainty of 10 ps, and three data pins between 90 and 91 ps of slew at
  SS must come under 90 ps, which should take a few resized cells.
- Setup at SS is bound by the mask table's PRB select register (about 1,100
  loads) into the prefix network; a copy of that register per PRB half would
  buy margin, at the cost of an RTL change after freeze.
- Keeping the per-word half select as separate cells in the channels would
  bring the M6 crossing at each group's innermost SRAM back to the planned
  830 nets.
