Second whole sign-off run
=========================

Run ``signoff-2``: ``make all`` in a clean clone of commit a39838c, then
``signoff run signoff/fhrx.toml --record``, every check. The routed netlist
is byte for byte the one built in the working tree, so the flow repeats
exactly at 4 threads. The verdict was SIGNOFF FAIL with 26 checks passed and
mutants alone failed; the report's lines are in ``excerpts/signoff_2.txt``,
and the figures in ``signoff.csv``. The lock check reads N/A in a clone
outside the project's own folder.

The port buffers, the slew repair with ``scan_en`` switching and the removal
of the old ``scan_out`` drivers (commit ab9bb57) closed every failure of
``signoff-1`` but mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, func SS (ps)
     - +46.8
     - +28.5
   * - hold slack, FF (ps)
     - +13.2
     - +13.3
   * - pins over 120 ps slew
     - 32
     - 0
   * - ports without a buffer
     - 217
     - 0
   * - utilization
     - 52.16%
     - 52.30%
   * - cell area (um2)
     - 7,571
     - 7,635
   * - static drop
     - 0.97%
     - 0.97%
   * - lines, branches covered
     - 90.6%, 79.9%
     - 99.9%, 99.0%
   * - mutants caught, all and control
     - 18 of 30, 14 of 20
     - 23 of 30, 19 of 20

The worst path of each mode and corner is in
``excerpts/signoff_2_worst_paths.txt``. Setup at SS is bound by the mask
table's PRB select register into the prefix network's group bases (+28.5 ps);
at TT and FF by the ingress valid into the skid buffer. Hold is bound by scan
shift paths between neighbouring flops (+13.3 ps at FF), so the B0 hold
uncertainty of 10 ps would still leave +8.3 ps.

Setup lost 18 ps to the input buffers on ``s_axis_*``, which now lead the
worst path. Three data pins stay between 90 and 91 ps of slew at SS, against
the 90 ps that the B0 ECO will ask for.

The mutants that the twelve runs did not catch:

.. list-table::
   :header-rows: 1

   * - #
     - Place
     - Mutation
   * - 5
     - ``fhrx_replay.sv:69``
     - a free-slot bit of the replay buffer stuck at 1
   * - 7
     - ``fhrx_ingress.sv:157``
     - the framer's drain after a malformed section ignores the pipeline
   * - 16
     - ``fhrx_unpack.sv:97``
     - the expand stage's valid left out of the pipeline-busy term
   * - 18, 19, 20
     - ``fhrx_prefix.sv:44`` to ``46``
     - bits of the first-active-beam encoder stuck
   * - 24
     - ``fhrx_replay.sv:124``
     - a replay entry always taken as the first free one
   * - 92
     - ``fhrx_tile_ctrl.sv:188``
     - the hold of a released half shortened (control)

Each needs a better test at the ports, not a change of the design: first
active beams at many positions within a PRB, partial replay occupancy with
mixed groups, a malformed section while records are held by a stall, and the
exact edge at which a waiting section binds after a release.
