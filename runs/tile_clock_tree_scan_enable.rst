Tile clock tree: scan enable and hold in shift
==============================================

The first clock tree (skew bounded at 30 ps, clock wires estimated on M5) met func timing after repair, but the
timing of the saved database missed hold in shift mode at the FF corner:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: lane[2].u_lane.sum_squares[22]$_DFF_P_
    126.2  126.2   clock network delay (propagated)
      9.4  135.6 v scan_en (in)
      1.2  136.8 v lane[2].u_lane.sum_squares[22]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
           -26.8   slack (VIOLATED)

The scan enable reached all 3,236 scan flops and nine clock gates straight from the port. Port buffering skips an
input under case analysis, and repair leaves a constant net alone, so in func mode nothing ever buffered it. Hold
was also repaired in shift before setup in func, so whatever the setup repair changed afterwards went unchecked in
shift.

The fix frees ``scan_en`` from case analysis for the repair after global placement, which then builds its buffer
tree, repairs setup and hold in func first and hold in shift last, and removes no buffers.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS (ps)
     - func hold (ps)
     - shift hold (ps)
     - hold buffers
   * - tile_cts_first
     - +16.6
     - +10.1
     - -26.8
     - 253
   * - tile_cts_scan_enable
     - +16.2
     - +10.4
     - +10.4
     - 261

The tree has 174 buffers for 3,236 sinks, a latency of 269 to 273 ps and 3.9 ps of skew at the slow corner, and
37.6 ps of slew at the registers. The worst func paths after repair are the accumulator loop
(``product_first -> accumulator_q[19]``, +16.2 ps) and the second root stage (+17.3 ps). Parasitics are estimated
from the placement; the design was not routed.
