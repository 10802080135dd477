Release 3.0
===========

Release 3.0 was built and signed off by one ``make signoff THREADS=7`` in a fresh clone of commit 1adc605,
with an empty ``build/``, beside a CI run on eight threads. It laid out both levels on eight threads, wrote the
hand-off views and compared both abstracts with release 2.0's, ran the sign-off command with the release bars
on the four configurations, two side by side on four threads each, the tiles first, and then the project's own
checks. All 24 steps passed, in 112 minutes, and all four configurations gave SIGNOFF PASS with the power
goals. The layouts have the same checksums as those of the working build, whose whole runs recorded the
figures in ``runs/signoff.csv`` beforehand (commit 7630369).

::

   PASS tile_layout (100 s)
   PASS tile_views (6 s)
   PASS top_layout (77 s)
   PASS handoff (37 s)
   PASS abstract_compare_case (0 s)
   PASS signoff_pts_tile_fast (1405 s)
   PASS signoff_pts_tile (1437 s)
   PASS signoff_pts_top (3004 s)
   PASS signoff_pts_top_fast (3036 s)
   PASS floorplan_tile (1 s)
   PASS floorplan_top (2 s)
   PASS floorplan_abstract (4 s)
   PASS scan_shift_tile (4 s)
   PASS scan_shift_top (6 s)
   PASS fourstate (1 s)
   PASS vt_mix_tile (1 s)
   PASS vt_mix_top (1 s)
   PASS flat_timing (699 s)
   PASS flat_timing_case (51 s)
   PASS hold_classes (1281 s)
   PASS hold_classes_case (0 s)
   PASS clock_report (0 s)
   PASS power_breakdown (11 s)
   PASS picture (3 s)
   failed steps:
   run time: 112 min on 7 threads
   24 passed, 0 failed

Verdicts::

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Measures and what each saved
----------------------------

The measures are those of ``doc/plan.rst``, section *Release 3.0*. Each combination was laid out on three
threads from a working copy and judged with the sign-off command's power check alone (``--only power``), on
tile 0's activity as the sign-off run takes it, and on tile 3's as a study.

.. list-table::
   :header-rows: 1

   * - tile RTL and tree
     - tile 0, 1.0 GHz
     - tile 3, 1.0 GHz
   * - release 2.1
     - 8.062 mW
     -
   * - P1 (sum gates)
     - 8.190 mW
     -
   * - P1, P2 (small clock buffers)
     - 8.014 mW
     -
   * - P2
     - 8.179 mW
     -
   * - P4 (product sums)
     - 7.237 mW
     -
   * - P4, P2
     - 7.082 mW
     - 6.440 mW
   * - P1, P4, P2
     - 7.222 mW
     - 6.028 mW
   * - P1, P4, P5 (lane 0 of tile 0 unclocked)
     - 7.224 mW
     -
   * - P1, P4, P5, P2, as built
     - 7.078 mW
     -

P4 saved 0.98 mW on tile 0, mostly clock pins (352 flip-flops fewer) and the accumulators' carry-save step.
P2 saved 0.15 mW once P4 was in, and cost 0.12 mW on release 2.1's RTL. P1 cost tile 0 0.14 mW, since its
groups are open 85% of the cycles and its four gated branches took 50 more clock buffers, and saved 0.41 mW on
tile 3's activity. P5 made up P1's cost on tile 0. The top's data gates (P3) and the new tiles' timing views
lowered the top's own logic from 5.23 mW to 3.86 mW at 1.0 GHz (power without tiles and SRAMs).

Power before and after
----------------------

