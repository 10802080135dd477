Release 1.1 rebuilt from its commit
===================================

``make release-rebuild RELEASE=1.1`` ran on a fresh clone of the main line at commit 16f0c9b, with an empty
``build/`` and six threads. It made a worktree of release 1.1's commit f8530e7 in ``build/releases/1.1/tree``,
put that commit's own copies of the two locked limits files where its sign-off command looks for the lock, and
ran that commit's ``make signoff`` there: release 1.0 from synthesis to GDS with the ECO stage, hand-off,
sign-off, the project's checks and the release bars, then release 1.1's functional ECO on release 1.0's top
with its own sign-off, checks and release bars. Every step passed, in 153 minutes.

::

   PASS tile_layout (80 s)
   PASS tile_views (5 s)
   PASS top_layout (62 s)
   PASS handoff (80 s)
   PASS signoff_tile (586 s)
   PASS signoff_top (1480 s)
   PASS floorplan_tile (0 s)
   PASS floorplan_top (3 s)
   PASS floorplan_abstract (3 s)
   PASS scan_shift_tile (3 s)
   PASS scan_shift_top (6 s)
   PASS fourstate (0 s)
   PASS vt_mix_tile (1 s)
   PASS vt_mix_top (1 s)
   PASS flat_timing (576 s)
   PASS flat_timing_case (39 s)
   PASS clock_report (0 s)
   PASS picture (3 s)
   PASS release_tile (606 s)
   PASS release_top (1565 s)
   PASS eco_layout (22 s)
   PASS eco_handoff (19 s)
   PASS signoff_eco (1651 s)
   PASS eco_checks (657 s)
   PASS eco_picture (2 s)
   PASS release_eco (1766 s)
   failed steps: none
   26 passed, 0 failed

The verdicts of the sign-off command:

::

   pts_tile.verdict:            SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   pts_tile.release.verdict:    SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   pts_top.verdict:             SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   pts_top.release.verdict:     SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   pts_top_eco.verdict:         SIGNOFF PASS pts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   pts_top_eco.release.verdict: SIGNOFF PASS pts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each whole run includes the check ``record``, which holds the main figures to within 2% of release 1.1's
``runs/signoff.csv`` (a slack to 2% of the period), so the rebuilt layouts give release 1.1's figures. The whole
runs count one check more than those of the run *Release 1.1* (28, 30 and 31 against 27, 29 and 30). That run
wrote ``runs/signoff.csv`` (``SIGNOFF_RECORD=1``) and so did not judge ``record`` in its whole runs, as its
release bars, which count the same 28, 30 and 31, did. The lock that the rebuild compares against holds the two
limits files as release 1.1 had them; the testbench and case files that the project's lock holds since release
2.0 are release 1.1's own patched files, which release 1.1's main line kept as a patch.

Release 1.0 is rebuilt by ``make release-rebuild RELEASE=1.0`` from commit 6784604 in the same way. That
command was not run in this session; release 1.0's layouts were rebuilt, with every figure equal, as the first
half of this run.
