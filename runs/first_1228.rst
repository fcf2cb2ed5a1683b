Run first-1228: A0 at the 1228.8 MHz grade's clocks
====================================================

Before anything was changed for the grade, we timed the routed A0 layout of
release-1 (``build/fhrx/6_final.def``, unchanged since route-9) against the
grade's constraints and limits: ``clk_core`` at 813 ps and ``clk_cfg`` at
1626 ps, 30 ps setup and 10 ps hold uncertainty, 90 ps data transition, OCV
derates, both modes, SS, TT and FF. The timing groups of the grade's sign-off
did it on the A0 files::

    signoff run signoff/fhrx-1228.toml -D layout=build/fhrx -D synth=build/synth \
        --only timing -j 6 --out build/first_1228/signoff

The endpoints were then sorted into classes by ``flow/path_classes.tcl`` (the
worst path to every failing endpoint at SS, func, with the sign-off's SS
parasitics) and ``flow/path_classes.py``. A path takes the first class that
fits: SRAM (starts or ends on an SRAM pin), port (starts at an input or ends
at an output), fan-out (a driver on it reaches 64 or more loads through
buffers and inverters), wire length (wires take a quarter or more of its data
delay), logic depth (the rest).

Result
------

Only setup at SS in func failed: 291 of 19,573 endpoints, worst -48.1 ps,
total -5.30 ns. Setup at TT (+92.1 ps) and FF (+166.6 ps), hold in both modes
at every corner with 10 ps uncertainty (worst +9.1 ps at FF), clocks,
constraints and exceptions passed. Three pins of one cell exceed 90 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Start points and ends
   * - fan-out
     - 144
     - -48.1
     - the mask table's ``read_select`` (1,143 loads through five buffer
       stages) into the prefix network's ``group_base_q`` and
       ``next_first_beam`` (121); the replay's ``entry_valid`` into its
       entries' data (14); the cursor's ``prb`` (5); the framer's
       ``section_buffer`` (3); one window record
   * - logic depth
     - 74
     - -40.0
     - the cursor's ``prb`` to ``out_beam`` (21 stages); ``head_data`` into
       the mask table's popcounts (14 stages, 51 endpoints, -31.9 ps); the
       replay's ``entry_valid`` into the window's ``closed_records``; the
       framer's ``records`` into ``sec_end_records``
   * - port
     - 73
     - -44.8
     - ``s_axis_tvalid`` into the enables of ``head_data``, ``skid_data``
       and ``head_user`` (an input path that is also a fan-out of 568
       registers)
   * - wire length
     - 0
     -
     -
   * - SRAM
     - 0
     -
     - the read and write paths keep more than 300 ps
   * - data transition
     - 3 pins
     - 93.2 ps
     - one cell ``_60686_`` and its neighbours, at SS, both modes
   * - hold
     - 0
     - +9.1
     - FF, ``u_expand.data1[322]`` to ``data1[326]``

The worst paths of each class are in ``excerpts/first_1228_classes.txt`` and
the worst path of each mode, corner and check in
``excerpts/first_1228_worst_paths.txt``. The worst path starts with the
``read_select`` flop clocked 42 ps later than the capturing flop, then
spends 180 ps in the buffer tree and 430 ps in a chain of full adders.

What it decided
---------------

Both known failures are confirmed at the figures of the plan (-48 ps each,
the ingress input at -44.8 ps once its source latency is counted). No SRAM or
wire-length path fails, so the floorplan stays. The depth class is the A0
flow's own margin at 904 ps: A0 was synthesized and repaired against 904 ps,
and SLVT is 1.8% of its cells. The grade's flow therefore synthesizes and
repairs against 813 ps first (run route-1228-1), and the fan-out and port
classes get their own fixes at their causes.
