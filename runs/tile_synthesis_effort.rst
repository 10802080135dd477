Tile synthesis: effort and hierarchy
====================================

The tile (RTL 8557f57, 16 lanes) was synthesized three ways at the SS corner with LVT, RVT and SLVT cells and the
1 ns clock of the func constraints, and the two flat netlists were placed on the same flow. The third, with each
``pts_lane`` kept as a module, was judged by the synthesis estimate alone.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (µm²)
     - estimate
     - placed WNS (ps)
     - placed TNS (ps)
   * - flat, effort medium
     - 24,958
     - 3,417
     - met by 2 ps
     - -10.5
     - -17.8
   * - flat, effort high
     - 24,305
     - 3,382
     - met by 1 ps
     - +0.3
     - 0.0
   * - ``pts_lane`` kept, effort high
     - 25,960
     - 3,498
     - missed by 13 ps
     - not placed
     -

High effort gives a smaller netlist that also places faster, so the flow synthesizes flat at high effort. Keeping
the lanes as modules cost 7% more cells and 14 ps, since no logic is optimized across a kept border. The outline does not move: with every flop counted as its scan twin both
flat netlists come to 3,618 µm² and the same 101.03 × 67.50 µm tile.

The worst placed paths of the high-effort netlist all lie in the lane's post-processing:

.. code-block:: text

   lane[5].u_lane.sum_squares[21] -> lane[5].u_lane.remainder_1[3]    +0.3   root, first stage
   lane[3].u_lane.round_i[0]      -> lane[3].u_lane.sum_squares[22]   +0.9   squares and their sum
   lane[7].u_lane.root_1[3]       -> lane[7].u_lane.remainder_2[3]    +2.0   root, second stage

The first of them is 928 ps of logic against 929 ps required (30 ps uncertainty, 41 ps setup), 22 cells deep.
