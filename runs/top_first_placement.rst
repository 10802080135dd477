Top: floorplan, grid and first placement
=======================================

The first placement of ``pts_top`` (RTL 8557f57, constraints 52f306c) ran from synthesis through floorplan, macro
and pin placement, grid, global placement, scan stitching and detailed placement, and on to the clock tree. The eight tiles are placed as
an abstract that is still provisional, made from the tile flow's own database: first its placement with estimated
wires, then its routed layout with extracted parasitics and propagated clocks (last two rows below). Its outline,
pins and grid are those of the tile flow. Every figure below that passes through a tile or an SRAM is an
estimate, and the SRAM has a typical view only.

.. code-block:: text

   make provisional-tile synth-top place-top timing-top cts-top timing-top-cts picture-top THREADS=8
   make floorplan-check-top scan-check-top THREADS=8

Floorplan
---------

The die follows from the tile outline of 101.034 x 67.500 µm: (4W + 3 × 10 + 2 × 8) x (2H + 40 + 2 × 4) µm.
Tile and SRAM origins are moved by up to half a track so that their M4 and M5 pins sit on the top's tracks,
which gives the small spread in the channels.

.. list-table::
   :header-rows: 1

   * - item
     - value (µm)
   * - die
     - 450.136 x 183.000
   * - core (rows)
     - x 1.08 to 449.06, y 4.05 to 178.74
   * - north row (tiles 0 to 3, R0)
     - y 111.504 to 179.004
   * - south row (tiles 7 to 4 from west to east, R180)
     - y 3.996 to 71.496
   * - spine
     - y 71.496 to 111.504 (40.008 high)
   * - channels between tiles
     - 9.990 to 10.038
   * - margins west, east, south, north
     - 8.016, 8.014, 3.996, 3.996
   * - M6 band, south row
     - y 26.496 to 48.996, full die width
   * - M6 band, north row
     - y 134.004 to 156.504, full die width
   * - SRAM pair A (Ga in MY, Gb in R0)
     - x 38.00 and 62.36, y 74.688, shared channel 16.0
   * - SRAM pair B (Ga in MY, Gb in R0)
     - x 80.72 and 105.08, y 74.688, shared channel 16.0
   * - west pins (129, M4)
     - y 73.068 to 109.932, step 0.288
   * - east pins (41 ``res_*``, M4)
     - y 72.300 to 110.700, step 0.960

The grid has M1 and M2 rails, M5 and M6 straps in the spine and channels (M6 stops at both bands), M7 straps
of 0.544 µm at 10.8 µm over the whole die, landing on the tiles' M6 supply pins, and M8 and M9 straps of
1.6 µm at 21.6 µm. The SRAMs' M4 supply pins are joined by M5 straps at 2.16 µm in a macro grid.

Results
-------

The second row adds the scan chains, stitched by location after global placement (chains 0 to 3 with 561, 560,
560 and 560 clk flops before tile 0, chain 4 with the 52 clk_cfg flops).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS / TNS at SS, func, 5% OCV
     - hold WNS / TNS at FF
     - top cells (taps excluded)
     - cell area
   * - guides, no scan chains
     - placed, ideal clocks
     - +102.7 ps / 0
     - +7.4 ps / 0
     - 9,748
     - 1,490 µm²
   * - guides, no scan chains
     - clock tree and repair
     - +65.4 ps / 0
     - +8.0 ps / 0
     - 10,283
     - 1,554 µm²
   * - guides and scan chains
     - placed, ideal clocks
     - +85.9 ps / 0
     - +11.6 ps / 0
     - 9,776
     - 1,492 µm²
   * - guides and scan chains
     - clock tree and repair
     - +47.9 ps / 0
     - +4.1 ps / 0
     - 10,489
     - 1,566 µm²
   * - views of the routed tile
     - placed, ideal clocks
     - +66.2 ps / 0
     - +12.5 ps / 0
     - 9,764
     - 1,489 µm²
   * - views of the routed tile
     - clock tree and repair
     - +28.7 ps / 0
     - +8.8 ps / 0
     - 10,947
     - 1,609 µm²

