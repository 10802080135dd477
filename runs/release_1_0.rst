Release 1.0
===========

``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone at commit 6784604 with an empty ``build/`` and eight
threads. It rebuilt the tile and the top from the frozen RTL (4df9e24) to GDS, ran the ECO stage at both
levels, wrote the views and the hand-off set, ran the sign-off command's whole run at the tile and then at
the top (recording their figures in ``runs/signoff.csv``), the project's own checks, the picture of the
top's merged GDS (``runs/pts_top_gds.png``), and the sign-off command with the release bars at both levels.
It took 81 minutes.

::

   PASS tile_layout (101 s)
   PASS tile_views (7 s)
   PASS top_layout (82 s)
   PASS handoff (28 s)
   PASS signoff_tile (589 s)
   PASS signoff_top (1365 s)
   PASS floorplan_tile (1 s)
   PASS floorplan_top (3 s)
   PASS floorplan_abstract (4 s)
   PASS scan_shift_tile (4 s)
   PASS scan_shift_top (5 s)
   PASS fourstate (1 s)
   PASS vt_mix_tile (1 s)
   PASS vt_mix_top (2 s)
   PASS flat_timing (674 s)
   PASS clock_report (0 s)
   PASS picture (3 s)
   PASS release_tile (658 s)
   PASS release_top (1372 s)
   failed steps: none
   run time: 81 min
   19 passed, 0 failed

   SIGNOFF PASS pts_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pts_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two verdicts are those of the whole runs, the last two those of the release runs. The ``record``
check is not applicable in the whole runs because they wrote the figures, and it passed in the
release runs, which compared their figures with the ones just written. The tile's ``goals``
check, which the locked limits now hold (die area at most 6,820 µm²), passed: ``6819.8 (at most 6820)``.

Layout and ECO stage
--------------------

Both levels' layouts equal those of the run *Sign-off from a clean checkout* (commit 323c4c9) up to detailed
routing: the same wire length, vias and slack before the ECO stage. Global routing ends without overflow at
both levels (``Total ... 0 / 0 / 0`` in both logs). The ECO stage then found nothing to repair in the tile
and repaired the top:

