Release 4.1
===========

Release 4.1 was built and signed off by one ``make signoff THREADS=7`` in a fresh clone of commit 475cd02, with
an empty ``build/``, beside a CI run on eight threads for its first 27 minutes. It laid out both levels on eight
threads, wrote the hand-off views with the new Vt-mix reports, held both abstracts to release 3.0's pin plan and
to release 4.0's own summaries, ran the sign-off command with the release bars on the four configurations, two
side by side on four threads each, the tiles first, and then the project's own checks. All 27 steps passed, in
266 minutes, and all four configurations gave SIGNOFF PASS with the die-area and power goals. The run took twice
release 4.0's 127 minutes: this machine ran each step slower (the tile's sign-off 3,048 s against 1,410 s), and
the CI run shared it for the first 27 minutes and a second CI run for 25 minutes during the hold classes. The
release bars compared every figure with ``runs/signoff.csv``, which release 4.0's whole runs recorded, and none
was recorded again.

::

   PASS tile_layout (458 s)
   PASS tile_views (18 s)
   PASS top_layout (215 s)
   PASS handoff (110 s)
   PASS abstract_compare_case (1 s)
   PASS vt_report_case (2 s)
   PASS signoff_pts_tile (3048 s)
   PASS signoff_pts_tile_fast (3187 s)
   PASS signoff_pts_top (6218 s)
   PASS signoff_pts_top_fast (6274 s)
   PASS floorplan_tile (4 s)
   PASS floorplan_top (9 s)
   PASS floorplan_abstract (11 s)
   PASS scan_shift_tile (12 s)
   PASS scan_shift_top (23 s)
   PASS fourstate (3 s)
   PASS vt_mix_tile (4 s)
   PASS vt_mix_top (4 s)
   PASS flat_timing (1853 s)
   PASS flat_timing_case (112 s)
   PASS hold_classes (2658 s)
   PASS hold_classes_case (1 s)
   PASS clock_report (1 s)
   PASS power_breakdown (22 s)
   PASS power_tile_3 (948 s)
   PASS area_breakdown (24 s)
   PASS picture (7 s)
   failed steps:
   run time: 266 min on 7 threads
   27 passed, 0 failed

Verdicts::

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What changed
------------

Since release 4.0 the tile's flow runs a Vt recovery stage (``vt-tile``, ``flow/vt_recovery.tcl``) between the
ECO stage and finish. It keeps the repaired database as ``5_4_eco_before_vt.odb`` and replaces ``5_route.odb``
with the swapped one. Release 4.0's hand-off measured the leakage at TT once, on the final DEF after the swaps,
and then wrote into every level's ``LEVEL_vt_mix.txt`` that no recovery step runs in the flow, which was false
for the tile. No run gave the tile's leakage before recovery: release 4.0's record compared its leakage with
release 3.0's layout (47.7 µW to 36.8 µW), not with its own database before the swaps.

The hand-off (``tools/views.mk``, commit 475cd02) now writes a DEF of the database that the recovery stage kept,
counts its cells by Vt (``scripts/vt_mix.py``) and measures its leakage at TT (``scripts/vt_mix_leakage.tcl``),
the same scripts as for the final layout, and appends those lines under ``vt_mix: before Vt recovery:``. A
level that kept no such database (the top) keeps the sentence that its figures hold before and after.
``scripts/vt_report_check.py`` then reads every line of the report, holds it to whether the level ran
recovery, writes the comparison lines, and stops the hand-off on a failing report.

Vt-mix reports
--------------

