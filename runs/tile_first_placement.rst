Tile: first placement and its checks
====================================

The first complete placement of the tile (RTL 8557f57, flat synthesis at high effort) passed through the whole
flow: outline from the synthesized area, pins by query, M6 band blockage, grid, scan swap, global placement, scan
stitching by location, repair and detailed placement. It took under a minute on 8 threads.

.. code-block:: text

   outline: cells 3617.9 um2 (flops as scan flops), core 98.874 x 65.340 um, utilization 56.00%, die aspect 1.497
   outline: DIE_AREA 0 0 101.034 67.500 CORE_AREA 1.080 1.080 99.954 66.420
   scan swap: 3236 flops replaced by SDFH scan flops
   band: M6 blockage from y 22.5 to 45.0 um
   scan stitch: chain 0 has 809 flops (and chains 1 to 3 alike)
   worst slack max 0.3
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and buffers included)
     - 24,915
   * - placed cell area
     - 3,687 µm² (57.1% of the core)
   * - setup WNS / TNS at SS, func, ideal clocks
     - +0.3 ps / 0
   * - hold WNS at FF, ideal clocks
     - -1.8 ps (repaired after the clock tree)
   * - Vt mix of the placed cells
     - RVT 63%, LVT 28%, SLVT 9%

Each check was seen to fail once before it passed:

* The placement check failed on the four ``scan_out`` buffers that the stitching added, whose supply pins were
  unconnected. The stitching now ends with ``global_connect``.
* The placement check failed on a copy of the placed database with one inverter moved onto another
  (``DPL-0033``, and the moved cell's rails open, ``PSM-0069``).
* The placement check failed on an SDC without the ``psum_*`` output delays (17 outputs missing
  ``set_output_delay``, 17 unconstrained endpoints), and stops on an SDC object that matches nothing.
* The floorplan check fails on ``tests/cases/floorplan_pin_north.def``, a trimmed copy of this placement (pins,
  band blockage, four rows and one scan flop a chain) with ``tile_index[1]`` moved to the north edge:
  ``FAIL: pin tile_index[1] not on the south edge on M5``. On the placed DEF it passes (starting utilization
  56.00%, placed 57.07%, chains of 809 flops).

Before the clock tree the low pulse width of 12,544 clock pins fails, because each gated clock is a single unbuffered net
until the tree is built; the clock tree run has no such failure. The early sign-off run (``--early`` on the placed DEF) passed
lock, placement, exceptions and constrained, and failed sdc only because the tile's sign-off configuration has no
``[[timing.port]]`` entries yet. With entries for 0.65 ns each way in func, 65% in shift, BUFx2_ASAP7_75t_R and
5 fF, it gave SIGNOFF PARTIAL. Routing was not run.
