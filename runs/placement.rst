Placement
=========

Two placements of the whole design, SS corner with OCV, 30 ps setup
uncertainty, scan flops and clock gates in, ideal clocks.

``place-1``, depth 4 netlist, core 419.04 x 108 um: clk_core -43.4 ps
(TNS -295 ps), utilization 51.7% placed. The worst paths ran from the mask
table's PRB select register (about 1,100 loads) through the prefix network
into ``u_prefix.next_first_beam``, which is logic depth in the RTL, not wire.
Without fences the ingress and mask-table logic spilled into the SRAM
channels, and about 1,500 nets crossed each group's innermost SRAM, so the
global placement fences each pair's channel to its own SRAMs' cells and keeps
the rest between the groups; the fences are removed after global placement.

``place-2``, depth 5 and the LVT clock gates (commit c4ca7f7): clk_core
-12.7 ps (TNS -98 ps), clk_cfg +343.7 ps, 40,861 cells, utilization 51.5%.
The worst path is again in the prefix network.

M6 use over each group's innermost SRAM, before the first global route:

.. list-table::
   :header-rows: 1

   * - group
     - nets crossing
     - M6 tracks
     - use without bands
     - use with the bands' 1,500 tracks
   * - 0 (west)
     - 1,144
     - 1,191
     - 96%
     - 43%
   * - 1 (east)
     - 1,045
     - 1,191
     - 88%
     - 39%

More nets cross than the plan's 830, because synthesis merges each word's
half select into the group select at the detector port, so 640 read nets cross
each group instead of 384. The bands carry the excess, and the first global
route had no overflow over the SRAMs. Keeping the half select as separate
cells in the channel would restore the planned figure; it has not been tried.
