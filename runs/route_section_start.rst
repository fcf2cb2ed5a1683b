Layout of the section-start RTL
===============================

The section-start change (commit 6e24f3a, with the start-beat fix of 9a80338)
was laid out again on the frozen outline, with the SRAM and pin placement of
the earlier layout. Four layouts were routed. Each took about four minutes
from synthesis to GDS at four threads; the trial sign-offs ran every layout
check of the sign-off command (``--only``, with the bench, mutants and faults
left to the final runs). Figures are at SS for setup and FF for hold, with the
A0 constraints (5 ps hold uncertainty) unless marked B0.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Setup (ps)
     - Hold FF (ps)
     - A0 slew on the B0 limit
     - Hold cells
     - Utilization
     - B0 ECO
   * - route-4
     - hold 10 ps, slew 90 ps
     - +45.4 (trial sign-off)
     - +9.6 (trial sign-off)
     - 51 pins over 90 ps, worst 102.2 ps
     - 4.38%
     - 51.88%
     - 1,235 cells added, 41 resized
   * - route-5
     - hold 13 ps, slew 86 ps
     - +33.8 (flow)
     - +16.2 (flow)
     -
     - 7.41%
     - 52.50%, over the 52.5% bound
     - not run
   * - route-6
     - hold 11 ps, slew 86 ps (70542e1)
     - +38.6 (trial sign-off)
     - +11.1 (trial sign-off)
     - 50 pins, worst 117.3 ps
     - 5.59%
     - 52.18%
     - 1,278 added, 78 resized; trial B0 sign-off of every layout check passed
   * - route-7
     - as route-6, start-beat fix
     - not judged
     -
     -
     -
     -
     - not run, die 0.43 um short
   * - route-8
     - as route-6, core frozen (1e58e53)
     - +19.4 (flow)
     - +14.2 (flow)
     - none, worst 88.0 ps
     - 7.03%
     - 52.31%
     - 50 hold cells added, nothing else

Route-4 kept the old margins and met hold at FF by 9.6 ps at the sign-off,
below the 10 ps that the B0 stepping relies on, while routing took data slew
from the placed 90 ps to 102 ps. Its ECO then needed 1,235 hold cells: the
slew repair sped up the scan paths next to the new buffers and pulled hold
to 1.5 ps on the B0 constraints. Route-5 aimed hold at 13 ps and cost 4,150
more hold cells, which put utilization just over its bound. Route-6 aimed at
11 ps, which the trial sign-off read as 11.1 ps.

The testbench then found that a start beat that cuts a section was written
into the window as payload, and the fix (9a80338) changed the synthesized
area slightly. The outline was still sized from the netlist, so route-7 came
out 0.43 um shorter than the frozen die and was not used. The core length is
now fixed at 436.32 um in the settings (1e58e53), and route-8 has the die of
the earlier layout, 440.64 x 112.32 um.

Route-8's ECO first still read 90.7 ps on one buffer that its slew repair had
added for a miss seen only on the global routes' estimate. The repair now
reads the extracted wires and aims at 88.2 ps; it then had nothing to repair,
and the ECO added 50 hold cells and changed no other cell.

Worst setup paths before and after, at SS in the sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Slack
     - Path
   * - signoff-3 (before the change)
     - +28.5 ps
     - ``u_unpack.u_mask_table.read_select`` to ``u_unpack.u_prefix.group_base_q[83]``
   * - route-6, trial sign-off
     - +38.6 ps
     - ``s_axis_tvalid`` to ``u_unpack.u_ingress.head_data[90]``

The worst path of route-8 is in ``signoff_5.rst``. Route-8 still took its
pins from the pin placer; the released layout, with the pins frozen, is
route-9 (``signoff_6.rst``).