From ``make power-breakdown`` on the sign-off runs of release 2.1 and release 3.0 (mW at TT on the workload run;
the flip-flops' clock pins are an estimate and are counted with the clock network).

.. list-table:: Tile 0, by kind
   :header-rows: 1

   * - kind
     - release 2.1, 1.0 / 1.2 GHz
     - release 3.0, 1.0 / 1.2 GHz
   * - clock network
     - 2.933 / 3.503
     - 2.337 / 2.793
   * - sequential
     - 1.369 / 1.633
     - 1.118 / 1.332
   * - combinational
     - 3.205 / 3.822
     - 3.163 / 3.771
   * - repair buffers
     - 0.464 / 0.554
     - 0.355 / 0.423
   * - hold buffers
     - 0.066 / 0.078
     - 0.078 / 0.093
   * - port buffers
     - 0.025 / 0.030
     - 0.026 / 0.031
   * - total (goal 7.25 / 8.65)
     - 8.062 / 9.620
     - 7.078 / 8.443

.. list-table:: Tile 0, by unit (1.0 GHz)
   :header-rows: 1

   * - unit
     - release 2.1
     - release 3.0
   * - clock network
     - 2.933
     - 2.337
   * - lane products
     - 2.757
     - 2.827
   * - lane accumulators
     - 1.603
     - 1.109
   * - chain
     - 0.401
     - 0.406
   * - lane post stages
     - 0.217
     - 0.202
   * - broadcast group copies
     - 0.077
     - 0.105
   * - broadcast input registers, control, adder tree, scan
     - 0.074
     - 0.090

.. list-table:: Top, by kind and unit
   :header-rows: 1

   * - part
     - release 2.1, 1.0 / 1.2 GHz
     - release 3.0, 1.0 / 1.2 GHz
   * - tiles (8 × tile 0)
     - 64.496 / 76.960
     - 56.624 / 67.544
   * - SRAMs
     - 15.592 / 18.596
     - 15.595 / 18.598
   * - clock network
     - 2.583 / 3.087
     - 1.881 / 2.246
   * - repair buffers
     - 1.265 / 1.512
     - 0.958 / 1.144
   * - hold buffers
     - 0.336 / 0.402
     - 0.215 / 0.257
   * - sequential and combinational
     - 1.031 / 1.232
     - 0.784 / 0.935
   * - by unit: averaging lanes
     - 1.620 / 1.939
     - 0.916 / 1.094
   * - by unit: result path
     - 0.031 / 0.036
     - 0.014 / 0.016
   * - total (goal 78.5 / 93.6)
     - 85.322 / 101.811
     - 76.071 / 90.741

The array searches in 88.7% of the workload (88.3% at 1.2 GHz). In tile 0 the groups' sum gates are open
85.4% of the cycles and lane 0's gate 0.1% (reset), against 88.8% for the ``mac`` gates; at the top the
averaging lanes' head gates are open 34.5% and the result path's 0.3%.

Leakage at TT rose in the tile from 39.1 µW to 47.7 µW, with SLVT at 12.5% of the cells against 9.7%, and
stayed at 17.2 µW for the top's own cells (17.0 µW before). Neither level needed the Vt recovery stage.

.. list-table:: Vt mix (``make vt-mix-tile``, ``vt-mix-top``)
   :header-rows: 1

   * - level
     - RVT (at least 30%)
     - LVT
     - SLVT (at most 32%)
     - leakage at TT
   * - ``pts_tile`` (30,864 cells)
     - 60.9%
     - 26.7%
     - 12.5%
     - 47.7 µW
   * - ``pts_top`` own cells (16,175)
     - 82.0%
     - 9.5%
     - 8.5%
     - 17.2 µW

Timing, IR and clock trees
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pts_tile``, 1.0 / 1.2 GHz
     - ``pts_top``, 1.0 / 1.2 GHz
   * - setup slack at SS, ``func``
     - +101.0 / +9.3 ps
     - +228.1 / +61.1 ps (estimate)
   * - setup slack at TT and FF, ``func``
     - +175.3 / +116.8 ps, +210.8 / +152.4 ps
     - +314.1 / +147.1 ps, +342.8 / +175.8 ps
   * - setup slack at SS, ``shift``
     - +2,696.6 ps
     - +412.1 / +245.1 ps
   * - hold slack at SS, TT and FF, both modes
     - +28.7, +16.8, +10.6 ps
     - +25.8, +16.9, +10.7 ps (estimate)
   * - flat timing, setup at SS and hold at FF, ``func``
     -
     - +172.1 / +5.1 ps setup, +9.7 ps hold; across tile boundaries +290.7 / +166.9 ps setup, +56.5 ps hold
   * - static IR drop, worse rail
     - 0.54% / 0.65%
     - 1.28% / 1.52% (estimate)
   * - ``clk`` insertion delay at SS, skew, clock-pin slew at TT
     - 246.4 ps, 16.0 ps, 25.4 ps
     - 364.1 ps, 24.5 ps, 29.3 ps
   * - clock buffers, hold buffers
     - 306, 630
     - 217, 1,924
   * - clock network power (breakdown)
     - 2.337 / 2.793 mW
     - 1.881 / 2.246 mW

Release 2.1 had 286.9 ps of insertion delay in the tile, 240 clock buffers and 570 hold buffers, and 401.9 ps
at the top with 190 clock buffers and 1,756 hold buffers. The tile's tree of BUFx4 to BUFx8 is 40 ps shorter
with 66 more, smaller buffers, and the top, balanced against it, is 38 ps shorter. The top has 168 more hold
buffers than release 2.1, which draw 0.12 mW less. The setup slack of the tile at 1.2 GHz fell from +15.0 ps
to +9.3 ps. Its worst paths are the root stages and the product sums that P4 moved into the product stage
(``group[3].data[7]`` to ``lane[14].u_lane.product_real[11]``, +4.8 ps in the flow's timing).

Sign-off excerpts
-----------------

::

   pts_tile:       PASS  goals  2 of 2 items passed; 8467.2 (at most 8468), 7.0779 (at most 7.25)
   pts_tile:       PASS  power  3 of 3 items passed: 7.078 mW on the run test=workload, mode func, corner TT
   pts_tile_fast:  PASS  power  3 of 3 items passed: 8.443 mW on the run test=workload (goal at most 8.65)
   pts_top:        PASS  power  4 of 4 items passed; note: each pts_tile counts with the 7.078 mW of its own run
   pts_top:        figures: power_mw=76.071 setup_slack_ns=0.22812 hold_slack_ns=0.010734 (goal at most 78.5)
   pts_top_fast:   figures: power_mw=90.741 setup_slack_ns=0.061125 hold_slack_ns=0.010734 (goal at most 93.6)
   pts_tile:       PASS  mutants: 30 of 30 caught (3 others proved equivalent); control 15 of 20
   pts_top:        PASS  mutants: 28 of 30 caught by the testbench alone; control 18 of 20 (3 others proved equivalent)
   pts_top:        note: survivor 90 (control): rtl/pts_tile.sv:152: u_tile_5.sum_active[3] stuck at 1
   clock_report: pts_tile insertion delay 246.4 ps, clock skew 16.0 ps; pts_top 364.1 ps, 24.5 ps
   hold_classes: pass
   compare_abstract: 81 pins, size 112.806 BY 75.06: PASS against tests/cases/abstracts/pts_tile_release_2_0.json
   compare_abstract: 172 pins, size 497.224 BY 198.12: PASS against tests/cases/abstracts/pts_top_release_2_0.json

What failed on the way
----------------------

* The first review showed that sign-off takes the tile's activity from tile 0, where P1, the first plan's main
  measure, saves almost nothing (design review V1). P4 and P5 were added after that.
* Zeroing the operand of a lane without a match grew the synthesized tile by 100 µm², past release 2.0's
  outline, and was dropped. A sum gate for each lane instead of each group grew it by 20 µm².
* A tree of BUFx4 to BUFx12f at the top gave 1,620 hold buffers and 521 ps of insertion delay, against 1,130
  and 364 ps with the stock list, and was dropped without a power run.
* The first whole run of the tile failed the ``design`` check: a simulation-only block in ``pts_tile`` held
  the gate checks' reset counter without an assertion (``tool_switches``). The counter and the assertions now
  stand in one block.
* ``make fourstate`` failed on the top's data-gate assertions, which compared the unknown read data of an SRAM
  word not yet written with ``==``. They compare with ``===`` now.
* ``make floorplan-check`` failed on the tile's starting utilization, 52.8% in release 2.0's frozen outline.
  The check now takes a frozen outline whose cells give no more than the target, and its failing case holds
  twice the tile's cells to the outline.
* The working build's first whole runs of ``pts_top`` and ``pts_top_fast`` failed ``levels`` alone, because
  the tiles' runs had failed ``record`` before the new figures were recorded.

The picture of the top's merged GDS, drawn by the run's ``make picture-gds``, is ``runs/pts_top_release_3_0_gds.png``.
