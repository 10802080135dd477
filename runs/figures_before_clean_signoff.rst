Figures replaced by the clean sign-off run
==========================================

Until the run *Sign-off from a clean checkout* (``signoff_clean.rst``, commit 323c4c9), the specification and
the integration notes quoted the figures of the runs made while the top was developed: the top's second whole
sign-off on the layout built at commit 4302afe, the first flat timing of that layout, and the Vt-mix and
scan-shift checks of the top after global routing. The documents now quote the clean run alone, from one table
each. This record keeps the figures they replaced, the runs that made them, and why they moved.

Two changes lie between those runs and the clean one. The top's repair got a hold margin of 25 ps (commit
0feea37), and the layout was rebuilt from the clock tree on (figures recorded at 7537630). The flat timing
script was then found to read the parasitics wrongly and was mended (323c4c9). Cause and fix of both are in
``top_routed.rst`` (section *Hold margin of 25 ps*) and ``checks_flat_timing.rst``. The clean run rebuilt
both levels with both changes in place, and its sign-off figures equal those recorded at 7537630.

First flat timing of the routed top
-----------------------------------

The first ``make flat-timing`` on the routed top (layout of commit 4302afe, hold margin 0) failed, and its
figures went into the specification without a run record of their own:

.. code-block:: text

   flat_timing: pts_top func slow setup wns 23.5 ps tns 0.0 ps, hold wns 10.2 ps tns 0.0 ps
   flat_timing: pts_top func fast setup wns 341.1 ps tns 0.0 ps, hold wns -9.7 ps tns -106.3 ps FAIL
   flat_timing: pts_top func slow worst setup slack across block boundaries 184.2 ps
   flat_timing: pts_top func fast worst hold slack across block boundaries 30.7 ps

The shift mode of the same run missed hold at FF by 9.9 ps (TNS -244.1 ps), as the run table records. Every
failing path ended at an SRAM input. The hold margin of 25 ps followed from this run. The same script on the
rebuilt layout then missed hold by 12.0 ps at FF, and that miss led to the fault in the script: each tile's
parasitics replaced the previous ones, so only ``u_tile_7`` and none of the top's own nets had wire loads.
The boundary figures of both runs (+184.2 ps and +260.8 ps of setup) therefore rest on tiles without
parasitics and are not comparable with later ones.

Checks of the routed top before the rebuild
-------------------------------------------

On the routed top of commit 4302afe the project's checks were run once by hand, and none was recorded then:

.. code-block:: text

   vt_mix: RVT    12328  85.5 %
   vt_mix: SLVT     988   6.8 %
   vt_mix: all    14425
   vt_mix: leakage at TT 526.486 uW
   scan_shift: chain 0 length 7033 inverts 1: 0 of 300 bits wrong
   scan_shift: chain 4 length 52 inverts 0: 0 of 7281 bits wrong
   pass  south M6 band holds 0 routed shapes of 0 nets, of 18757 M6 shapes in the layout

All passed. The documents still quoted the Vt mix of the top after global routing (81.3% RVT, 8.6% SLVT of
15,956 cells, before fill) and the chain lengths traced on that database, which the routed netlist repeats.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - earlier value, run
     - clean run (323c4c9)
   * - top setup slack at SS, ``func``
     - +124.0 ps, second whole sign-off (4302afe)
     - +127.4 ps
   * - top hold slack at FF, worst mode
     - +4.0 ps (``func``), same run
     - +8.1 ps (``shift``)
   * - top ``clk`` insertion delay at SS, skew, port-register skew
     - 450.6 ps, 25.5 ps, 13.6 ps, same run
     - 451.6 ps, 26.2 ps, 13.4 ps
   * - top ``clk_cfg`` insertion delay at SS
     - 235.4 ps, same run
     - 234.2 ps
   * - tile ``clk`` insertion delay at SS
     - 240 ps, tile sign-off (4fa4966)
     - 240.5 ps
   * - top cells placed, cell area
     - 14,425, 1,876.1 µm², same run
     - 15,890, 1,995.5 µm²
   * - top rows filled by its own cells and taps
     - 9.3%, the flow's final report of ``top_routed``
     - not reported (sign-off gives 74.0% of the core with the macros)
   * - top power at TT on the workload
     - 71.3 mW, same run
     - 71.4 mW
   * - M6 shapes of the routed top, none in the bands
     - 18,757, floorplan check (4302afe layout)
     - 18,409
   * - top Vt mix, RVT and SLVT
     - 81.3%, 8.6%, check after global routing
     - 86.8%, 6.3%
   * - top leakage of its own cells at TT
     - 17.6 µW, check after global routing
     - 11.0 µW
   * - flat timing, boundary paths, setup at SS and hold at FF
     - +184.2 ps, +30.7 ps, first flat run (script fault)
     - +260.7 ps, +29.6 ps
   * - flat timing, worst hold at FF
     - -9.7 ps ``func``, -9.9 ps ``shift`` (fail), same
     - +9.4 ps in both modes (pass)
   * - top scan chains
     - 7,033, 7,032, 7,032, 7,032, 52, traced after global routing
     - the same, traced on the routed netlist

Unchanged between the runs: the tile's sign-off figures (its recorded figures matched), both levels' IR drop (tile 0.93% and
0.92%, top 1.65% and 1.56%), the synthesized cell counts, ``search_cycles`` (4,132), the die and the bands.
The floorplans tried for the SRAMs before the one built, with global-route overflow from 1,894 tracks down to
one, and the 829 detailed-route violations at the SRAM pin edges, are in ``top_routed.rst``.

Not checked: the 9.3% row figure has no counterpart in the clean run's reports and was dropped. The shift-mode
lines of the first flat run were not kept, so its -9.9 ps stands as the run table gives it.
