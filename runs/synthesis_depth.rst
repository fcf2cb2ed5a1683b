Synthesis and REPLAY_DEPTH
==========================

Run ``synth-1``, on the first whole RTL (commit 09eb94c less the depth and
clock-gate changes), SS corner, LVT first. The plan asks for the replay
buffer depth within 2 to 5 that comes nearest 50,000 cells at the first
synthesis.

.. list-table::
   :header-rows: 1

   * - REPLAY_DEPTH
     - cells
     - flops
     - standard-cell area (um2)
     - SLVT
     - synthesis estimate of slack (ps)
   * - 2
     - 30,490
     - 7,719
     - 4,689
     - 3.0%
     - 91
   * - 3
     - 31,116
     - 8,118
     - 4,941
     - 3.8%
     - 93
   * - 4
     - 32,150
     - 8,519
     - 5,184
     - 3.7%
     - 96
   * - 5
     - 34,152
     - 8,922
     - 5,377
     - 3.3%
     - 90

Every depth leaves the synthesized netlist under the planned 50,000 cells.
Depth 5 is nearest, so the RTL now defaults to 5. The design is not padded to
reach the estimate: the placed netlist, with scan flops, taps, the clock
trees and repair, holds 40,861 cells before the tree and about 50,000 after
routing. About one synthesized cell in three is an inverter, because every
register keeps its own flop under its own polarity (DFFHQN has only QN).

The first synthesis also put the 22 integrated clock gates on RVT cells, against
the plan's LVT clock tree. The wrapper now instantiates the LVT gate.
