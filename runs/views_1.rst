Hand-off views in a plain timing session
========================================

Run ``views-1``: ``make views-check`` on the layouts of ``signoff-5`` (A0)
and ``eco-b0-2`` (B0), at commit ed986a4. It built the views of both
steppings and timed each corner and mode in OpenSTA alone, from the kit's
and the SRAM's Liberty, the view netlist, that corner's SPEF and the
hand-off SDC, with no other file. Every one of the 24 comparisons came
within 5 ps of the sign-off's worst slack: the largest gap was 2.3 ps, on
shift-mode hold at SS. The lines are in ``excerpts/views_1.txt``.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Setup at SS, views and sign-off (ps)
     - Hold at FF, views and sign-off (ps)
     - Largest gap (ps)
   * - A0
     - +24.6, +25.6
     - +14.0, +14.0
     - 2.3
   * - B0
     - +24.6, +24.2
     - +9.0, +9.0
     - 2.3

In shift mode the plain session leaves 8,188 registers untimed, because the
kit's clock gate passes no clock edge in OpenSTA while its enable is held by
``scan_en``. The sign-off times them, and the check prints the count as a
note; it does not fail on it. The integration notes say how the top times
shift mode. The self-test (``make views-check-selftest``) ran on the A0 views
of this layout and failed each bad input by name: the ingress budget moved by
100 ps (-75.4 ps against +25.6 ps), a missing SPEF, a sign-off figure that is
not a number, and a netlist cut short, from which the timer gave no figure.
