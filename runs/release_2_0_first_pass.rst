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
   :widths: 40 30 30

   * - stage (func, SS setup and FF hold, ps)
     - ``pts_tile``
     - ``pts_top``
   * - placed, ideal clocks, estimated wires
     - -4.4 (TNS -8.4)
     - -38.3 (TNS -403.7), hold -10.6 before repair
   * - clock tree and repair, estimated wires
     - +15.6, hold +10.1
     - +33.0, hold +25.0
   * - routed and extracted, before the ECO stage
     - +8.9, hold +9.3 (6 ends under 10)
     - +15.6, hold +22.3 (38 ends under 25)
   * - after the ECO stage
     - +8.9, hold +11.1
     - +15.6, hold +26.1
   * - global-route overflow, routing violations
     - 0, 0
     - 0, 0

Both levels placed within 5% of 833 ps (tile 0.5%, top 4.6%). The first tile layout (before the spare cells
and the wider M5 straps) came out of the ECO stage at -8.7 ps: three ends under the 10 ps hold margin took 472
hold buffers, since the stage padded every end near the margin. It now pads only ends that miss the margin
(commit 60fbaf1).

The tile's outline, fixed at RTL freeze from the first synthesis (29,189 cells, 4,767 flip-flops,
4,516.1 µm² with flip-flops as scan flip-flops), is 112.806 × 75.060 µm (8,467.2 µm²), and the top's
497.224 × 198.120 µm. The tile holds 300 spare cells and the top 150.

.. image:: pts_top_2_0_first_pass_gds.png
   :alt: merged GDS of release 2.0's top, first pass: cells in grey, M6 in orange, empty over the two bands