.. code-block:: text

   eco: before func  setup    20.8 ps  hold   10.0 ps (0 ends under 10 ps)  slew 0  capacitance 0  fanout 0
   eco: before shift setup  2763.4 ps  hold   10.0 ps (0 ends under 10 ps)  slew 0  capacitance 0  fanout 0
   eco: nothing to repair; the database is left unchanged

   eco: before func  setup   110.8 ps  hold   18.0 ps (81 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: before shift setup   229.1 ps  hold   10.3 ps (118 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 func  setup    85.0 ps  hold   28.5 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 shift setup   228.9 ps  hold   28.5 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 routed with 0 violations
   eco: 2452 cells added, 0 resized, 0 swapped in Vt, 0 moved, 0 removed, 4640 nets rerouted

The 2,452 cells are hold buffers. Followed to the first load that is not one of them, 1,432 of them lead to a
scan flip-flop's scan input, whose ``shift`` hold from the neighbouring flip-flop on the chain the flow
had repaired on estimated wires only, 656 to a scan flip-flop's data input, one to a scan enable and 363 to
other cells.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pts_tile``
     - ``pts_top``, this run
     - ``pts_top``, clean run at 323c4c9
   * - setup slack at SS, ``func`` / ``shift``
     - +26.6 / +2,766.3 ps
     - +91.6 / +239.0 ps
     - +127.4 / +239.1 ps
   * - hold slack at FF, ``func`` / ``shift``
     - +10.0 / +10.0 ps
     - +28.3 / +28.3 ps
     - +18.8 / +8.1 ps
   * - static IR drop, VDD / VSS
     - 0.93% / 0.92%
     - 1.65% / 1.56%
     - 1.65% / 1.56%
   * - power on the workload at TT
     - 6.36 mW
     - 71.52 mW
     - 71.43 mW
   * - cells placed, taps and fill aside
     - 25,529
     - 18,342
     - 15,890
   * - wire length
     - 77,910 µm
     - 154,497 µm
     - 152,502 µm
   * - DRC stock markers not judged
     - 11,311
     - 81,496
     - 81,055

The top's setup slack fell by 36 ps with the hold buffers and still leaves 91.6 ps. The tile's figures are
those of the clean run.

Project's checks
----------------

.. code-block:: text

   flat_timing: pts_top func slow setup wns 23.5 ps tns 0.0 ps, hold wns 26.7 ps tns 0.0 ps
   flat_timing: pts_top func fast setup wns 309.1 ps tns 0.0 ps, hold wns 9.4 ps tns 0.0 ps
   flat_timing: pts_top func slow worst setup slack across block boundaries 260.7 ps
   flat_timing: pts_top func fast worst hold slack across block boundaries 44.6 ps
   flat_timing: pts_top shift slow worst setup slack across block boundaries 4066.5 ps
   vt_mix: pts_tile RVT 65.2 %, LVT 25.1 %, SLVT 9.7 % of 25,529; leakage at TT 24.619 uW
   vt_mix: pts_top RVT 88.5 %, LVT 6.0 %, SLVT 5.5 % of 18,342; leakage at TT 526.701 uW, 515.600 uW of it in tiles and SRAMs
   pass  south M6 band holds 0 routed shapes of 0 nets, of 18409 M6 shapes in the layout
   pass  pts_top M6 metal of build/pts_top/results/asap7/pts_top/base/6_final.gds in band y 26.500 to 49.000 um: 0 of 31728 shapes
   check_abstract: pts_top build/views/pts_top.lef: 0 failed
   check_abstract: pts_tile tests/cases/abstract_band_covered.lef: 2 failed
   scan_shift: chain 0 length 7033 inverts 1: 0 of 300 bits wrong

The two ``vt_mix`` lines are condensed from the check's report lines.

Review run with another seed
----------------------------

``make signoff-review SEED=2`` then ran the sign-off command once more at each level on the same layouts,
with seed 2 for the draw of DRC windows and mutants, each level in a folder of its own. Both passed:

.. code-block:: text

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``pts_tile``, default draw
     - ``pts_tile``, seed 2
     - ``pts_top``, default draw
     - ``pts_top``, seed 2
   * - mutants caught, all
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 27 of 30 (90.0%)
   * - mutants caught, control
     - 15 of 20 (75%)
     - 19 of 20 (95%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - DRC
     - pass, 36 of 77 windows
     - pass, 36 other windows
     - pass, 175 of 874 windows
     - pass, 175 other windows

Apart from these and the count of stock DRC markers in the windows drawn (11,191 and 84,686), every figure
of the report equals the whole run's, the simulation times aside. The seven survivors of this draw (tile 7,
30 and 103; top 5, 13, 16 and 91) were each read against the RTL and the reset rules, and all are
equivalent: four repeat the kinds of the default draw's survivors, two (5 and 16) lose the reset of the
acknowledge synchronizer, which settles within the minimum length of ``rst_cfg_n``, and mutant 7 masks a
lane that only a second pass, which 16 lanes never make, could mask. The reasons are in ``doc/verification.rst``, section *Mutant survivors*.
No test was added, and no row went to ``signoff/pending``.

After the release
-----------------

The flat-timing script got a check that every driver without parasitics drives nothing (commit d487f67),
with a failing case that drops every tenth net of the tile's parasitics. Run on the release layouts it
passed with the same slacks:

.. code-block:: text

   flat_timing: 756 drivers without parasitics, 0 of them with loads
   flat_timing: pts_top func fast setup wns 309.1 ps tns 0.0 ps, hold wns 9.4 ps tns 0.0 ps
   flat_timing: pts_top func fast worst hold slack across block boundaries 44.6 ps

The 756 drivers are full-adder outputs left open (``CON`` and ``SN``), 94 in each tile and 4 at the top. The
failing case reported 2,945 loaded drivers without parasitics and failed. The same script on the tile with
sign-off's own parasitics read setup +26.6 ps at SS, as sign-off does, against +23.5 ps with the flow's, and
hold +9.4 ps at FF with either.

Hand-off set
------------

``make handoff`` wrote, for each level, the GDS, the abstract, Liberty at SS, TT and FF, the layout and
simulation netlists, SPEF for the slow, typical and fast corners, the timer's SDC for ``func`` and ``shift``
at each corner, the Vt-mix report and a MANIFEST with the SHA-256 of every file:

.. code-block:: text

   MANIFEST                                   3,188 bytes
   pts_tile/pts_tile.gds                 29,589,662 bytes
   pts_tile/pts_tile.lef                     13,543 bytes
   pts_tile/pts_tile.v                    5,610,638 bytes
   pts_tile/pts_tile_fast.lib               209,396 bytes
   pts_tile/pts_tile_fast.spef           18,855,997 bytes
   pts_tile/pts_tile_func_fast.sdc           24,710 bytes
   pts_tile/pts_tile_func_slow.sdc           24,710 bytes
   pts_tile/pts_tile_func_typical.sdc        24,710 bytes
   pts_tile/pts_tile_shift_fast.sdc          24,747 bytes
   pts_tile/pts_tile_shift_slow.sdc          24,747 bytes
   pts_tile/pts_tile_shift_typical.sdc       24,747 bytes
   pts_tile/pts_tile_sim.v                3,131,563 bytes
   pts_tile/pts_tile_slow.lib               211,879 bytes
   pts_tile/pts_tile_slow.spef           18,855,997 bytes
   pts_tile/pts_tile_typical.lib            211,254 bytes
   pts_tile/pts_tile_typical.spef        18,855,997 bytes
   pts_tile/pts_tile_vt_mix.txt                 560 bytes
   pts_top/pts_top.gds                   58,833,872 bytes
   pts_top/pts_top.lef                    3,803,574 bytes
   pts_top/pts_top.v                      7,738,488 bytes
   pts_top/pts_top_fast.lib                 379,318 bytes
   pts_top/pts_top_fast.spef             18,185,406 bytes
   pts_top/pts_top_func_fast.sdc            338,459 bytes
   pts_top/pts_top_func_slow.sdc            338,455 bytes
   pts_top/pts_top_func_typical.sdc         338,462 bytes
   pts_top/pts_top_shift_fast.sdc           338,875 bytes
   pts_top/pts_top_shift_slow.sdc           338,875 bytes
   pts_top/pts_top_shift_typical.sdc        338,878 bytes
   pts_top/pts_top_sim.v                  1,811,234 bytes
   pts_top/pts_top_slow.lib                 372,512 bytes
   pts_top/pts_top_slow.spef             18,185,406 bytes
   pts_top/pts_top_typical.lib              377,482 bytes
   pts_top/pts_top_typical.spef          18,185,406 bytes
   pts_top/pts_top_vt_mix.txt                   611 bytes

Not checked in this run: nothing downstream has read the hand-off set beyond the checks above and the
hand-off's own read-back of the SDC files.
