Tile: first routed layout and a trial sign-off
==============================================

With placement and the clock tree met, the tile (RTL 8557f57) was taken through global and detailed routing,
fill and the GDS merge on the same flow in about 40 seconds. Global routing on M2 to M6, with the M6 band blocked,
ended with 7 tracks of overflow on 7 gcell edges, and detailed routing with 0 violations and no antenna
violation. Timing after extraction with the platform's rules (``make timing-tile STAGE=5_route``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - func
     - +20.8
     - 0
     - +10.0
   * - shift
     - +2,763.9
     - 0
     - +10.0

The routed tile holds 25,529 cells besides taps and fill, 3,759 µm² (58% of the core): RVT 65.2%, LVT 25.1%,
SLVT 9.7%, which meets the Vt mix without recovery.

A trial sign-off run on the routed DEF and GDS (``--only timing,layout``) used a configuration that adds the
tile's port budgets (0.65 ns each way in func, 65% of the period in shift, BUFx2_ASAP7_75t_R, 5 fF) to the tile's
sign-off file and points its files at this flow's results. It passed placement, grid, parasitics, electrical,
slack, corners, routing, exceptions, constrained, clocks and sdc:

.. code-block:: text

   figures: die_area_um2=6819.8 core_area_um2=6460.4 cell_area_um2=3734.7 wire_length_um=77910 period_ns=1
            setup_slack_ns=0.026637 hold_slack_ns=0.010018 timed_endpoints=16279

A second trial (``--only decks``) passed DRC and LVS: the deck ran on 36 of the die's 77 windows, and its 11,311
markers lie in 10 rules that stock blocks break too. A third (``--only logic``) passed size (24,301 of 56,000 cells), structure, equiv (with scan_en at 0 and the
scan outputs left out), crossings and rtl, where 892 of 9,740 compare points rest on 20,000 random cycles rather
than a proof. Power and IR drop did not run, because the top-level testbench did not build at that time
(``tb/pts_tb.sv:88: Reference to 'random_source' before declaration``). The function and project groups were not run.
