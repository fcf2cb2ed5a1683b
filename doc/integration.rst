Integration notes
=================

Duduk-FHRX is delivered as a hardened block ``fhrx`` for the accelerator's top
level, which places four copies, one for each 2x100GbE fronthaul port pair.
This page gives what the top-level owner needs beyond the port specification
in ``interface.rst``.

Views
-----

``make views`` writes the hand-off views of the routed block under
``build/fhrx/views/``. It reads the routed layout and never runs the flow.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``fhrx.gds``
   * - abstract
     - ``fhrx.lef``
   * - timing, one file per corner
     - ``fhrx_ss.lib``, ``fhrx_tt.lib``, ``fhrx_ff.lib``
   * - netlist
     - ``fhrx.v``
   * - parasitics, one file per corner
     - ``fhrx_ss.spef``, ``fhrx_tt.spef``, ``fhrx_ff.spef``
   * - constraints
     - ``fhrx_func.sdc``, ``fhrx_shift.sdc``

Each timing view is written in a session with only its own corner loaded, from
constraints without the port driving cells, so that the fast view keeps the
fast clock-to-output delays. ASAP7 has one set of extraction rules, so the
three parasitics files differ only where the extractor reads the corner's
libraries. The SRAM has a typical view only, so its arcs in the slow and fast
views are the typical ones with the constraints' 10% derate. The constraints
source the sign-off command's helper ``/opt/signoff/sdc.tcl`` for the port
budgets, which the top's own constraints must replace or provide.

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two, with each rising edge of
``clk_cfg`` on a rising edge of ``clk_core``. The block times the two as one
family, and crossings between them are plain timed paths. The two trees inside
the block are balanced to the same mean insertion delay, so the top must
deliver both clocks to the block's pins with the same latency, within 10 ps.

In scan shift both clock ports run from the tester clock at 100 MHz, and
``scan_en`` is high.

Port timing
-----------

Every port is registered inside the block, and every budget counts from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input delay
     - Output delay
   * - ``s_axis_*``
     - north
     - 360 ps
     - ``s_axis_tready`` 400 ps
   * - ``det_*``
     - south
     - 405 ps
     - 360 ps
   * - ``s_axil_*``
     - west
     - 900 ps of ``clk_cfg``
     - 900 ps of ``clk_cfg``
   * - ``rst_core_n``, ``rst_cfg_n``
     - north
     - half a period of their own clock
     -
   * - ``scan_*``
     - west
     - 30% of the shift period
     - 30% of the shift period

Section pacing
--------------

The detector reads a tile in 512 cycles, plus 3 cycles of read latency and one
of release turnaround. A section of any mask therefore occupies a half for at
least that long once it is presented, and the block takes sections at most
at that rate in steady state. With every beam active a section is 450 beats,
so the line rate (one section every 637 cycles) never waits, but sections
offered back to back wait about 66 cycles each. Sparse sections are shorter,
and at the line rate they can arrive every 320 cycles; the parser must then
hold them, since ``s_axis_tready`` stays low until a half is free. The parser's
buffer should be sized for the detector's read time, not for the section
length.

Power
-----

The block has one supply and one ground. M8 and M9 carry its straps; the
block's supply pins are its M9 straps, which the top joins. The block's own static drop is limited to 3% of the supply at
the workload's power with 5 mW for each SRAM; the README gives the measured
figure. The top's own drop adds to
this, so the top must budget its grid for its own share of the rail.
