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

Hold into the SRAMs at FF: flat against sign-off
-------------------------------------------------

The first flat run of the routed top failed hold at FF in func by -12.0 ps (TNS -72.4 ps), every failing
path ending at an SRAM input, while sign-off met hold on the same layout. On the endpoint
``u_ram_a_ga.u_macro/wdata_in[49]`` (from ``u_packet.tail_write_bank``) the two analyses compared as
follows, in ps:

.. list-table::
   :header-rows: 1

   * - quantity at FF, func
     - sign-off
     - flat, first run
     - flat, fixed
   * - launch clock at ``CLK``
     - 231.4
     - 130.0
     - 218.5
   * - data arrival at ``wdata_in[49]``
     - 394.2
     - 240.1
     - 380.4
   * - ``wclk`` arrival
     - 306.0
     - 202.1
     - 292.7
   * - clock reconvergence pessimism
     - -16.6
     - -10.0
     - -15.9
   * - slack
     - +44.8
     - -12.0
     - +43.7

The libraries (the same FF files of all three Vt flavours, the SRAM's typical view with its 10% derate),
the SDC in func (derates, uncertainty, driving cell, propagated clocks) and CRPR (on, same pin) were the
same in both. The skew between launch and capture was close in both (75 ps against 72 ps), but every net
of the top in the flat run carried its pin capacitance only (2.1 fF on the root buffer's output against
14.0 fF, no wire delays), so the data path was 53 ps faster than in sign-off and the clock tree 100 ps
shorter.

The cause was the parasitics read. In this timer a ``read_spef -corner`` without ``-name`` replaces the
corner's parasitics, so each tile file read under ``-path`` discarded the one before it, the top's own
included. At each corner only ``u_tile_7`` had parasitics. The script now reads the top's file and every
tile instance's into one named set and gives it to both corners with ``define_scene``, together with that
corner's libraries. The annotation report (``pts_top_func.txt.annotation``) then lists 756 unannotated
drivers, all unconnected outputs (``CON``, ``SN`` of half adders), against 252,923 before.

.. list-table::
   :header-rows: 1

   * - routed top, mode
     - setup SS (ps)
     - hold FF (ps)
     - hold SS (ps)
     - across tile boundaries (setup SS / hold FF, ps)
     - result
   * - func, first run
     - +23.5
     - -12.0
     - +11.5
     - +260.8 / +30.7
     - fail
   * - func, fixed
     - +23.5
     - +9.4
     - +26.7
     - +260.7 / +29.6
     - pass
   * - shift, fixed
     - +229.4
     - +9.4
     - +26.7
     - +4,257.1 / +29.6
     - pass

The worst hold path now lies inside each tile (``group[2].data[11]`` to ``lane[11].data[6]``, +9.4 ps,
against +10.0 ps for the tile alone), and the SRAM endpoint above agrees with sign-off within 1.1 ps. The
flat analysis therefore shows no effect that the tile's Liberty view hides. Sign-off still sees about 13 ps more
clock latency. It extracts the layout afresh and sets its own via resistances, and that difference was not
traced further.

The tile alone (``flat-timing-tile``), whose one file was read correctly before, now gives +9.4 ps of hold
and +214.9 ps of setup at FF, against +10.0 ps and +214.5 ps from the previous script on the same netlist.
SS is unchanged. The 0.6 ps comes from the libraries being given to the corners by ``define_scene`` rather
than by ``read_liberty -corner``, and its cell was not found.

The earlier trials in this record and the comparison with the router's timer were read the same way, so
their tiles 0 to 6 had no parasitics. They were not rerun. The worst SRAM hold endpoint of the fixed run
was not listed separately, since the five worst paths all lie inside the tiles.
