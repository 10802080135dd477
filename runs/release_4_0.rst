Release 4.0
===========

Release 4.0 was built and signed off by one ``make signoff THREADS=7`` in a fresh clone of commit 7ecb000,
with an empty ``build/``, beside a CI run on eight threads. It laid out both levels on eight threads, wrote the
hand-off views, held both abstracts to release 3.0's pin plan and to release 4.0's own summaries, ran the
sign-off command with the release bars on the four configurations, two side by side on four threads each, the
tiles first, and then the project's own checks. All 26 steps passed, in 127 minutes, and all four
configurations gave SIGNOFF PASS with the die-area and power goals. The figures in ``runs/signoff.csv`` were
recorded beforehand by whole runs of the four configurations on the working build, whose DEFs and abstracts
the release run rebuilt byte for byte.

::

   PASS tile_layout (177 s)
   PASS tile_views (8 s)
   PASS top_layout (84 s)
   PASS handoff (44 s)
   PASS abstract_compare_case (0 s)
   PASS signoff_pts_tile_fast (1343 s)
   PASS signoff_pts_tile (1410 s)
   PASS signoff_pts_top (3203 s)
   PASS signoff_pts_top_fast (3209 s)
   PASS floorplan_tile (2 s)
   PASS floorplan_top (3 s)
   PASS floorplan_abstract (5 s)
   PASS scan_shift_tile (4 s)
   PASS scan_shift_top (8 s)
   PASS fourstate (0 s)
   PASS vt_mix_tile (2 s)
   PASS vt_mix_top (2 s)
   PASS flat_timing (851 s)
   PASS flat_timing_case (62 s)
   PASS hold_classes (1390 s)
   PASS hold_classes_case (0 s)
   PASS clock_report (0 s)
   PASS power_breakdown (11 s)
   PASS power_tile_3 (381 s)
   PASS area_breakdown (7 s)
   PASS picture (3 s)
   failed steps:
   run time: 127 min on 7 threads
   26 passed, 0 failed

Verdicts::

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Outline
-------

The outline rule (``flow/pts_tile/outline.tcl``) on release 3.0's frozen RTL (commit f5ff203, 4,259.2 µm²
with every flip-flop counted as its scan twin) gives a core of 7,605.7 µm² at 56%, rounded to 131 row pairs
and 1,991 sites, 107.514 × 70.740 µm, and a die of 109.674 × 72.900 µm (7,995.2 µm², aspect 1.504). The first
layout read::

   outline: DIE_AREA 0 0 109.674 72.900 CORE_AREA 1.080 1.080 108.594 71.820
   outline: cells 4259.2 um2 (flops as scan flops), core 107.514 x 70.740 um, utilization 56.00%, die aspect 1.504

The top's dimensions were then taken down as ``doc/plan.rst``, section *Release 4.0*, derives them, after a
trial top at release 2.0's dimensions around the new tile and one at the planned dimensions:

.. list-table::
   :header-rows: 1

   * - dimension
     - release 3.0
     - release 4.0, planned
     - as placed
     - set by
   * - channels
     - 10 µm
     - 5.4 µm
     - 5.382 to 5.430 µm
     - two tile halos, the taps and the chain's buffers
   * - west and east margins
     - 8 µm
     - 4 µm
     - 3.984 to 4.022 µm
     - core inset, tile halo, the input stage's port buffers (west)
   * - north and south margins
     - 4 µm
     - 2.16 µm
     - 2.148 and 2.164 µm
     - nothing inside the block; twice the tile's margin
   * - spine
     - 40 µm
     - 40 µm
     - 40.008 µm
     - the SRAM (33.60 µm), its halos and the tiles' halos, 37.92 µm, and a row pair beside each SRAM

.. list-table:: Die areas
   :header-rows: 1

   * - level
     - limit
     - release 3.0
     - release 4.0
   * - ``pts_tile``
     - at most 8,000 µm²
     - 8,467.2 µm²
     - 7,995.2 µm² (−5.6%)
   * - ``pts_top``
     - at most 94,000 µm²
     - 98,510.0 µm²
     - 88,005.8 µm² (−10.7%)

