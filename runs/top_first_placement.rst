Top: floorplan, grid and first placement
=======================================

The first placement of ``pts_top`` (RTL 8557f57, constraints 52f306c) ran from synthesis through floorplan, macro
and pin placement, grid, global and detailed placement, and on to the clock tree. The eight tiles are placed as
an abstract that is still provisional: its outline, pins and grid come from the tile flow's own placed database,
and its timing views (SS and FF) from that placement with estimated wires. Every figure below that passes through
a tile or an SRAM is therefore an estimate, and the SRAM has a typical view only.

.. code-block:: text

   make provisional-tile synth-top place-top timing-top cts-top timing-top-cts picture-top THREADS=8
   python3 scripts/top_floorplan_check.py --def build/pts_top/results/asap7/pts_top/base/3_place.def \
       --config flow/pts_top/config.mk --tile-lef build/pts_top/provisional/pts_tile.lef \
       --sram-lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef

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

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal clocks)
     - after the clock tree
   * - setup WNS / TNS at SS, func, 5% OCV
     - +102.7 ps / 0
     - +65.4 ps / 0
   * - hold WNS / TNS at FF
     - +7.4 ps / 0
     - +8.0 ps / 0
   * - top cells (taps excluded)
     - 9,748
     - 10,283
   * - cell area
     - 1,490 µm²
     - 1,554 µm²
   * - utilization of the core by cells, taps and macros
     - 73.3%
     - 73.4%
   * - fill of the free rows (spine, channels, margins)
     - 7.4%
     - 7.8%

Synthesis gave 6,932 cells with 2,293 registers (ceiling 24,000). The worst placed path after the tree is a
ripple-carry sum in the averaging tail (``u_average.tail_sample_2[19]`` to ``u_average.u_tail_ga.word[7][35]``).
The floorplan check passed all 25 items, and ``runs/pts_top_place.png`` shows the placed floorplan.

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

Checks seen to fail
-------------------

* The floorplan check failed six items on a DEF placed with an older tile outline (115.182 x 76.680 µm) against
  the newer tile LEF: die, channels of 23.6 µm, spine of 49.2 µm and both bands. It passes on the current run.
* A guide that held the averaging lanes about the SRAM pairs was refused by the placer (GPL-0301, 251% of the
  region filled by 495 µm² of cells in a region of some 2,200 µm² free). The averaging lanes therefore stand
  between x 140 and 275 µm, east of the SRAMs, and the RMW wires cross up to 150 µm; setup met all the same.

The early sign-off run on the placed DEF passed lock, placement (taps), constrained and exceptions, and failed
sdc on items of the constraints and the sign-off configuration: the SRAMs are derated 5%, where a typical-only
view needs at least 10%; the shift mode has no ``[[timing.port]]`` entries, nor the scan pins in func; the clock
and reset pins have a driver that no entry names. The tile has no views under ``build/views`` yet, so the early
run did not judge paths into the tiles.

Not done
--------

Scan chains are not stitched at the top (2,293 scan inputs open), the tiles' real abstract and views are not
in yet, and routing, parasitic extraction, IR drop and sign-off were not run. The grid's M7 to M9 vias and strap
spacing have not been checked against the DRC deck.
