First whole sign-off run
========================

Run ``signoff-1``: ``signoff run signoff/fhrx.toml``, every check, on the
layout of ``route-2`` (commit 3d19ba9, core 436.32 x 108 um), with the
testbench's workload run alone listed in ``design.json``. The verdict was
SIGNOFF FAIL with 24 checks passed; the report's lines are in
``excerpts/signoff_1.txt``.

Setup and hold met in both modes at SS, TT and FF on the sign-off's own
extraction: setup +46.8 ps at SS, hold +13.2 ps at FF. DRC and LVS passed (no
marker beyond a stock block's), routing and grid passed, and the static drop
was 0.97% at 117.7 mW with 5 mW for each SRAM. The drop is fed at the block's
M9 pins along their whole length, as the top will join them; the top's own
drop comes on top of it. Utilization was 52.16% and the clock skew at the
registers 14.1 ps.

.. list-table::
   :header-rows: 1

   * - Failed item
     - Figure
     - Cause and fix
   * - structure latch
     - 5 latches
     - the scan lockup latches, now listed under ``[[allow]]``
   * - structure unread_input
     - 40 inputs
     - AXI4-Lite address bits 1:0, write data and strobes, which the
       specification ignores; now listed
   * - structure drivers
     - 16 nets
     - the synthesized tie-low drivers of ``scan_out`` stay on nets named
       like the ports after stitching; the stitch must remove them
   * - electrical port_buffers
     - 217 ports
     - no buffer between the port and its logic; the flow must buffer ports
   * - electrical slew
     - 32 pins over 120 ps, worst 135.1 ps
     - slew repair has no margin on the sign-off's extraction; the plan asks
       for repair toward 90 ps
   * - coverage branches
     - 79.9%
     - only the workload run was listed; the testbench's twelve runs are now
       listed
   * - mutants
     - 18 of 30
     - as for coverage
   * - record
     - no row
     - ``runs/signoff.csv`` is written by a run with ``--record``

Not run here: the faults check (no ``[[fault]]`` is listed) and the B0
configuration.