``pts_tile_vt_mix.txt`` of this run::

   vt_mix: pts_tile build/pts_tile/results/asap7/pts_tile/base/6_final.def
   vt_mix: RVT    20252  65.5 %
   vt_mix: LVT     8427  27.2 %
   vt_mix: SLVT    2252   7.3 %
   vt_mix: all    30931
   vt_mix: left out DECAP 15311, FILLER 14205, TAPCELL 1052
   vt_mix: PASS SLVT at most 32 %, RVT at least 30 %
   vt_mix: leakage RVT       2.106 uW
   vt_mix: leakage LVT       7.394 uW
   vt_mix: leakage SLVT     27.257 uW
   vt_mix: leakage other     0.000 uW
   vt_mix: leakage at TT 36.757 uW
   vt_mix: before Vt recovery: pts_tile build/views/handoff/pts_tile/before_vt.def
   vt_mix: before Vt recovery: RVT    18954  61.3 %
   vt_mix: before Vt recovery: LVT     8427  27.2 %
   vt_mix: before Vt recovery: SLVT    3550  11.5 %
   vt_mix: before Vt recovery: all    30931
   vt_mix: before Vt recovery: left out DECAP 15311, FILLER 14205, TAPCELL 1052
   vt_mix: before Vt recovery: PASS SLVT at most 32 %, RVT at least 30 %
   vt_mix: before Vt recovery: leakage RVT       2.014 uW
   vt_mix: before Vt recovery: leakage LVT       7.394 uW
   vt_mix: before Vt recovery: leakage SLVT     36.359 uW
   vt_mix: before Vt recovery: leakage other     0.000 uW
   vt_mix: before Vt recovery: leakage at TT 45.766 uW
   vt_mix: Vt recovery: leakage at TT 45.766 uW before, 36.757 uW after (-9.009 uW, -19.7 %)
   vt_mix: Vt recovery: RVT 61.3 % before, 65.5 % after; LVT 27.2 % before, 27.2 % after; SLVT 11.5 % before, 7.3 % after

The tile's leakage at TT is 45.8 µW before Vt recovery and 36.8 µW after it: the stage saved 9.0 µW (19.7%),
all of it from the 1,298 cells that it returned from SLVT to RVT (SLVT leakage 36.359 to 27.257 µW, RVT 2.014 to
2.106 µW). The recovery stage's own log agrees on the counts::

   vt_recovery: before RVT 61.3 %, SLVT 11.5 %, setup 9.8 ps, hold 11.0 ps
   vt_recovery: after RVT 65.5 %, SLVT 7.3 %, setup 9.8 ps, hold 10.9 ps, 1298 cells to RVT, 2251 refused

The tail of ``pts_top_vt_mix.txt`` (the top's own cells: RVT 82.4%, LVT 9.2%, SLVT 8.5%; leakage under
"other" is the eight tiles' and four SRAMs')::

   vt_mix: leakage SLVT     14.075 uW
   vt_mix: leakage other   515.600 uW
   vt_mix: leakage at TT 532.496 uW
   vt_mix: no recovery step runs in the flow, so the leakage at TT above holds before and after recovery

``make vt-report-case`` (in this run and in CI) failed on release 4.0's tile report for a level that kept its
database from before recovery, passed the same report for a level without recovery, passed the report above,
and failed without its leakage before recovery and with a line that does not parse::

   vt_report: FAIL pts_tile: the report lacks the layout that the figures before recovery are of
   vt_report: FAIL pts_tile: the report lacks the share of RVT cells before recovery
   vt_report: FAIL pts_tile: the report lacks the share of LVT cells before recovery
   vt_report: FAIL pts_tile: the report lacks the share of SLVT cells before recovery
   vt_report: FAIL pts_tile: the report lacks the leakage at TT before recovery
   vt_report: FAIL pts_tile: the report says that no recovery ran, but the flow kept 5_4_eco_before_vt.odb from its recovery stage
   vt_report: PASS pts_tile ran no Vt recovery, final figures in tests/cases/vt_report/pts_tile_release_4_0.txt
   vt_report: PASS pts_tile ran Vt recovery, figures before and after in tests/cases/vt_report/pts_tile_before_after.txt
   vt_report: FAIL pts_tile: the report lacks the leakage at TT before recovery
   vt_report: FAIL pts_tile: line 24 not understood: 'vt_mix: before Vt recovery: leakage at TT unknown'
   vt_report: FAIL pts_tile: the report lacks the leakage at TT before recovery

Against release 4.0
-------------------

The layout settings, the RTL and the constraints are release 4.0's. Both abstracts equal release 4.0's
summaries shape for shape (``make abstract-compare``), and every figure that the sign-off command gave equals
release 4.0's. Release 4.0's DEFs were not kept, so the layouts were not compared with them byte for byte; the
tile's final DEF equals, byte for byte, the one that a working build at commit 7a64255 (release 4.0's layout
settings) wrote on eight threads in this session.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 and 4.1
   * - die area, tile and top
     - 7,995.2 µm², 88,006 µm²
   * - setup at SS, ``func``, tile and top (1.0 / 1.2 GHz)
     - +84.6 / +13.4 ps, +237.0 / +77.5 ps (estimate)
   * - hold at FF, tile and top
     - +10.5 ps, +10.7 ps (estimate)
   * - power at TT on the workload, tile and top
     - 7.128 / 8.507 mW, 76.49 / 91.27 mW
   * - static IR drop, worse rail, tile and top
     - 0.43 / 0.51%, 1.29 / 1.54% (estimate)
   * - ``clk`` insertion delay at SS and skew, tile and top
     - 295.8 ps and 15.1 ps, 388.2 ps and 27.9 ps
   * - mutants caught, all and control, tile and top (default draw)
     - 30 of 30 and 15 of 20, 28 of 30 and 18 of 20 by the testbench alone
   * - coverage, lines and branches, tile and top
     - 100% and 97.2%, 100% and 98.8%

