Flat timing across the hierarchy
================================

Sign-off times the top against the tile's Liberty views, so it leaves out the paths inside the tiles and the
budgets between the levels. ``scripts/flat_timing.tcl`` reads the top's gate netlist and the tile's, links the
top, reads the top's parasitics and the tile's parasitics under every tile instance (``read_spef -path``), and
applies the top's SDC in one mode with propagated clocks. It reports setup and hold at the SS and FF corners,
the worst slack of paths that cross a tile boundary, and fails on any negative slack. ``make flat-timing`` runs
it on the routed top in both modes and fails until the top's final netlist and parasitics exist.

The router's own timer was tried first. On the tile alone it matched the flow, but with the tiles' parasitics
read under their instances it gave tile cell delays up to 9 ps slower a stage and clock arrivals 47 ps later
than OpenSTA and than the tile timed alone. One lane accumulator path read -26.4 ps there, against +57.3 ps
in OpenSTA on the same data and +34.2 ps on the tile alone. The target therefore runs in OpenSTA, which takes
about 6 minutes a mode at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - mode
     - setup SS (ps)
     - hold FF (ps)
     - hold SS (ps)
     - across tile boundaries (setup SS / hold FF, ps)
     - result
   * - tile alone, routed (``flat-timing-tile``)
     - func
     - +23.5
     - +10.0
     - +26.7
     - (no blocks)
     - pass
   * - tile alone, routed
     - shift
     - +2,763.2
     - +10.0
     - +26.7
     - (no blocks)
     - pass
   * - trial: top after global route (``5_1_grt``) with routed tiles, no top parasitics
     - func
     - +23.5
     - +0.7
     - +19.0
     - +287.1 / +22.8
     - pass
   * - same trial
     - shift
     - +374.4
     - -45.4
     - -69.1
     - +4,639.9 / +22.8
     - fail
   * - trial: top after the clock tree (``4_cts``) with routed tiles, no top parasitics
     - func
     - +23.5
     - -23.5
     - -18.0
     - +339.7 / +11.5
     - fail

The worst setup path of the whole array lies inside a tile (+23.5 ps, as in the tile alone), and paths across
the tile boundaries keep more than 280 ps of setup and 11 ps of hold.

The clock-tree trial fails on hold into the SRAM pins (``u_packet.head_index[5]`` to ``u_ram_b_ga.u_macro``,
-23.5 ps), which the repair after global routing later fixed. The shift trial fails on one path,
``scan_en`` to ``u_input.marker_gb``: the SDC gives ``scan_en`` an input delay on ``clk_cfg`` as well as on
``clk``, and this ``clk`` register's hold is then checked against the ``clk_cfg`` reference, whose tree is
shorter. The tile's ``scan_en`` paths do not show it.

Not run: the routed top, which did not exist yet. The trials have no parasitics on the top's own nets, so
their figures are not sign-off figures. Each parasitics file was read for both corners, as the flow writes
one extraction.
