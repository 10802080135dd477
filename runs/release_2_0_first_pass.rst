Release 2.0, first pass
=======================

Release 2.0's RTL (frozen at commit 2bd81af) was built at both levels from synthesis to GDS in the project's
build folder from commit 2b15f3d (no later commit changes an input of either layout), with eight threads: the tile with its frozen outline, its
views, then the top, each with the ECO stage after detailed routing. Both levels took about seven minutes
together. The sign-off command's whole run followed on each of the four configurations, ``pts_tile`` and
``pts_top`` at 1.0 GHz and ``pts_tile_fast`` and ``pts_top_fast`` at 1.2 GHz, on the same two layouts.

Paths that the RTL answered
---------------------------

Release 1.0's routed tile and top were timed at 833 ps with their own parasitics (SS, 5% OCV, 30 ps
uncertainty, ``CORE_PERIOD_PS=833``). The same endpoint groups were timed on release 2.0's routed layouts in the
same way. Release 1.0 was synthesized for 1,000 ps, so part of its miss comes from synthesis, which sizes each
stage to the clock that it is given.

.. list-table:: Worst setup slack at 833 ps, by endpoint group (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - endpoints
     - release 1.0
     - release 2.0
     - change
   * - lane products
     - -138.4
     - +18.1
     - four partial products registered
   * - lane accumulator
     - -143.9
     - +15.9
     - carry-save and prefix adder
   * - lane rounding
     - -114.0
     - +101.4
     - carry formed directly
   * - lane squares (release 1.0: squares and their sum)
     - -142.5
     - +10.9
     - squares registered alone
   * - lane root, first stage (release 1.0: three digits, 2.0: sum and two digits)
     - -145.6
     - +8.9
     - sum of squares with digits 1 and 2
   * - lane root, later stages (release 1.0: two digits; 2.0: one digit a stage)
     - -146.2
     - +88.0 to +180.4
     - one digit a stage
   * - lane magnitude
     - +77.7
     - +90.3
     -
   * - tile tree, first stage (1.0: eight lanes, 2.0: four)
     - -137.1
     - +13.0
     - quarters
   * - tile tree, halves
     -
     - +52.7
     -
   * - tile tree, total
     - -111.8
     - +33.7
     - prefix adder
   * - top tree, ``level1`` and ``level2``
     - -0.5, -74.7
     - +48.6, +65.2
     - prefix adders
   * - top averaging tail words
     - -82.0
     - +38.8
     - prefix adder in ``pts_span_adder``
   * - top ``res_*`` outputs
     - -56.2
     - +45.7
     - result registers at their pins
   * - SRAM ``wdata_in`` pins
     - -43 (review N5)
     - +125.5
     - none: hold repair at 833 ps
   * - SRAM read into the feeder
     - +156.6 (review N6)
     - +75.8 (whole feeder)
     -

Placement and routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (func at 833 ps, SS setup and FF hold, ps)
     - ``pts_tile``
     - ``pts_top``, M7 every 10.8 µm
     - ``pts_top``, M7 every 5.4 µm
   * - placed, ideal clocks, estimated wires
     - -4.4 (TNS -8.4)
     - -38.3 (TNS -403.7), hold -10.6 before repair
     - -38.5 (TNS -398.0), hold -10.6 before repair
   * - clock tree and repair, estimated wires
     - +15.6, hold +10.1
     - +33.0, hold +25.0
     - -0.0, hold +25.0
   * - routed and extracted, before the ECO stage
     - +8.9, hold +9.3 (6 ends under 10)
     - +15.6, hold +22.3 (38 ends under 25)
     - +41.1, hold +12.2 (97 ends under 25)
   * - after the ECO stage
     - +8.9, hold +11.1
     - +15.6, hold +26.1
     - +31.2, hold +26.0
   * - global-route overflow, routing violations
     - 0, 0
     - 0, 0
     - 0, 0

Both levels placed within 5% of 833 ps (tile 0.5%, top 4.6%). The top's own timing passes through the
tile's views and the SRAM's typical-only view, so its figures are estimates. The first tile layout (before the spare cells
and the wider M5 straps) came out of the ECO stage at -8.7 ps: three ends under the 10 ps hold margin took 472
hold buffers, since the stage padded every end near the margin. It now pads only ends that miss the margin
(commit 60fbaf1).

The tile's outline, fixed at RTL freeze from the first synthesis (29,189 cells, 4,767 flip-flops,
4,516.1 µm² with flip-flops as scan flip-flops), is 112.806 × 75.060 µm (8,467.2 µm²), and the top's
497.224 × 198.120 µm. The tile holds 300 spare cells and the top 150.

.. image:: pts_top_2_0_first_pass_gds.png
   :alt: merged GDS of release 2.0's top, first pass: cells in grey, M6 in orange, empty over the two bands

