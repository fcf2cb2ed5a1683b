Runs
====

Each row is one run of the flow, the sign-off or the simulator on the whole
design. WNS, TNS and hold are at SS for setup and the worst corner for hold,
in ps; the placed rows use estimated wires and ideal clocks, the routed rows
the flow's own extraction, and the sign-off rows the sign-off's. Area is the
standard cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
     - Record
   * - synth-1
     - 09eb94c
     - synthesis, depths 2 to 5
     - +90 (estimate)
     - 0
     -
     -
     -
     - 4,689 to 5,377
     -
     - ``synthesis_depth.rst``
   * - place-1
     - before c4ca7f7
     - placement, depth 4
     - -43.4
     - -295
     -
     -
     -
     -
     - 51.7%
     - ``placement.rst``
   * - place-2
     - c4ca7f7
     - placement
     - -12.7
     - -98
     -
     -
     -
     - 6,586
     - 51.5%
     - ``placement.rst``
   * - route-1
     - 3d19ba9 with the first outline
     - GDS
     - +51.5
     - 0
     - +35.7
     - 0
     - 0
     - 7,503
     - 53.5%
     - ``route_outline.rst``
   * - route-2
     - 3d19ba9
     - GDS
     - +40.6
     - 0
     - +13.7
     - 0
     - 0
     - 7,571
     - 52.2%
     - ``route_outline.rst``
   * - signoff-1
     - 3d19ba9
     - whole sign-off on route-2
     - +46.8
     - 0
     - +13.2
     - 0
     - 0
     - 7,571
     - 52.16%
     - ``signoff_1.rst``
   * - route-3
     - ab9bb57
     - GDS, port buffers and slew repair
     - +28.5
     - 0
     - +13.3
     - 0
     - 0
     - 7,635
     - 52.30%
     - ``signoff_2.rst``
   * - signoff-2
     - a39838c, clean clone
     - whole sign-off on route-3
     - +28.5
     - 0
     - +13.3
     - 0
     - 0
     - 7,635
     - 52.30%
     - ``signoff_2.rst``
   * - signoff-3
     - 0adde19
     - whole sign-off on route-3, SIGNOFF PASS
     - +28.5
     - 0
     - +13.3
     - 0
     - 0
     - 7,635
     - 52.30%
     - ``signoff_3.rst``
   * - signoff-4
     - 478d9c3, clean clone
     - make signoff, SIGNOFF PASS
     - +28.5
     - 0
     - +13.3
     - 0
     - 0
     - 7,635
     - 52.30%
     - ``signoff_4.rst``
   * - eco-b0
     - 30266e4
     - B0 ECO on signoff-4's layout, its sign-off
     - +28.5
     - 0
     - +8.3 at 10 ps
     - 0
     - 0
     - 7,642
     - 52.31%
     - ``eco_b0.rst``
   * - route-4
     - 6e24f3a
     - GDS, section-start RTL, trial sign-off of the layout checks
     - +45.4
     - 0
     - +9.6
     - 0
     - 0
     - 7,437
     - 51.88%
     - ``route_section_start.rst``
   * - route-5
     - 6e24f3a, hold aimed at 13 ps
     - GDS
     - +33.8 (flow)
     - 0
     - +16.2 (flow)
     - 0
     - 0
     - 7,731
     - 52.50%
     - ``route_section_start.rst``
   * - route-6
     - 70542e1
     - GDS, trial sign-off of the layout checks for A0 and B0
     - +38.6
     - 0
     - +11.1
     - 0
     - 0
     - 7,581
     - 52.18%
     - ``route_section_start.rst``
   * - route-8
     - 1e58e53
     - GDS, core length frozen
     - +19.4 (flow)
     - 0
     - +14.2 (flow)
     - 0
     - 0
     - 7,641
     - 52.31%
     - ``route_section_start.rst``
   * - signoff-5
     - be45611
     - whole sign-off on route-8, SIGNOFF PASS
     - +25.6
     - 0
     - +14.0
     - 0
     - 0
     - 7,641
     - 52.31%
     - ``signoff_5.rst``
   * - eco-b0-2
     - be45611
     - B0 ECO on signoff-5's layout, its sign-off, SIGNOFF PASS
     - +24.2
     - 0
     - +9.0 at 10 ps
     - 0
     - 0
     - 7,644
     - 52.32%
     - ``eco_b0.rst``
   * - views-1
     - ed986a4
     - hand-off views of signoff-5 and eco-b0-2 timed in OpenSTA alone
     - +24.6
     -
     - +14.0
     -
     -
     -
     -
     - ``views_1.rst``
   * - route-9
     - ac442c1
     - GDS, pins frozen, B0 ECO
     - +33.4 (flow)
     - 0
     - +14.2 (flow)
     - 0
     - 0
     - 7,573
     - 52.17%
     - ``signoff_6.rst``
   * - signoff-6
     - 89bc394
     - the recorded figures' checks on route-9, all passed
     - +42.9
     - 0
     - +14.1
     - 0
     - 0
     - 7,573
     - 52.17%
     - ``signoff_6.rst``
   * - eco-b0-3
     - 89bc394
     - B0 ECO on route-9, its recorded figures' checks and frozen, all passed
     - +42.9
     - 0
     - +9.1 at 10 ps
     - 0
     - 0
     - 7,574
     - 52.17%
     - ``signoff_6.rst``
   * - views-2
     - 89bc394
     - hand-off views of route-9 and eco-b0-3 in OpenSTA alone, 24 of 24
     - +42.9
     -
     - +14.1
     -
     -
     -
     -
     - ``signoff_6.rst``
   * - release-1
     - 89bc394 (v1.0), clean clone
     - make signoff under the release bars, A0 and B0 SIGNOFF PASS
     - +42.9
     - 0
     - +14.1 (B0 +9.1 at 10 ps)
     - 0
     - 0
     - 7,573
     - 52.17%
     - ``release_1.rst``
   * - first-1228
     - release-1 layout, 59dce89
     - A0 routed layout timed at the grade's constraints
     - -48.1
     - -5302
     - +9.1
     -
     -
     - 7,573
     - 52.17%
     - ``first_1228.rst``
   * - route-1228-1
     - cabf64e
     - routed, A0's RTL at 813 ps
     - +39.7
     - 0
     - +8.5
     - 0
     - 0
     - 8,219
     - 53.54%
     - ``route_1228.rst``
   * - signoff-1228-1
     - cabf64e
     - full sign-off of route-1228-1, all but the record
     - +39.7
     - 0
     - +8.5
     - 0
     - 0
     - 8,219
     - 53.54%
     - ``route_1228.rst``
   * - route-1228-2
     - before b972c86
     - routed, replication and ingress patch
     - +26.0
     - 0
     - +6.1
     - 0
     - 0
     - 7,921
     - 52.91%
     - ``route_1228.rst``
   * - route-1228-3
     - before b972c86
     - routed, ingress patch alone
     - +30.2
     - 0
     - +6.6
     - 0
     - 0
     - 8,005
     - 53.08%
     - ``route_1228.rst``
   * - route-1228-4
     - before b972c86
     - routed, setup margin 25 ps
     - +44.7
     - 0
     - +6.2
     - 0
     - 0
     - 8,197
     - 53.49%
     - ``route_1228.rst``
   * - route-1228-5
     - b972c86
     - routed, slew target 84 ps
     - +51.1 (flow)
     -
     -
     - 0
     - 0
     - 8,165
     - 53.42%
     - ``route_1228.rst``
   * - route-1228-6
     - before b972c86
     - routed, area recovery after setup repair
     - +37.0 (flow)
     -
     -
     - 0
     - 0
     - 8,234
     - 53.57%
     - ``route_1228.rst``
   * - route-1228-7
     - before b972c86
     - routed, synthesis at the whole period
     - +40.3 (flow)
     -
     -
     - 0
     - 0
     - 8,290
     - 53.69%
     - ``route_1228.rst``
   * - route-1228-8
     - before b972c86
     - routed, setup margin 10 ps
     - +26.2 (flow)
     -
     -
     - 0
     - 0
     - 7,933
     - 52.93%
     - ``route_1228.rst``
   * - route-1228-9
     - before 41726b6
     - routed, setup repair without buffers
     - +42.0 (flow)
     -
     -
     - 0
     - 0
     - 7,950
     - 52.97%
     - ``route_1228.rst``
   * - route-1228-10
     - before 41726b6
     - routed, slew target 88 ps, no capacitance margin
     - +43.8 (flow)
     -
     -
     - 0
     - 0
     - 7,876
     - 52.81%
     - ``route_1228.rst``
   * - route-1228-11
     - before 41726b6
     - routed, route-1228-12 with setup margin 15 ps
     - +35.2 (flow)
     -
     -
     - 0
     - 0
     - 7,891
     - 52.84%
     - ``route_1228.rst``
   * - route-1228-12
     - 41726b6
     - routed, setup repair without buffers, slew 88 ps
     - +61.7 (flow)
     -
     -
     - 0
     - 0
     - 7,905
     - 52.87%
     - ``route_1228.rst``
   * - route-1228-13
     - before 41726b6
     - routed, area recovery on route-1228-12
     - +42.4 (flow)
     -
     -
     - 0
     - 0
     - 7,887
     - 52.83%
     - ``route_1228.rst``
   * - route-1228-14
     - before 41726b6
     - routed, hold margin 2 ps on route-1228-12
     - +48.4 (flow)
     -
     -
     - 0
     - 0
     - 7,893
     - 52.85%
     - ``route_1228.rst``
   * - signoff-1228-2
     - 50a8bb0
     - full sign-off of route-1228-12 with the record, SIGNOFF PASS
     - +68.8
     - 0
     - +6.2
     - 0
     - 0
     - 7,905
     - 52.87%
     - ``route_1228.rst``
   * - route-1228-15
     - 48fc075
     - routed, route-1228-12 with s_axis_tuser[26] at A0's place: the grade's layout
     - +42.1 (flow)
     -
     -
     - 0
     - 0
     - 7,860
     - 52.78%
     - ``route_1228.rst``
   * - signoff-1228-3
     - 48fc075
     - full sign-off of route-1228-15 with the record, SIGNOFF PASS
     - +48.8
     - 0
     - +6.3
     - 0
     - 0
     - 7,860
     - 52.78%
     - ``signoff_1228.rst``
   * - release-2
     - ddabaae
     - make signoff under the release bars from a fresh clone: A0, B0 and the grade, SIGNOFF PASS each; grade utilization open
     - +42.9 / +48.8
     - 0
     - +14.1 / +6.3
     - 0
     - 0
     - 7,573 / 7,860
     - 52.17% / 52.78%
     - ``release_2.rst``
   * - first-2to1
     - before 801ff59 (scripts as first written, not committed in that form)
     - 2:1 outline, first floorplan to routed; setup and the enable path compared with A0 by class at placement and global route
     - -30.0 placed, +43.5 global route, +53.9 routed
     -
     - +8.7
     - 0
     - 0
     - 7,872
     - 52.8%
     - ``first_2to1.rst``
   * - route-2to1-2 to route-2to1-7
     - 801ff59 (route-2to1-2), faf8da2 (route-2to1-6), 77c4779 (route-2to1-7)
     - 2:1 outline closure: growth 1.33, detector pins and port buffers, gap closed to M1 to M4, setup margin 45 ps
     - +61.2 (route-2to1-7)
     - 0
     - +8.8
     - 0
     - 0
     - 7,983
     - 52.17%
     - ``route_2to1.rst``
   * - signoff-2to1-1
     - 77c4779
     - full sign-off of route-2to1-7 with the record, SIGNOFF PASS
     - +68.8
     - 0
     - +8.5
     - 0
     - 0
     - 7,983
     - 52.17%
     - ``signoff_2to1.rst``
   * - release-3
     - fae97f9
     - make signoff under the release bars from a fresh clone, four configurations: A0, B0 and the grade SIGNOFF PASS; the 2:1 outline 29 checks passed, record failed (clone before d008572); release 1.2 not made
     - +42.9 / +42.9 / +48.8 / +68.8
     - 0
     - +14.1 / +9.1 / +6.3 / +8.5
     - 0
     - 0
     - 7,573 / 7,574 / 7,860 / 7,983
     - 52.17% / 52.17% / 52.78% / 52.17%
     - ``release_3.rst``
   * - release-4
     - 3c4fd32 (v1.2)
     - make signoff under the release bars from a fresh clone, four configurations: A0, B0, the grade and the 2:1 outline SIGNOFF PASS each, every layout byte for byte as before; grade utilization open; release 1.2
     - +42.9 / +42.9 / +48.8 / +68.8
     - 0
     - +14.1 / +9.1 / +6.3 / +8.5
     - 0
     - 0
     - 7,573 / 7,574 / 7,860 / 7,983
     - 52.17% / 52.17% / 52.78% / 52.17%
     - ``release_4.rst``
   * - eco-c0-1
     - before ad53ff1
     - C0 ECO, detect of 0x8000 from bits 15 to 1, one repair pass
     - -27.4 (own timing)
     -
     - +9.2
     -
     - 0
     - 821 cells added
     -
     - ``eco_c0.rst``
   * - eco-c0-2
     - before ad53ff1
     - C0 ECO, detect from m and e, one repair pass; 41 slew misses
     - -6.6 (own timing)
     -
     - +9.2
     -
     - 0
     - 1,124 cells added
     -
     - ``eco_c0.rst``
   * - eco-c0-3
     - ad53ff1
     - C0 ECO, three repair passes, no slew miss; DEF 3849ed21
     - +23.3 (own timing)
     -
     - +9.2
     -
     - 0
     - 7,706 (1,156 cells added)
     - 52.45%
     - ``eco_c0.rst``
   * - signoff-c0-layout
     - ad53ff1
     - sign-off of eco-c0-3 without bench, mutants, faults and power; equiv undecided at 12 prefix registers against the resynthesized RTL
     - +38.0
     - 0
     - +9.1
     -
     - 0
     - 7,706
     - 52.45%
     - ``eco_c0.rst``
   * - signoff-c0-1
     - c6ef25b
     - SIGNOFF PASS of fhrx-c0 with the record, own checks, proofs, views check
     - +38.0
     - 0
     - +9.1
     -
     - 0
     - 7,706
     - 52.45%
     - ``signoff_c0.rst``
   * - rebuild-5
     - 560fe3f
     - the five layouts from a clean clone, without sign-off: every routed DEF byte for byte as release-4 and eco-c0-3 (``excerpts/rebuild_5.txt``); release-5, the first release 1.3 run, was stopped unfinished
     -
     -
     -
     -
     -
     -
     -
     - README, Release 1.3
   * - release-6
     - 47b16fb, clean clone
     - make -j2 signoff under the release bars, stopped after 64 minutes: the clone had no copy of the specification's limits beside it, so the lock check had nothing to compare; A0 and the grade had given SIGNOFF PASS
     -
     -
     -
     -
     -
     -
     -
     - ``release_7.rst``
   * - release-7
     - 47b16fb (v1.3), clean clone
     - make -j2 signoff under the release bars, five configurations: A0, B0, C0, the grade and the 2:1 outline SIGNOFF PASS each, every layout byte for byte as before; grade utilization open; release 1.3
     - +42.9 / +42.9 / +38.0 / +48.8 / +68.8
     - 0
     - +14.1 / +9.1 / +9.1 / +6.3 / +8.5
     - 0
     - 0
     - 7,573 / 7,574 / 7,706 / 7,860 / 7,983
     - 52.17% / 52.17% / 52.45% / 52.78% / 52.17%
     - ``release_7.rst``
   * - probe-1
     - c9ad030
     - simulation probes of the RTL for the interface specification's rules: drain after a cut section (96 cases), input gap after a section with one active beam (285 cases), tile timing (2,073 tiles), ``STALL_COUNT`` (3 runs)
     -
     -
     -
     -
     -
     -
     -
     - ``probe_1.rst``