The trial top with release 2.0's dimensions came to 484.696 × 193.800 µm, 93,934 µm², 66 µm² under its
limit.

Area before and after
---------------------

From ``make area-breakdown`` on release 3.0's release build and on this one:

.. list-table:: ``pts_tile`` after layout (µm²)
   :header-rows: 1

   * - unit or kind
     - release 3.0
     - release 4.0
   * - lane products, accumulators, post stages and root
     - 814.7, 577.7, 1,205.5, 1,461.0
     - 816.4, 579.7, 1,211.5, 1,464.1
   * - chain, broadcast, adder tree, control, clock gates
     - 260.2
     - 261.7
   * - clock network (clock buffers)
     - 48.5 (306)
     - 53.9 (346)
   * - repair buffers
     - 50.8 (704)
     - 50.3 (682)
   * - hold buffers
     - 49.9 (630)
     - 50.6 (632)
   * - spares and ties
     - 72.6
     - 72.6
   * - taps
     - 31.6
     - 30.7
   * - fill and decap
     - 3,532.9
     - 3,052.7
   * - core
     - 8,066.1, 56.2% used
     - 7,605.5, 59.9% used

.. list-table:: ``pts_top`` by region after layout
   :header-rows: 1

   * - region
     - release 3.0 (µm², cells in its rows)
     - release 4.0 (µm², cells in its rows)
   * - tiles
     - 67,737.7
     - 63,961.9
   * - channels
     - 4,504.5, 3.0%
     - 2,361.1, 7.1%
   * - west and east margins
     - 2,401.0, 3.8 to 7.3%
     - 1,167.3, 12.2 to 24.7%
   * - north and south margins
     - 3,997.6, no rows
     - 1,996.0, no rows
   * - spine
     - 19,869.1, 12.3%
     - 18,519.5, 12.9%

The top's own cells take 2,240.2 µm² with taps against 2,302.8 µm²: 4,829 repair buffers against 5,078, and
2,162 hold buffers against 1,924.

Global routing
--------------

