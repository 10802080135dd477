Tile equivalence after placement
================================

The last netlist of the tile flow that CI runs is the placed database (``3_place``), with the scan flops swapped
in and the four chains stitched. ``make equivalence-tile`` writes it as Verilog from that database, proves it equal
to the tile RTL and passes only on a proof. The run below used the placed tile of RTL 8557f57.

The RTL has no scan chains, so the proof holds ``scan_en`` at 0 and takes ``scan_out`` off both designs
(``scan_out`` is tied low in the RTL and carries the chains in the layout). ``scan_in`` then reaches nothing
that is compared. The proof is guided by the inner stages of a second synthesis run of the tile's own script,
whose netlist came out byte for byte the same as the one the layout started from. The 850 tap cells are
dropped from the netlist before the comparison.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - result
     - time
   * - ``equivalence-tile``
     - placed tile, 25,529 logic cells, 3,236 scan flops
     - equivalent, proof certificate checked
     - 15 s (30 s with the stage synthesis)
   * - ``equivalence-case``
     - the same netlist with its first ``AND2x2_ASAP7_75t_R`` turned into ``OR2x2_ASAP7_75t_R``
     - not equivalent, first difference at ``psum_data[0]``
     - 35 s

The case's netlist is made from the placed one at run time and is not kept. An answer other than a proof or,
for the case, a refutation (no answer within the budget of 1,200 s, a refused input) fails the target. The
checker's verdict lines are kept in ``tools/logs/checks_equivalence.txt``.

Not covered: scan shift and capture (see ``checks_scan_shift.rst``), and the routed netlist, which sign-off
compares itself.
