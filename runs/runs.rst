Runs
====

Every run is at the ASAP7 SS corner with 5% OCV and the SDC's uncertainty for setup (func mode unless noted),
and at the FF corner for hold. Placement slack is timed with ideal clocks and wires estimated from the
placement. Overflow and DRC count stay empty until a run reaches global and detailed routing. The area is the
placed cell area, taps and repair buffers included.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (µm²)
   * - tile_place_medium (RTL 8557f57, synthesis effort medium)
     - detailed placement
     - -10.5
     - -17.8
     - -0.3 (ideal clocks)
     -
     -
     - 3,721
   * - tile_place_high (RTL 8557f57, synthesis effort high)
     - detailed placement
     - +0.3
     - 0.0
     - -1.8 (ideal clocks)
     -
     -
     - 3,687
   * - tile_cts_first (RTL 56437f9, effort high)
     - clock tree, repair
     - +16.6
     - 0.0
     - func +10.1, shift -26.8
     -
     -
     - 3,723
   * - tile_cts_scan_enable (RTL 8557f57)
     - clock tree, repair
     - +16.2
     - 0.0
     - func +10.4, shift +10.4
     -
     -
     - 3,723
   * - tile_routed_first (RTL 8557f57)
     - GDS
     - +20.8 (sign-off +26.6)
     - 0.0
     - +10.0 in both modes
     - 7 tracks on 7 edges
     - 0
     - 3,759
   * - top_plan_views (RTL 4df9e24, plan's SRAM floorplan, tile views)
     - global route
     - +67.0 (after the tree)
     - 0.0
     - +6.6 (after the tree)
     - 1,894 tracks on 906 edges
     -
     -
   * - top_routed_first (RTL 4df9e24, SRAM pairs apart)
     - GDS, sign-off PASS
     - +124.0 (sign-off, SS)
     - 0.0
     - +4.0 (sign-off, FF), both modes
     - 1 track on 1 edge
     - 0 (router; deck: none beyond stock)
     - 1,876 (taps excluded)

Records: ``tile_synthesis_effort.rst``, ``tile_first_placement.rst``, ``tile_clock_tree_scan_enable.rst``, ``tile_routed_first.rst``, and
``first_synthesis_lanes.rst`` for the choice of ``LANES``. The top's are ``top_first_placement.rst`` and
``top_routed.rst``.
