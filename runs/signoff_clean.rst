Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone at commit 323c4c9 with an empty ``build/`` and eight threads. It rebuilt
the tile and the top from the frozen RTL (4df9e24) to GDS, wrote the hand-off views, ran the sign-off command at
the tile and then at the top, and ran the project's own checks. It took 41 minutes.

::

   PASS tile_layout (69 s)
   PASS tile_views (4 s)
   PASS top_layout (55 s)
   PASS handoff (3 s)
   PASS signoff_tile (468 s)
   PASS signoff_top (1233 s)
   PASS floorplan_tile (1 s)
   PASS floorplan_top (2 s)
   PASS scan_shift_tile (4 s)
   PASS scan_shift_top (6 s)
   PASS fourstate (0 s)
   PASS vt_mix_tile (1 s)
   PASS vt_mix_top (2 s)
   PASS flat_timing (635 s)
   14 passed, 0 failed

   SIGNOFF PASS pts_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the project's checks::

   flat_timing: pts_top func fast setup wns 309.1 ps tns 0.0 ps, hold wns 9.4 ps tns 0.0 ps
   flat_timing: pts_top func slow worst setup slack across block boundaries 260.7 ps
   flat_timing: pts_top shift fast setup wns 632.4 ps tns 0.0 ps, hold wns 9.4 ps tns 0.0 ps
   scan_shift: chain 4 length 52 inverts 0: 0 of 7281 bits wrong
   vt_mix: pts_top RVT 86.8 %, SLVT 6.3 %; pts_tile RVT 65.2 %, SLVT 9.7 %

.. list-table::
   :header-rows: 1

   * - figure
     - pts_tile
     - pts_top
   * - setup slack at SS
     - +26.6 ps
     - +127.4 ps
   * - hold slack at FF
     - +10.0 ps
     - +8.1 ps
   * - flat timing, setup at SS and hold at FF
     -
     - +23.5 ps, +9.4 ps
   * - static IR drop
     - 0.93%
     - 1.65%
   * - power on the workload
     - 6.36 mW
     - 71.43 mW
   * - leakage at TT
     - 24.6 µW
     - 11.0 µW own cells
   * - synthesized cells
     - 24,305
     - 7,148 (the eight tiles add 194,440)
   * - coverage, lines and branches
     - 100%, 96.0%
     - 100%, 98.7%
   * - mutants caught, all and control
     - 96.7%, 75%
     - 96.7%, 90%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

``make clock-report`` (added after this run, at the end of ``make signoff``) read the two reports of this run::

   clock_report: pts_tile   utilization 58.2 %, clock skew 10.7 ps, insertion delay 240.5 ps, clock-pin slew 26.0 ps
   clock_report: pts_top    utilization 74.0 %, clock skew 26.2 ps, insertion delay 451.6 ps, clock-pin slew 31.8 ps

The figures equal those recorded in ``runs/signoff.csv`` (the ``record`` check passed at both levels), so the
layouts rebuilt from the committed files match the ones built during development. Timing at the top passes
through the tile's Liberty view and the SRAM's typical-only view and is an estimate; the flat run confirms it.
The IR drop at the top rests on the bump plan assumed in ``signoff/pts_top.toml``.
