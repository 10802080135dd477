First synthesis and the choice of LANES
=======================================

The tile was synthesized at the ASAP7 SS corner with the LVT, RVT and SLVT libraries, registers kept and the
instantiated clock gates kept, from commit 56437f9 (tile RTL) with the team's synthesis script. The top's own logic
was synthesized from commit 675d856 with the tiles and the SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - flip-flops
     - cell area (um2)
   * - pts_tile
     - 16
     - 24,958
     - 3,236
     - 3,417
   * - pts_tile
     - 12
     - 19,015
     - 2,452
     - 2,585
   * - pts_top (own cells)
     - 16
     - 6,742
     - 2,293
     - 2,107
   * - pts_top (own cells)
     - 12
     - 9,470
     - 3,639
     - 2,565

The specification sets LANES to the value in 12 to 16 whose tile comes nearest 28,000 cells. Sixteen lanes give
24,958 cells, 11% under the estimate, and every smaller value is further away, so LANES stays at 16 and a search
takes 4,096 operand cycles in one pass. The tile's cell ceiling is 56,000 and sign-off admits 1.5 times that in the
synthesized netlist. The top's own count at 16 lanes is 6,742 against an estimate of 12,000 and a ceiling of 24,000.
At 12 lanes the top would grow by the second-pass delay line (1,344 registers).

With only RVT cells the 16-lane tile takes 29,777 cells. A lane is 1,521 cells and 192 flip-flops (177 in the lane and
15 in its chain stage). No logic was added to reach a size.

The two-pass path stays in the RTL and is checked by the tile unit bench at LANES 12 to 15 (tests/tile/run.sh). The
top-level bench runs at 16 lanes only, because the testbench may not override the design's parameters.