Power grid at the 1.2 GHz grade's power
---------------------------------------

The tile's grid was changed before the first pass, from the review's reading of release 1.0's tile at the fast
grade's power (N3): its M5 straps are 0.408 µm wide in place of 0.12 µm. The first top, with M7 straps every
10.8 µm as in release 1.x, passed every check of its whole run at 1.2 GHz but ``ir``:

::

   FAIL  ir           0 of 2 items passed, 313 s
           fail drop/VDD: 2.1003 % (at most 2), 14.7 mV at u_tile_7 (64.389, 42.003)
           fail drop/VSS: 2.2056 % (at most 2), 15.4 mV at u_tile_5 (310.005, 43.887)
   SIGNOFF FAIL pts_top_fast (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lowest voltages stand at the tiles' centres, where the analysis draws each tile's current. A tile takes its
supply from the top's M7 straps onto its own M6 pins, so the M7 pitch sets how many paths feed it. Two changes
were tried on the same netlist: M7 straps every 5.4 µm gave 1.56% (VDD) and 1.73% (VSS), routed without a
violation and ended the ECO stage at +31.2 ps, where the first top ended at +15.6 ps; M8 and M9 straps of
3.2 µm stopped in the grid step, since 2 µm is the widest that the kit allows on M8. The top was built again
with M7 every 5.4 µm (commit 0235b45), and its whole runs below are on that layout.

.. list-table:: Static IR drop, VDD and VSS
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - 1.0 GHz
     - 1.2 GHz
   * - ``pts_tile``, M5 straps 0.408 µm
     - 0.38%, 0.53%
     - 0.46%, 0.63%
   * - ``pts_top``, M7 every 10.8 µm
     -
     - 2.10%, 2.21%
   * - ``pts_top``, M7 every 5.4 µm
     - 1.30%, 1.45%
     - 1.56%, 1.73%

Sign-off
--------

::

   SIGNOFF PASS pts_tile_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN pts_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pts_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN pts_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

``pts_tile`` is open on its goal alone, and ``pts_top`` on its ``levels`` check, which finds the tile's run
open, not passed:

::

   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 8467.2 (at most 6820)
   OPEN  levels       0 of 1 items passed, 0 s
           fail pts_tile: build/signoff/pts_tile/report.json says OPEN

The tile's first whole run at 1.0 GHz was made before ``signoff/pending`` held the goal's row, and ended
SIGNOFF FAIL on the same goal with the same 26 checks passed; it was run again once the row stood.

.. list-table:: Figures of the whole runs
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``pts_tile``
     - ``pts_tile_fast``
     - ``pts_top``
     - ``pts_top_fast``
   * - setup slack, ``func`` at SS
     - +75.2 ps
     - +14.8 ps
     - +202.3 ps
     - +45.0 ps
   * - hold slack at FF
     - +10.6 ps
     - +10.6 ps
     - +22.9 ps
     - +22.9 ps
   * - power at TT
     - 8.06 mW
     - 9.62 mW
     - 85.5 mW
     - 102.0 mW
   * - clock-pin slew, port-register skew
     - 26.6 ps, 5.6 ps
     - 26.6 ps, 5.6 ps
     - 25.5 ps, 21.5 ps
     - 25.5 ps, 21.5 ps
   * - mutants caught, all and control
     - 100%, 75%
     - 100%, 75%
     - 96.7%, 90%
     - 96.7%, 90%

The runs were made with ``--record``, so ``runs/signoff.csv`` holds their figures, and none of them judged
``record``. The release bars then ran on the two 1.2 GHz configurations, on the same layouts, in folders of
their own:

::

   SIGNOFF PASS pts_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They were not run at 1.0 GHz, where both levels are open.

Project checks
--------------

On the layouts above: the floorplan check of the tile (placed utilization 57.9%, four chains of 1,191 and
1,192) and of the top, scan shift through every chain of both levels (tile 1,191 to 1,192 flip-flops, top
10,109 to 10,116 and 52, the spare flip-flops aside), the four-state reset simulation, the Vt mix (tile SLVT
9.7%, RVT 66.9%, top SLVT 7.7%, RVT 83.3%, no recovery needed, leakage at TT 39.1 µW in a tile and 17.5 µW of
the top's own cells), the hand-off with both grades' constraints, and flat timing of both levels at 833 ps:
setup +10.7 ps and hold +9.5 ps inside the tiles, +158.3 ps and +58.9 ps across the tiles' boundaries, all pass.
The scan shift check first failed on the tile's 60 spare flip-flops, which stand on no chain; it now leaves
``spare_*`` out (commit dbeb2b2), and the cut-chain case still fails.

Not run: ``make signoff`` from a clean checkout, the release bars at 1.0 GHz, and a review draw with another
seed.