Both levels end global routing with no overflow at the router's own capacity. The tile keeps the few edges
over the adjusted capacity that release 3.0 had, and the top's tightest area is again the inner macro of
SRAM pair B::

   pts_tile  Total  870714  159854  18.36%  0 /  1 /  8
             [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
             [INFO GRT-9011] Tightest area (31.9, 46.7) (34.2, 49.0) um: 86% of what detailed routing can fill
   pts_top   Total 4169390  284174   6.82%  1 /  0 /  3
             [INFO GRT-9011] Tightest area (220.0, 91.2) (222.3, 93.5) um: 105% of what detailed routing can fill;
             0.3% of the die is above 100%.

Release 3.0 read 17.26% (0 / 1 / 3) in the tile and 5.67% (0 / 0 / 0) at the top, 104% at its tightest.
Detailed routing ended with no violation at either level.

Timing, power and grid
----------------------

Sign-off figures, 1.0 / 1.2 GHz where the grades differ, release 3.0 from its release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - setup at SS, ``func``, tile
     - +101.0 / +9.3 ps
     - +84.6 / +13.4 ps
   * - setup at SS, ``func``, top (estimate)
     - +228.1 / +61.1 ps
     - +237.0 / +77.5 ps
   * - hold at FF, both modes, tile and top
     - +10.6 ps, +10.7 ps
     - +10.5 ps, +10.7 ps
   * - flat timing, setup at SS, hold at FF
     - setup +172.1 / +5.1 ps, hold +9.7 ps
     - setup +176.8 / +9.8 ps, hold +9.4 ps
   * - power at TT on the workload, tile
     - 7.078 / 8.443 mW
     - 7.128 / 8.507 mW
   * - of which clock, internal, switching, leakage (1.0 GHz)
     - 0.872, 4.062, 2.959, 0.057 mW
     - 0.955, 4.104, 2.980, 0.044 mW
   * - power at TT on the workload, top
     - 76.07 / 90.74 mW
     - 76.49 / 91.27 mW
   * - of which the tiles and SRAMs (macros), own cells (1.0 GHz)
     - 72.22, 3.85 mW
     - 72.62, 3.87 mW
   * - leakage at TT, tile, top's own cells
     - 47.7 µW, 17.2 µW
     - 36.8 µW, 16.9 µW
   * - RVT and SLVT share, tile, top
     - 60.9% and 12.5%, 82.0% and 8.5%
     - 65.5% and 7.3%, 82.4% and 8.5%
   * - static IR drop, worse rail, tile, top (estimate)
     - 0.54 / 0.65%, 1.28 / 1.52%
     - 0.43 / 0.51%, 1.29 / 1.54%
   * - ``clk`` insertion delay at SS, tile, top
     - 246.4 ps, 364.1 ps
     - 295.8 ps, 388.2 ps
   * - clock skew, tile, top
     - 16.0 ps, 24.5 ps
     - 15.1 ps, 27.9 ps

Slack of every configuration at both corners, ``func`` mode, and ``shift``, release 3.0 first:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS, FF
     - hold at SS, FF
     - ``shift``, setup at SS, hold at FF
   * - ``pts_tile``
     - +101.0, +210.8 / +84.6, +208.5 ps
     - +28.7, +10.6 / +29.5, +10.5 ps
     - +2,696.6, +10.6 / +2,718.7, +10.5 ps
   * - ``pts_tile_fast``
     - +9.3, +152.4 / +13.4, +150.0 ps
     - +28.7, +10.6 / +29.5, +10.5 ps
     - as ``pts_tile``
   * - ``pts_top`` (estimate)
     - +228.1, +342.8 / +237.0, +343.2 ps
     - +25.8, +10.7 / +28.3, +10.7 ps
     - +412.1, +10.7 / +411.0, +10.7 ps
   * - ``pts_top_fast`` (estimate)
     - +61.1, +175.8 / +77.5, +176.2 ps
     - +25.8, +10.7 / +28.3, +10.7 ps
     - +245.1, +10.7 / +244.0, +10.7 ps

Power by kind at 1.0 GHz (``make power-breakdown``), release 3.0 first. The tile's clock network includes the
flip-flops' clock pins, and the top's rows leave out the tiles and SRAMs:

.. list-table::
   :header-rows: 1

   * - kind
     - ``pts_tile``
     - ``pts_top``, own cells
   * - clock network
     - 2.337 / 2.416 mW
     - 1.881 / 1.905 mW
   * - sequential
     - 1.118 / 1.126 mW
     - 0.393 / 0.395 mW
   * - combinational logic
     - 3.163 / 3.147 mW
     - 0.391 / 0.375 mW
   * - repair buffers
     - 0.355 / 0.330 mW
     - 0.958 / 0.957 mW
   * - hold buffers
     - 0.078 / 0.082 mW
     - 0.215 / 0.238 mW
   * - port buffers
     - 0.026 / 0.027 mW
     - 0.014 / 0.001 mW

The tile's 1.2 GHz margin rose from +9.3 ps to +13.4 ps, though the flow's own slack at 833 ps came out at
9.8 ps, against 14.0 ps in the first layout of the new outline. That first layout still had the band of the
middle third in microns. Widening the tile's band by about 0.2 µm gave another placement, and with it 4.2 ps
less. The Vt recovery stage then kept the flow's slack at 9.8 ps and returned 1,298 cells to RVT::

   vt_recovery: before RVT 61.3 %, SLVT 11.5 %, setup 9.8 ps, hold 11.0 ps
   vt_recovery: after RVT 65.5 %, SLVT 7.3 %, setup 9.8 ps, hold 10.9 ps, 1298 cells to RVT, 2251 refused

Leakage at TT fell from 47.7 µW to 36.8 µW, but the tile's power rose 0.05 / 0.06 mW. Its clock tree has 346
buffers in eight levels (path depth 6 to 8) against 306 in seven, with 333.6 to 337.8 ps of latency in the
tree builder's estimate against 277.9 to 286.8 ps, and the clock power rose by 0.08 mW. The builder chose that
tree on the new placement with the same settings. The top counts each tile eight times, so its figure rose
0.42 / 0.53 mW. Both goals still hold, by 0.12 / 0.14 mW in the tile and 2.0 / 2.3 mW at the top.

Checks of the project
---------------------

Each step passed in the release run:

* floorplan_tile, floorplan_top: outline at 56.00% starting utilization, pins, layers, keep-outs,
  chains, and each M6 band with its whole tracks (383 pitches in the tile, 381 tracks at the top, against 380);
  the band cases failed as they must, on 379.
* floorplan_abstract: both abstracts and GDS files keep their bands free, and the tile's metal stays out of
  the top's bands.
* handoff: make abstract-compare holds 79 tile and 170 top signal pins to release 3.0's names, edges,
  layers and order, and both abstracts to release 4.0's summaries.
* scan_shift_tile, scan_shift_top: every chain shifts its pattern through (tile 1,101 and 1,102, top
  9,389, 9,396 and 52 cells).
* vt_mix_tile, vt_mix_top: RVT 65.5% and SLVT 7.3% in the tile, 82.4% and 8.5% at the top, leakage at TT
  36.8 µW in the tile and 16.9 µW in the top's own cells.
* flat_timing: setup at SS +9.8 ps at 833 ps and +176.8 ps at 1,000 ps, hold at FF +9.4 ps; across tile
  boundaries setup +175.4 / +298.0 ps and hold +43.4 ps.
* hold_classes: worst hold 10.5 ps flat and 10.69 ps in the top's own timing, at both grades and modes.
* power_tile_3: the release 4.0 tile draws 6.061 mW on tile 3's activity, against 6.009 mW for release
  3.0's tile.
* area_breakdown, power_breakdown, clock_report and picture wrote their reports, and the
  picture is runs/pts_top_release_4_0_gds.png.

make signoff-review SEED=2 on the working build's layouts, which the release run rebuilt, gave::

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with 27 of 30 and 16 of 20 mutants in the tile and 27 of 30 and 19 of 20 at the top. CI passed 21 of 21 steps
in 758 s on eight threads in a clean clone of commit 7ecb000, beside the release run.

What failed on the way
----------------------

* The design review found the M6 bands one track short of a third (X1 of ``doc/design_review.rst``, section
  *Release 4.0*). On the new outline the middle third of a row in microns holds 379 of 1,139 M6 tracks. The
  bands are now laid on whole pitches, 381 tracks at the top and 383 pitches in the tile, and the floorplan and
  abstract checks count them. Their new failing cases hold 379.
* ``make abstract-compare-case`` had moved the ``DIRECTION`` line of the first pin instead of a shape, because
  its pattern ``RECT`` also matched ``DIRECTION``. It still failed, on a changed digest. The case now moves a
  shape, moves a pin to another edge and swaps two pins, and each must fail.
* A layout whose flow settings changed did not start again in a kept build folder, since only the netlist and
  SDC were compared. The layout inputs now include a digest of the flow settings and, at the top, of the tile
  views.
* The first sign-off of the new tile failed ``record`` only, as expected with a new outline, before the figures
  were recorded.
* The trial top's partial sign-off could not judge ``power`` and ``ir``, because its build held no tile run
  (``no file build/signoff/pts_tile/report.json``). They were judged on the working build.
* ``make doc-spares`` ignored a failing spare list in its first part. It now stops.

What was not checked
--------------------

* The tile's power on the activity of tiles 1 to 7, other than ``make power-tile TILE=3`` (6.061 mW), so the
  top's figure still counts tile 0's power eight times.
* The SRAM's view is typical-only, and the top's timing and IR figures through it and through the tiles'
  views are estimates.