Checks of the project
---------------------

Each step passed in the release run, with release 4.0's figures:

* floorplan_tile, floorplan_top, floorplan_abstract: outline, pins, keep-outs, chains, and each M6 band with
  its whole tracks (381 of 1,139 at the top, against a third of 380).
* handoff: both abstracts keep release 3.0's pin plan and equal release 4.0's summaries; ``make doc-pins`` and
  ``make doc-spares`` on this run's views and DEFs wrote ``doc/pins.inc`` and ``doc/spares.inc`` equal to
  release 4.0's but for the run's name.
* scan_shift_tile, scan_shift_top: every chain shifts its pattern through (tile 1,101 and 1,102, top 9,389,
  9,396 and 52 cells).
* vt_mix_tile, vt_mix_top: RVT 65.5% and SLVT 7.3% in the tile, 82.4% and 8.5% at the top.
* flat_timing: setup at SS +9.8 ps at 833 ps and +176.8 ps at 1,000 ps, hold at FF +9.4 ps; across tile
  boundaries setup +175.4 / +298.0 ps and hold +43.4 ps.
* hold_classes: worst hold 10.50 ps flat and 10.69 ps in the top's own timing, at both grades and modes.
* clock_report: insertion delay 295.8 ps (tile) and 388.2 ps (top), skew 15.1 and 27.9 ps, clock-pin slew
  25.0 and 28.5 ps.
* area_breakdown: the tile's 346 clock, 682 repair and 632 hold buffers, the top's 207, 4,829 and 2,162.
* power_tile_3: 6.061 mW on tile 3's activity.
* picture: ``runs/pts_top_release_4_1_gds.png``.

Documents
---------

The specification, the interface and the integration notes were corrected before this run (commit b95b1c9),
documents only; the RTL already did what the corrected text says:

* Packet spacing: a released bank is free from the cycle after the feeder's last position, and a first marker
  is judged one cycle after it is at the pins, so a marker one cycle before the release already finds the bank
  free. A trace of three packets with the third packet's first marker moved from 3 cycles before to 3 after
  the release showed drops only at 3 cycles before, where the earlier bound (2P ≥ L + 4,099) predicted drops
  at 1, 2 and 3 cycles before. The bound is now 2P ≥ L + 4,097.
* ``res_valid`` and ``res_drop`` never come in the same cycle: the searched bank is free 26 cycles before the
  result, and a packet that takes it stays open for at least 71 valid words.
* ``search_cycles`` and the 4,160-cycle promise count from the word that closes the packet, since a packet
  closed by the time-out gives its result 4,135 cycles after the 256th valid word.
* Six gaps: a marker in the close word of an ``mrk_last`` packet, leaving reset counted in clock edges, the
  register-port handshake time in ``clk_cfg`` edges, requests held or raised during ``rst_cfg_n``, the tile's
  chain between searches and the tile's reset length.

CI
--

CI passed 22 of 22 steps in a clean clone of commit 475cd02 with an empty HOME, in 1,614 s on eight threads
beside the release run's first 27 minutes, and again in a clean clone of commit 583339b (release-rebuild's
entry for 4.1 added) in 1,512 s beside the release run's hold classes: the top's mutants 985 s on four
threads and the tile's function checks 1,237 s on two. Both are over CI's aim of 20 minutes on this machine,
where release 4.0's CI took 758 s.
``make release-rebuild RELEASE=4.1`` checked out commit 475cd02 and started the tile's synthesis, and was
stopped there.

What was not checked
--------------------

* ``make signoff-review`` with another seed was not run on these layouts; release 4.0's review draw with seed 2
  was run on the same layouts.
* The top's leakage before recovery is not measured, because its flow runs no recovery.
