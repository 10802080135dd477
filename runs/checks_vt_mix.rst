Vt mix and leakage
==================

``scripts/vt_mix.py`` counts the standard cells of a level's DEF by the Vt suffix of their master
(``_R``, ``_L``, ``_SL``) and fails unless SLVT is at most 32% and RVT at least 30% of them. Tap cells
(``TAPCELL*``), fill (``FILLER*``) and decap (``DECAP*``) carry no logic and are left out, as are the tiles and
SRAMs at the top, which are counted at their own level or are macros. ``scripts/vt_mix_leakage.tcl`` reports
leakage at the TT corner of the same DEF with the kit's TT Liberty, by flavour. At the top the tile's typical
view and the SRAM's Liberty give the leakage of the blocks ("other" below).

.. list-table::
   :header-rows: 1

   * - level
     - database
     - cells
     - RVT
     - LVT
     - SLVT
     - leakage at TT (µW)
     - result
   * - tile
     - routed (``6_final``), RTL 8557f57
     - 25,529
     - 65.2%
     - 25.1%
     - 9.7%
     - 24.6 (RVT 1.8, LVT 4.8, SLVT 18.1)
     - pass
   * - top
     - after global route (``5_1_grt``)
     - 15,956
     - 81.3%
     - 10.1%
     - 8.6%
     - own cells 17.6, blocks and SRAMs 515.6
     - pass

Left out of the tile count: 13,505 decap, 12,068 fill and 850 tap cells; of the top count: 7,469 tap cells
(the top had no fill yet). ``make vt-mix-case`` turns every RVT cell of the tile DEF into SLVT in a copy and
fails as required (SLVT 74.9%, RVT 0%).

Vt recovery
-----------

Both levels meet the mix without recovery, so the tile's leakage is the same before and after: 24.6 µW.
The recovery step (``scripts/vt_mix_recovery.tcl``) is a hook for a session that has both corners, the SDC and
parasitics loaded. It swaps the non-RVT cells with the most setup slack to their RVT twins in batches, retimes,
and halves any batch that takes setup below its floor (10 ps, or the slack before recovery if lower) or hold
below its floor (5 ps), until the cells that break timing are found and left alone. Clock-network cells and
clock gates are never swapped. The flavours share one footprint, so a routed database needs no new routing.

It was exercised on a copy of the routed tile (``make vt-recovery-tile``) with targets tighter than the
requirement, since the real ones are met. The result was timed again in both modes with the tile's parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - RVT
     - SLVT
     - leakage at TT (µW)
     - func setup SS (ps)
     - func hold FF (ps)
     - shift hold FF (ps)
   * - routed tile
     - 65.2%
     - 9.7%
     - 24.6
     - +20.8
     - +10.0
     - +10.0
   * - recovery to RVT 67%, SLVT 7% (765 cells)
     - 68.2%
     - 6.7%
     - 19.6
     - +10.2
     - +10.3
     - +10.3
   * - recovery to RVT 80%, SLVT 5% (912 cells)
     - 68.7%
     - 6.2%
     - 19.0
     - +10.0
     - +10.3
     - +10.3

The second trial could not reach its target: once setup reached its floor, the remaining 1,576 SLVT cells
were refused, and the step reported that the mix was not met. A quarter of the tile's leakage could be saved
at a cost of about 10 ps of setup slack, but the requirement does not call for it, and the routed tile was not
changed.

Not run: recovery inside the flow (no level needs it), and the top's final DEF, which did not exist yet.
