Runs
====

Every run is at the ASAP7 SS corner with 5% OCV and the SDC's uncertainty for setup (func mode unless noted),
and at the FF corner for hold. Placement slack is timed with ideal clocks and wires estimated from the
placement. Overflow and DRC count stay empty until a run reaches global and detailed routing. The area of a
flow run is the placed cell area, taps and repair buffers included. A sign-off run gives the sign-off
command's own figures, whose cell area leaves the taps out. The commit is that of the RTL and of the flow
scripts the layout was built from, and for a sign-off or check run that of the checkout it ran in.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (µm²)
   * - tile_place_medium (synthesis effort medium)
     - RTL 8557f57
     - detailed placement
     - -10.5
     - -17.8
     - -0.3 (ideal clocks)
     -
     -
     - 3,721
   * - tile_place_high (synthesis effort high)
     - RTL 8557f57
     - detailed placement
     - +0.3
     - 0.0
     - -1.8 (ideal clocks)
     -
     -
     - 3,687
   * - tile_cts_first (effort high)
     - RTL 56437f9
     - clock tree, repair
     - +16.6
     - 0.0
     - func +10.1, shift -26.8
     -
     -
     - 3,723
   * - tile_cts_scan_enable
     - RTL 8557f57
     - clock tree, repair
     - +16.2
     - 0.0
     - func +10.4, shift +10.4
     -
     -
     - 3,723
   * - tile_routed_first
     - RTL 8557f57
     - GDS
     - +20.8
     - 0.0
     - +10.0 in both modes
     - 7 tracks on 7 edges
     - 0
     - 3,759
   * - tile_signoff (layout of tile_routed_first)
     - checkout 4fa4966
     - sign-off PASS, 26 checks
     - +26.6
     - 0.0
     - +10.0, both modes
     - 7 tracks on 7 edges
     - 0 (router and deck), 11,311 stock markers not judged
     - 3,735 (taps excluded)
   * - top_plan_views (plan's SRAM floorplan, tile views)
     - RTL 4df9e24
     - global route
     - +67.0 (after the tree)
     - 0.0
     - +6.6 (after the tree)
     - 1,894 tracks on 906 edges
     -
     -
   * - top_placed (SRAM pairs apart)
     - RTL 4df9e24, flow 967b44f
     - detailed placement
     - +31.6
     - 0.0
     - +2.4 (ideal clocks)
     -
     -
     - 1,674
   * - top_routed (SRAM pairs apart)
     - RTL 4df9e24, flow 967b44f, GDS merge 15d9276
     - GDS
     - +120.8 (extracted)
     - 0.0
     - +4.0
     - 1 track on 1 edge
     - 0
     - 2,092
   * - top_signoff (layout of top_routed)
     - checkout 4302afe
     - sign-off PASS, 29 checks
     - +124.0
     - 0.0
     - +4.0, both modes
     - 1 track on 1 edge
     - 0 (router and deck), 81,419 stock markers not judged
     - 1,876 (taps excluded)
   * - top_flat_timing (layout of top_routed, tiles flat)
     - checkout 36f0d7c
     - flat timing FAIL
     - +23.5 (inside a tile)
     - 0.0
     - func -9.7 (TNS -106.3), shift -9.9 (TNS -244.1)
     -
     -
     -
   * - top_hold_margin (top rebuilt from the clock tree, hold margin 25 ps)
     - flow 0feea37, figures recorded at 7537630
     - sign-off PARTIAL, 11 checks (layout, timing, power)
     - +127.4
     - 0.0
     - +8.1 (shift)
     - 1 track on 1 edge
     - not run
     - 1,996 (taps excluded)
   * - top_flat_timing_fixed (parasitics read into one set)
     - checkout 323c4c9
     - flat timing PASS
     - +23.5 (inside a tile)
     - 0.0
     - +9.4, both modes
     -
     -
     -
   * - signoff_clean, ``pts_tile`` (``make signoff``, fresh clone)
     - checkout 323c4c9
     - sign-off PASS, 27 checks
     - +26.6
     - 0.0
     - +10.0, both modes
     - 7 tracks on 7 edges
     - 0 (router and deck), 11,311 stock markers not judged
     - 3,735 (taps excluded)
   * - signoff_clean, ``pts_top``
     - checkout 323c4c9
     - sign-off PASS, 30 checks; own checks 14 of 14
     - +127.4
     - 0.0
     - +8.1 (shift)
     - 1 track on 1 edge
     - 0 (router and deck), 81,055 stock markers not judged
     - 1,996 (taps excluded)
   * - eco_margin10, ``pts_top`` built with a 10 ps hold margin, ECO stage to 25 ps
     - flow 920daf0
     - ECO stage, final reports, sign-off routing and drc PASS
     - +92.6 (ECO stage's own timing)
     - 0.0
     - +10.6 before, +26.7 after (ECO stage); flat +9.4
     - 0
     - 0 (router and deck)
     -
   * - release_1_0, ``pts_tile`` (``make signoff``, fresh clone)
     - checkout 6784604
     - sign-off PASS, 27 checks, goals included; release bars PASS
     - +26.6
     - 0.0
     - +10.0, both modes
     - 0 (final table)
     - 0 (router and deck), 11,311 stock markers not judged
     - 3,735 (taps excluded)
   * - release_1_0, ``pts_top``
     - checkout 6784604
     - sign-off PASS, 29 checks; release bars PASS; own checks pass
     - +91.6
     - 0.0
     - +28.3, both modes
     - 0 (final table)
     - 0 (router and deck), 81,496 stock markers not judged
     - 2,139 (taps excluded)
   * - eco_1_1_function (functional ECO on release 1.0's top)
     - checkout 89f79f5
     - cones built, placed, routed
     - -199.8
     -
     - +10.1, both modes
     -
     - 0 (router)
     -
   * - eco_1_1_timing (timing stage after it)
     - checkout 89f79f5
     - ECO routed, 463 cells added
     - +46.1
     - 0.0
     - +28.5, both modes
     -
     - 0 (router)
     -
   * - release_1_1, ``pts_top_eco``
     - checkout 89f79f5
     - sign-off PASS, 30 checks, frozen included; release bars PASS; own checks pass
     - +66.2
     - 0.0
     - +28.3, both modes
     -
     - 0 (router and deck), 82,779 stock markers not judged
     - 2,213 (taps excluded)
   * - release_1_1_rebuild, ``pts_tile``, ``pts_top``, ``pts_top_eco`` (``make release-rebuild``)
     - worktree of f8530e7
     - sign-off PASS, 28, 30 and 31 checks, ``record`` within 2%; release bars PASS
     -
     -
     -
     -
     -
     -
   * - tile_2_0_trial (no spare cells, M5 straps 0.12 µm)
     - RTL 2bd81af
     - ECO stage
     - -8.7 (+8.7 before the stage's hold padding; +8.7 with padding only of missed ends)
     - 0.0
     - +13.6 (+11.0)
     - 0
     - 0
     -
   * - tile_2_0 (``pts_tile``, ``pts_tile_fast``)
     - layout 2b15f3d
     - GDS; sign-off PASS at 1.2 GHz (26 checks; release bars PASS, 27), OPEN at 1.0 GHz (die-area goal)
     - +14.8 at 833 ps, +75.2 at 1,000 ps
     - 0.0
     - +10.6
     - 0
     - 0
     - 4,759.7 (taps excluded)
   * - top_2_0_m7_10_8 (``pts_top_fast``, M7 every 10.8 µm)
     - layout 2b15f3d
     - GDS; sign-off FAIL at 1.2 GHz on ``ir`` alone (2.21%)
     - +49.0
     - 0.0
     - +24.8
     - 0
     - 0
     -
   * - top_2_0 (``pts_top``, ``pts_top_fast``, M7 every 5.4 µm)
     - layout 0235b45
     - GDS; sign-off PASS at 1.2 GHz (29 checks; release bars PASS, 30); OPEN at 1.0 GHz on ``levels`` alone
       (+202.3 ps)
     - +45.0 at 833 ps
     - 0.0
     - +22.9
     - 0
     - 0
     - 2,135.2 (taps excluded)
   * - top_2_0_hold10 (``pts_top_fast``, hold margin 10 ps, timing and hold classes only)
     - trial: the flow of 72c651c with PORT_HOLD_EXTRA_PS unset
     - GDS; ``make hold-classes`` pass at 10 ps, ports' drop under 50 ps 7.6 ps
     - +41.4
     - 0.0
     - +10.9
     - 0
     - 0
     -
   * - release_2_0, ``pts_tile``, ``pts_tile_fast`` (``make signoff``, fresh clone)
     - cf5fe7d
     - GDS; sign-off PASS (27 checks each), release bars PASS
     - +14.8 at 833 ps, +75.2 at 1,000 ps
     - 0.0
     - +10.6
     - 0
     - 0
     - 4,759.7 (taps excluded)
   * - release_2_0, ``pts_top``, ``pts_top_fast`` (hold margin 10 ps, 12 ps on ports)
     - cf5fe7d
     - GDS; sign-off PASS (29 checks each), release bars PASS; 1,756 hold buffers
     - +54.3 at 833 ps, +221.3 at 1,000 ps
     - 0.0
     - +10.8
     - 0
     - 0
     - 1,995.6 (taps excluded)
   * - eco_2_1_trial_all_nets (metal-only ECO, every touched net routed anew on M2 to M4)
     - trial in the working build folder, before 0911d75
     - ECO database; 0 routing violations, 1 neighbour moved; M4 and V3 changed by nets that only gain a load
     - +19.8 at 833 ps
     - 0.0
     - +11.1
     -
     - 0
     -
   * - eco_2_1_trial_m2_m3 (every touched net held to M2 and M3; then with the wire of nets that only gain a load kept)
     - trials in the working build folder, before 0911d75
     - ECO database; 0 routing violations; M4 and V3 still changed by rerouted nets
     - +16.7 and +17.2 at 833 ps
     - 0.0
     - +11.1
     -
     - 0
     -
   * - eco_2_1 (new nets and nets that lose a pin on M2 to M4, nets that gain a load keep their wire)
     - 0911d75; a trial before it deleted the tie nets, and sign-off counted 19 tie cells as removed
     - ECO database and GDS; 44 nets changed, 1 neighbour moved
     - +19.3 at 833 ps (ECO extraction), +32.4 (sign-off)
     - 0.0
     - +10.8
     -
     - 0
     - 1,995.6 (taps excluded)
   * - release_2_1, ``pts_top_eco``, ``pts_top_eco_fast`` (``make signoff``, fresh clone)
     - 4a9b3e4
     - GDS; release bars PASS at all six configurations; 0 cells added, removed, moved, resized, 44 nets rerouted
     - +32.4 at 833 ps, +199.4 at 1,000 ps
     - 0.0
     - +10.8
     - 0
     - 0
     - 1,995.6 (taps excluded)
   * - tile_3_0_trials (P1 to P5 in combinations, three threads, ``--only power``)
     - working copies of 2dbcf0d
     - GDS; tile 0's power 7.078 to 8.190 mW (``release_3_0.rst``)
     - +4.5 to +11.1 at 833 ps (flow)
     - 0.0
     -
     -
     -
     -
   * - top_3_0_small_clock_buffers (BUFx4 to BUFx12f at the top)
     - working copy of 2dbcf0d
     - GDS; 1,620 hold buffers, 521 ps insertion delay; dropped
     - +41.2 at 833 ps (flow)
     - 0.0
     -
     -
     -
     -
   * - release_3_0, ``pts_tile``, ``pts_tile_fast`` (``make signoff``, fresh clone)
     - 1adc605
     - GDS; release bars PASS at both grades, 7.078 / 8.443 mW
     - +9.3 at 833 ps, +101.0 at 1,000 ps
     - 0.0
     - +10.6
     - 0
     - 0
     - 4,501.6 (taps excluded)
   * - release_3_0, ``pts_top``, ``pts_top_fast`` (``make signoff``, fresh clone)
     - 1adc605
     - GDS; release bars PASS at both grades, 76.07 / 90.74 mW
     - +61.1 at 833 ps, +228.1 at 1,000 ps
     - 0.0
     - +10.7
     - 0
     - 0
     - 2,066.9 (taps excluded)
   * - tile_4_0_outline (outline by the rule, band of the middle third in microns)
     - db2974a
     - GDS; sign-off of ``pts_tile_fast`` PASS but ``record``, 8.488 mW; replaced when the bands changed
     - +14.0 at 833 ps (flow), +18.6 (sign-off)
     - 0.0
     - +11.0
     - 0
     - 0
     - 4,515.2 (taps excluded)
   * - top_4_0_release_2_0_dimensions (channels 10, margins 8 and 4 µm around the new tile)
     - db2974a
     - GDS; 93,934 µm², 2,902 hold buffers; dropped
     - +63.7 at 833 ps (flow)
     - 0.0
     - +11.2
     - 0 (one edge over the adjusted capacity)
     - 0
     - 2,327.2 (taps included)
   * - top_4_0_trial (channels 5.4, margins 4 and 2.16 µm; ``--only`` without power and ``ir``)
     - working copy of e2a9b06
     - GDS; 88,006 µm², 1,704 hold buffers; the review's layout
     - +77.9 at 833 ps (flow)
     - 0.0
     - +11.1
     - 0
     - 0
     - 2,240 (taps included)
   * - release_4_0, ``pts_tile``, ``pts_tile_fast`` (``make signoff``, fresh clone)
     - 7ecb000
     - GDS; release bars PASS at both grades, 7.128 / 8.507 mW, 7,995.2 µm²
     - +13.4 at 833 ps, +84.6 at 1,000 ps
     - 0.0
     - +10.5
     - 0 (0 / 1 / 8 over the adjusted capacity)
     - 0
     - 4,522.1 (taps excluded)
   * - release_4_0, ``pts_top``, ``pts_top_fast`` (``make signoff``, fresh clone)
     - 7ecb000
     - GDS; release bars PASS at both grades, 76.49 / 91.27 mW, 88,006 µm²
     - +77.5 at 833 ps, +237.0 at 1,000 ps
     - 0.0
     - +10.7
     - 0 (1 / 0 / 3 over the adjusted capacity)
     - 0
     - 2,010.6 (taps excluded)
   * - release_4_1, ``pts_tile``, ``pts_tile_fast`` (``make signoff``, fresh clone; hand-off Vt-mix report
       with the tile's figures before Vt recovery: 45.8 µW, after 36.8 µW)
     - 475cd02
     - GDS; release bars PASS at both grades, 7.128 / 8.507 mW, 7,995.2 µm²; release 4.0's figures
     - +13.4 at 833 ps, +84.6 at 1,000 ps
     - 0.0
     - +10.5
     - 0 (0 / 1 / 8 over the adjusted capacity)
     - 0
     - 4,522.1 (taps excluded)
   * - release_4_1, ``pts_top``, ``pts_top_fast`` (``make signoff``, fresh clone)
     - 475cd02
     - GDS; release bars PASS at both grades, 76.49 / 91.27 mW, 88,006 µm²; release 4.0's figures
     - +77.5 at 833 ps, +237.0 at 1,000 ps
     - 0.0
     - +10.7
     - 0 (1 / 0 / 3 over the adjusted capacity)
     - 0
     - 2,010.6 (taps excluded)

The top's placed and routed figures are those of the flow's detailed-placement and final reports of the run
recorded in ``top_routed.rst``. The first flat timing run of the routed top, whose hold misses into the SRAM
inputs led to the hold margin of 25 ps (commit 0feea37), is recorded in ``figures_before_clean_signoff.rst``
with the other figures that the clean run replaced in the documents.

Records: ``tile_synthesis_effort.rst``, ``tile_first_placement.rst``, ``tile_clock_tree_scan_enable.rst``,
``tile_routed_first.rst`` and ``tile_signoff.rst``, with ``first_synthesis_lanes.rst`` for the choice of
``LANES``. The top's are ``top_first_placement.rst`` and ``top_routed.rst``. The project's own checks are in
``checks_equivalence.rst``, ``checks_scan_shift.rst``, ``checks_fourstate.rst``, ``checks_vt_mix.rst`` and
``checks_flat_timing.rst``. The run from a clean checkout is ``signoff_clean.rst``, and the figures that it
replaced in the documents are in ``figures_before_clean_signoff.rst``. The ECO stage's runs on the clean layouts
and on a top built with a hold margin of 10 ps are in ``eco_stage.rst``. Release 1.0, its release bars and the
review run with another seed are in ``release_1_0.rst``, and release 1.1, the functional ECO on its top, in
``release_1_1.rst``; its rebuild from its own commit in ``release_1_1_rebuild.rst``. Release 2.0's first pass of
both levels at 833 ps is in ``release_2_0_first_pass.rst``, and the release itself, with the top's hold margin by
path class, in ``release_2_0.rst``. Release 2.1, the metal-only ECO of release 2.0's top, with its trials, is in
``release_2_1.rst``, release 3.0, the power recovery, with its trials, in ``release_3_0.rst``, release 4.0, the
area recovery, with its trials, in ``release_4_0.rst``, and release 4.1, which rebuilt release 4.0's layouts with
the tile's Vt-mix report before and after its Vt recovery, in ``release_4_1.rst``. The reading of the top's global
routing, which ends without overflow, is in ``top_global_route.rst``; the overflow column above gives the last
progress line for the runs before it and the final table from it on.