Synthesis gave 6,932 cells with 2,293 registers (6,888 against the routed tile's views; ceiling 24,000). Cells, taps and macros fill 73.3% of the core
(78,249 µm²), and the cells fill 7.5% of the free rows in the spine, channels and margins. The placed cells
(last run, taps excluded) are 87.4% RVT, 7.5% LVT and 5.1% SLVT, within the Vt mix before any recovery. The
top's clock reaches its registers after about 450 to 510 ps, and the worst path after the tree runs inside the
result path (``u_result.capture[0]`` to ``u_result.level1[16]``), with 56 ps of skew against it. The
floorplan check passed all 25 items and the scan check all five chains, and ``runs/pts_top_place.png`` shows the
placed floorplan.

Decisions
---------

SRAM clocks. With the SRAM clock pins taken off their nets during the tree build and joined again afterwards,
each SRAM clock still arrived 300 ps behind the registers' leaves: the placer had put its x1 clock gate up to
90 µm away, beside the enable logic. The hook before the tree now moves each gate beside its clock pin and sizes
it to ICGx3. The figures below come from the netlist before the package change, with the same logic.

.. list-table::
   :header-rows: 1

   * - SRAM clock gate
     - leaf to SRAM pin (``u_ram_a_ga`` read)
     - setup WNS after the tree
   * - placed freely, x1
     - 218 ps gate + 90 ps wire
     - +0.7 ps (hold buffers on the SRAM inputs)
   * - beside the pin, x3
     - 86 ps gate + 2 ps wire
     - +12.2 ps

Placement guides. Without guides the result register stood at x 300 µm, 150 µm from the ``res_*`` pins, and the
output paths had 40 ps of slack. Inclusive regions now hold the input registers west of the SRAMs (x 0 to 36 µm)
and the 41 result registers in the last 30 µm before the east edge. The placed WNS rose from +39.7 to +102.7 ps.
A guide that also held the register port in the west missed by 217 ps, because its core side reads the result
and counters within one cycle, so that port is left free.

Global route, as a look ahead
-----------------------------

Global routing of the clock-tree database (``make grt-top``) finished with an overflow of 1,771 tracks on 880
gcell edges, all of it horizontal and in the spine between x 100 and 125 µm, where the nets of both SRAM pairs
leave for the logic to the east over or beside SRAM ``u_ram_b_gb`` (tightest gcell 140% at 104.9, 79.8 µm).
Setup there read +94.7 ps. Two other SRAM floorplans routed worse, so the plan's stays.

.. list-table::
   :header-rows: 1

   * - SRAM pairs
     - overflow after global route
   * - from x 38 µm, channels of 16 µm (kept)
     - 1,771 tracks on 880 edges
   * - from x 38 µm, channels of 24 µm
     - 3,092 tracks on 1,396 edges
   * - from x 118 µm, channels of 16 µm
     - 3,763 tracks on 1,438 edges (GRT-0232, stopped)

Checks seen to fail
-------------------

* The floorplan check failed six items on a DEF placed with an older tile outline (115.182 x 76.680 µm) against
  the newer tile LEF: die, channels of 23.6 µm, spine of 49.2 µm and both bands. It passes on the current run.
* A guide that held the averaging lanes about the SRAM pairs in one box was refused by the placer (GPL-0301,
  251% filled): it counts a region's room as 40% (the target density) of its free area, and a box over
  macros comes out far smaller than its free rows. Built of spans that leave out the SRAMs and their halos it
  was accepted (70% filled), but the averaging tail then spread over 130 µm and setup fell to -140.1 ps, against
  +66.2 ps without it. The averaging lanes therefore stand between x 140 and 275 µm, east of the SRAMs, and
  their RMW wires cross up to 150 µm.

* The scan check failed all five chains on the database before stitching (``3_2_place_iop.odb``): no chain
  reached its ``scan_out`` port and none of the 2,293 scan flops lay on a chain.

The early sign-off run on the placed DEF with its chains passed lock, placement (taps), constrained and
exceptions, and failed sdc on items of the constraints and the sign-off configuration. The SRAMs are derated
5%, where a typical-only view needs at least 10%. The shift mode has no ``[[timing.port]]`` entries, nor do the
scan pins in func, and the clock and reset pins have a driver that no entry names. The tile has no views under
``build/views`` yet, so the early run did not judge paths into the tiles. In shift mode the constraints also
bound ``scan_en`` by the 1 ns crossing limit from clk_cfg (-4.0 ns of setup slack), so the layout was repaired
in func alone.

Not done
--------

The tile flow's own abstract and views (build/views) are not in yet, and shift-mode timing was not
repaired. The global-route overflow beside the SRAM pairs is open; detailed routing, parasitic extraction, IR
drop and sign-off were not run. The grid's M7 to M9 vias and strap
spacing have not been checked against the DRC deck.
