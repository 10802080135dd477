.. _integration:

Breithorn-PTS integration
#########################

Breithorn-PTS is delivered as one hard block, ``pts_top``, with its eight tiles (``pts_tile``) already placed
and routed inside it. The baseband holds one copy per receive chain. Each copy is independent and needs its own
``clk``, ``clk_cfg``, resets, sample stream and register master. The function and every number that a user of
the block needs at its ports are in :ref:`the specification <spec>` and :ref:`the interface <interface>`.
Figures measured on the layouts are collected in :ref:`integration-figures`, which names the run that made
them.

These notes describe release 4.1: one layout of each level, closed at a ``clk`` period of 833 ps and
delivered for two clock grades, 1.2 GHz and 1.0 GHz, with release 3.0's function. Release 4.0 recovered area,
and release 4.1 rebuilds its layouts with a hand-off whose Vt-mix reports give the tile's figures before and
after its Vt recovery. Release 4.0's outlines are smaller than release 3.0's, and the pins have new coordinates
(only the tile's west pins stay where they were). The pins keep their names, edges, layers and order, but a
chip planned with release 3.0 must place the block again; one planned with release 4.0 keeps its placement.
Both grades share the layouts, the netlists, the abstracts, the Liberty views and the parasitics. They differ
only in the ``clk`` period of ``func`` and in the figures that follow from it. The commit of release 4.1 is
given in its run record, *Release 4.1*. Earlier releases' notes stand at their commits, which ``make
release-rebuild`` rebuilds.


.. _integration-handoff:

Hand-off views
==============

``make handoff`` collects the views of both levels from the routed layouts into ``build/handoff/pts_top/`` and
``build/handoff/pts_tile/``, and writes ``build/handoff/MANIFEST`` with the SHA-256 of every file of both
levels. The top's views hold the tiles as instances of ``pts_tile``, so a chip that reads the top's netlist or
parasitics reads the tile's as well.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file, for each level (``LEVEL`` is ``pts_top`` or ``pts_tile``)
     - content
   * - ``LEVEL.gds``
     - final layout. The top's holds the tile's GDS merged in. The SRAMs have no layout in the kit and stay
       empty.
   * - ``LEVEL.lef``
     - abstract: outline, signal and supply pins, and obstructions (below)
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS 0.63 V 100 °C, TT 0.70 V 25 °C and FF 0.77 V 0 °C, each written in a session of its
       own from the routed layout with its extracted parasitics and propagated clocks, without driving cells
       on the ports
   * - ``LEVEL.v``, ``LEVEL_sim.v``
     - final netlist with the scan chains stitched, the tiles and SRAMs as instances. ``LEVEL.v`` also holds
       the tap, fill and decap cells and the supply connections, ``LEVEL_sim.v`` leaves every cell without a
       signal pin out and serves for simulation.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own nets, extracted as sign-off extracts them. The kit's extraction rules
       hold one RC corner, so the three files carry the same values. Those of ``pts_tile`` are read under
       each tile instance.
   * - ``LEVEL_func_1200mhz_CORNER.sdc``, ``LEVEL_func_1000mhz_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - the constraints of each mode written by the timer after the clock tree, ``func`` once for each clock
       grade (833 ps and 1,000 ps), one file for each corner (``slow``, ``typical``, ``fast``). Every port
       delay is a number, the budget plus the clock arrival at the reference register at that corner, so the
       files read in any timer without the project's scripts. Port slacks come out up to 12 ps (tile) and
       30 ps (top) tighter at SS than in the block's own timing, and up to 18 ps at FF, because a number
       cannot carry the credit for the clock path that the reference register shares with the launching one.
       The ``shift`` files serve both grades. In the top's, the paths between ``clk`` and ``clk_cfg`` are
       bounded by 833 ps, which is tighter than the 1.0 ns of the 1.0 GHz grade.
   * - ``LEVEL_vt_mix.txt``
     - cells and their share by Vt flavour and the leakage at TT of the final layout. The tile's flow runs Vt
       recovery, so its file gives the same figures of its database before recovery (lines ``vt_mix: before
       Vt recovery:``) and their difference (lines ``vt_mix: Vt recovery:``). The top's flow runs none, and
       its file says that the figures hold before and after.

The top's Liberty views are written in ``func`` mode, where ``scan_en`` and ``test_mode`` are held at 0 and have
no arcs, so shift timing of the block takes the netlist, the parasitics and the ``shift`` SDC. The tile's
Liberty views are written from its shift-mode constraints, which hold no case analysis, so they keep the scan
and clock-gate test arcs. They are the views against which the top was built and signed off. The Liberty
views hold no clock period and serve both grades. The SRAM's timing view is typical-only (with a 10% derate
at the other corners), so every timing and power figure that involves the SRAMs is an estimate.

The top's abstract obstructs every layer from M1 to M9 over the whole die, except the two M6 bands, which are
left open across the full die width for the chip's buses (:ref:`integration-metal`). The tile's abstract
obstructs M1 to M5 over its whole outline and M6 outside its own band (y 24.176 to 48.688 µm of the tile,
383 M6 pitches). This band is one pitch wider at each end than the top's band over the tile, so the top's band
lies inside it in either tile orientation. ``make floorplan-check-abstract`` holds both abstracts and both GDS
files to the bands.


.. _integration-pins:

Outline and pins
================

The top's outline is (4W + 3C + 2X) × (2H + S + 2Y) µm for a tile of W × H µm, with channels C of 5.4 µm
between the tiles, west and east margins X of 4 µm, a spine S of 40 µm between the tile rows and north and
south margins Y of 2.16 µm. Release 4.0's tile is 109.674 × 72.900 µm, so the top is 462.896 × 190.120 µm
(88,006 µm²). The tile origins are set on the top's M4 and M5 tracks, which moves them by up to half a
track, so the channels are 5.382 to 5.430 µm wide and the margins 3.984 µm (west), 4.022 µm (east),
2.148 µm (south) and 2.164 µm (north).

The top's signal pins stand on M4 tracks on the west and east edges, spread evenly over the 40 µm height of
the spine between the two tile rows. The sample input stage sits right behind the west pins because the
front end abuts the block there, and the result registers sit right behind the east pins. The north and
south edges carry no pins. Each pin shape reaches 0.084 µm into the block, and the chip's wire
meets it on M4 from outside. Each bus stands in bit order with bit 0 to the south (to the west on the tile's
south edge).

The tables below give every pin of both levels. The tile's pins are reached only from inside the top and are
listed for reference.

.. include:: pins.inc


.. _integration-metal:

Metal use, M6 bands and keep-outs
=================================

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid. Over the middle third of each
tile row it leaves M6 empty, for signals and straps alike, across its full width from the west to the east
edge, so that the chip's sample and result buses can pass over it without a jog. The tile rows stand at
y 2.148 to 75.048 µm (south) and 115.056 to 187.956 µm (north), so the bands are

.. list-table:: M6 bands, in µm from the block's lower left corner
   :header-rows: 1
   :widths: 20 30 30 20

   * - band
     - x
     - y
     - M6 tracks
   * - south
     - 0 to 462.896
     - 26.416 to 50.800
     - 381
   * - north
     - 0 to 462.896
     - 139.312 to 163.696
     - 381

A band is laid in whole M6 pitches (0.064 µm), from the last pitch boundary at or below the lower third of
its tile row to the first boundary at or above the upper third. Each band is therefore 24.384 µm high and
holds 381 whole tracks, at least a third of the 1,139 M6 tracks over the row. The top's flow places an M6
routing blockage over each band (``flow/pts_top/floorplan.tcl``), and the top floorplan check fails if the
routed layout holds any M6 wire, via or strap there, or if a band holds fewer whole tracks than a third of
its row's. Each tile keeps its own, wider band free inside its outline (:ref:`integration-handoff`).

.. list-table:: Keep-outs for the chip
   :header-rows: 1
   :widths: 30 70

   * - region
     - rule
   * - the whole die, M1 to M9
     - obstructed in the abstract. The chip routes nothing over the block outside the bands.
   * - the two M6 bands
     - open to the chip's M6 wires only. M5 and M7 stay obstructed over the bands, so the chip's wires enter and
       leave a band at the west and east edges, on M6.
   * - the west and east edges
     - signal pins on M4 over the spine between the tile rows (pin tables below). The chip reaches them from
       outside the outline.
   * - the M9 straps
     - supply pins, reached from above (:ref:`integration-power`)

Inside the block, the top's rows span x 1.080 to 461.808 µm and y 2.160 to 187.920 µm, so standard cells
stay about 1.08 µm from the west and east edges and about 2.16 µm from the north and south edges (2.160 µm
south, 2.200 µm north).


.. _integration-power:

Power
=====

``VDD`` and ``VSS`` reach the chip on the block's M9 straps, 1.6 µm wide and 21.6 µm apart, running north and
south. Their positions are given in the supply table of :ref:`integration-pins`. The abstract lists the rest
of the grid (M1 to M8) under the same pins, but the chip connects from above to M9 only.

The static IR drop of the block is at most 3% of the supply on each rail, shared out between the levels
because their drops add. 1% is spent inside a tile, from its M6 supply pins to its cells, and 2% in the top,
from the M9 straps to the tiles' pins and the top's cells. Each SRAM counts as 3 mW on top of its Liberty
power at 1.0 GHz and 3.6 mW at 1.2 GHz. The chip's own drop to the M9 straps comes on top of the block's 3%.

The top's 2% is computed with ideal supplies at the feed points below, the ``[power]`` sources that both top
configurations include from ``signoff/pts_top_bumps.toml``, which ``make bump-sources`` writes from release
4.0's die. They stand for 16 µm pads on every other M9 strap pair in three rows 55 µm apart, with the VSS
columns between the VDD columns, and five points 4 µm apart along the strap under each pad. No document gives
the chip's supply bumps yet, so this is an assumption that the chip must meet: every strap listed must be fed
at least at these rows, from bumps or from the chip's own grid, with the chip's drop to them inside its own
budget. A chip that feeds the block otherwise must run the block's IR analysis again with
its own feed points.

.. list-table:: Assumed feed points on the M9 straps, in µm
   :header-rows: 1
   :widths: 12 12 40 36

   * - net
     - points
     - strap centres, x
     - points along each strap, y
   * - ``VDD``
     - 165
     - 8.28 to 440.28, every 43.2 (11 straps)
     - 32 to 48, 87 to 103 and 142 to 158, every 4
   * - ``VSS``
     - 150
     - 26.68 to 415.48, every 43.2 (10 straps)
     - 32 to 48, 87 to 103 and 142 to 158, every 4


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - pin
     - requirement
   * - ``clk``
     - 1.2 GHz (833 ps) in ``func`` for the 1.2 GHz grade and 1.0 GHz (1,000 ps) for the 1.0 GHz grade,
       100 MHz in ``shift`` for both, with 30 ps setup and 10 ps hold uncertainty. Runs during reset.
   * - ``clk_cfg``
     - 250 MHz in ``func``, asynchronous to ``clk``, 100 MHz in ``shift``, with 120 ps setup and 10 ps hold
       uncertainty, at both grades. Runs during reset.

Each clock pin drives its own tree inside the block. The ``clk`` tree reaches the top's registers, the SRAM
clock gates and the eight tiles' ``clk`` pins, and each tile's own tree is balanced into it. The ``clk_cfg``
tree reaches only the register port's ``clk_cfg`` side at the west end of the spine. The insertion delay of
each tree at each corner, the mean arrival at its registers after the pin, is given in
:ref:`integration-figures`, and the Liberty views include it.

Every port budget is an external delay taken from the mean clock arrival at the block's registers, not from
the clock pin. The chip's tree must therefore reach ``clk`` and ``clk_cfg`` early by the insertion delay at
each corner, so that the block's registers see the same edge as the chip's registers at the other end of each
port. The budgets then assume only the skew among the block's own port registers, which sign-off holds to 5%
of the period at every corner. In ``func`` that is 41.65 ps for ``clk`` at 1.2 GHz, 50 ps at 1.0 GHz and
200 ps for ``clk_cfg``, and in ``shift`` 500 ps.
The tile was signed off under the same rule for its own ports. Any skew between the chip's registers and the
block's mean arrival comes out of the chip's share of the budget.


Port budgets
============

The budgets below are those that each level was signed off against at each grade (``[[timing.port]]`` in
``signoff/pts_top.toml``, ``signoff/pts_top_fast.toml`` and their limits files, and in
``signoff/pts_tile.toml`` and ``signoff/pts_tile_fast.toml``) and that its SDC sets. Each is the part of the
period taken outside the block, from the mean clock arrival. Every input and output is driven by a BUFx2 cell
and loaded with 5 fF, and every minimum delay is 0. Only the budgets that are a share of the ``clk`` period
differ between the grades.

.. list-table:: ``pts_top``
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - ports
     - clock
     - ``func``, 1.2 GHz
     - ``func``, 1.0 GHz
     - ``shift``
   * - ``smp_*``, ``mrk_*``
     - ``clk``
     - in 0.40 ns
     - in 0.40 ns
     - in 4.0 ns
   * - ``res_*``
     - ``clk``
     - out 0.55 ns
     - out 0.55 ns
     - out 4.0 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - in 1.8 ns
     - in 1.8 ns
     - in 4.0 ns
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - out 1.8 ns
     - out 1.8 ns
     - out 4.0 ns
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 0.333 ns each way (40% of the period)
     - 0.40 ns each way
     - 4.0 ns each way
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_cfg``
     - 1.6 ns each way
     - 1.6 ns each way
     - 4.0 ns each way
   * - ``scan_en``
     - both
     - held at 0
     - held at 0
     - in 4.0 ns on each clock
   * - ``test_mode``
     -
     - held at 0
     - held at 0
     - held at 1
   * - ``rst_n``, ``rst_cfg_n``
     -
     - at most 0.833 ns to the first synchronizer stage, hold not checked
     - at most 1.0 ns to the first synchronizer stage, hold not checked
     - at most 10 ns to the reset registers, hold not checked

The reset pins are asynchronous at the chip in ``func``. In ``shift`` the tester holds them inactive while the
chains shift, which is why their bound is one ``clk`` period of the mode and their hold is not checked.

.. list-table:: ``pts_tile``, for reference
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - ports
     - clock
     - ``func``, 1.2 GHz
     - ``func``, 1.0 GHz
     - ``shift``
   * - every input and output
     - ``clk``
     - 0.541 ns each way
     - 0.65 ns each way
     - 6.5 ns each way

Every tile budget is 65% of the period, so the tile keeps 35% inside, 0.29 ns at 1.2 GHz and 0.35 ns at
1.0 GHz, less the 30 ps uncertainty. A path between two tiles then leaves 0.28 ns at 1.2 GHz and 0.33 ns at
1.0 GHz for the top's wiring and the skew between the two tiles' clocks. This is the amount by which the two
tiles' budgets (1.08 ns and 1.30 ns) exceed the period after the uncertainty (0.80 ns and 0.97 ns). The
derivation is in :ref:`the specification <spec-floorplan>`, with the figures at 833 ps in
:ref:`spec-release-2-0`.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - pin
     - requirement
   * - ``rst_n``
     - active low, may be asserted and released asynchronously. At least 16 ``clk`` cycles low.
   * - ``rst_cfg_n``
     - active low, may be asserted and released asynchronously. At least 8 ``clk_cfg`` cycles low.

Each reset pin passes a two-stage ``pts_sync`` in its own clock domain and then a reset register, and the core
reset is registered once more for each region of the top and at each tile's ``rst_n`` input
(``rtl/pts_reset.sv``). The minimum lengths cover this path, the clock-gate enables that the reset forces on,
and the register-port handshake, and are derived in :ref:`the specification <spec-clocks-resets>`. Both
clocks must run while either reset is low.

No order is required between the two resets. Either may be asserted alone, with the effect that the
specification gives, or both together. At power-up both must be asserted, each for at least its minimum length
with its clock running. Sample words and markers sampled at the first two ``clk`` edges after ``rst_n`` rises
are ignored. Every word sampled from the eighth edge after the rise on is taken. The register master may raise
a request at any time during or after either reset, and the request is served once the block is out of reset.
A master may drop ``cfg_req`` during the reset, or hold it or raise a new request, which is then served once
after the reset (:ref:`interface-reset`).

In ``shift`` (``test_mode`` high) both reset pins act directly on the reset registers, past their
synchronizers, and the tester holds them inactive while the chains shift.


Result, register port and inputs
================================

``res_valid`` is high for one ``clk`` cycle per result. ``res_hyp``, ``res_metric`` and ``res_pkt`` are valid
in that cycle and held until the next result. ``res_drop`` is high for one cycle for each packet that found no
free bank, with its number on ``res_drop_pkt``, which is held until the next drop. The two pulses never come
in the same cycle. Every packet number appears exactly once, on ``res_pkt`` or on ``res_drop_pkt``, unless
``rst_n`` ends the packet first. Packet numbers start from 0 after ``rst_n`` and wrap after 255. Results come
in packet order.

A result follows 20 cycles after the last operand enters the array (at most 40). For a packet that closes
while the block is idle, ``res_valid`` follows the word that closes the packet (the word with span sample 143
of its ``mrk_last`` occurrence, or the 256th valid word after it for a time-out) by at most 4,160 cycles.
Packets whose first markers are at least 4,160 cycles apart are never dropped. Closer packets wait behind the
running search, and a packet that finds both banks busy is dropped.

The register master follows the four-phase handshake of :ref:`interface-handshake`. Every input is taken into
a register at the pin, and every output comes from one.


Spare cells
===========

Both levels carry spare cells for metal-only changes: inverters, NAND2, NOR2, AO22 (the kit has no two-input
mux, so an AO22 with a spare inverter on its select serves as one) and scan flip-flops. Their inputs are tied
low, each through a tie cell of its own, their outputs are open, and every name starts with ``spare_``. Each
tile holds 300 (about 1% of its cells) beside its lane control, the tracking and clock-enable registers and
the clock gates. The top holds 150 beside the register file, the packet control and the result path. The
spare flip-flops stand on no scan chain, and their clock pins are tied low. A change connects a spare by
cutting its tie nets and routing its pins on metal.

Release 4.0 places every spare again on the new outlines, and all 300 of the tile and 150 of the top are
free. The change that release 2.1 made on ten of the top's spares (:ref:`spec-release-2-1`) has been part
of the RTL since release 3.0. ``make doc-spares`` writes the list below from the final DEFs.

.. include:: spares.inc

Scan
====

The block is fully scanned, with five chains. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high, and the tester drives and samples every pin at 40% of the period. In functional operation
``scan_en`` and ``test_mode`` must be held low. The SRAMs are not scanned. The chip connects ``scan_in[c]`` and
``scan_out[c]`` to its test controller.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - chain
     - clock
     - content, from ``scan_in[c]`` to ``scan_out[c]``
   * - 0 to 3
     - ``clk``
     - a quarter of the top's own ``clk`` flip-flops, then chain c of tile 0, tile 1 and so on to tile 7
   * - 4
     - ``clk_cfg``
     - the register port's ``clk_cfg`` flip-flops

The top's ``clk`` flip-flops are dealt to chains 0 to 3 in turn from west to east, and the four chains of
each tile differ by one flip-flop at most, so chains 0 to 3 differ by a few flip-flops. The chains are
stitched by location in the layout flow (``flow/pts_top/scan_stitch.tcl`` at the top, ``flow/scan_stitch.tcl``
in the tile) and are traced and shifted through on the routed netlists by ``make scan-shift-top``. Their lengths, which flip-flops
invert, and the time of one load are given in :ref:`integration-figures`.

A load takes as many shift cycles as the longest chain holds flip-flops, about 10,100 at 100 MHz, so about
101 µs, and the unload of one pattern overlaps the load of the next. Almost all the flip-flops lie in the tiles,
and the tiles' chains run in series, so more chains at the top alone cannot shorten the load much. The shortest
load that the hardened tile allows is one tile chain (1,192 flip-flops, about 12 µs), with each of the 32 tile
chains and the top's own flip-flops brought to pins of their own. That needs a change of the top's stitching
and pins, and the chip's test plan decides between it and compression at the chip.


Estimates
=========

The outline, the band positions, the pins and the chain lengths are those of the routed layout. The block's
timing through the tiles and at the SRAMs, its power and its IR drop rest on the tile's views, on the
typical-only SRAM view or on the assumed feed points, and are estimates.


.. _integration-figures:

Figures of the layouts as built
===============================

Every figure below comes from the run *Release 4.1* (``runs/release_4_1.rst``), one ``make signoff`` from a
clean checkout, with the sign-off command's whole run on each of the four configurations and the project's own
checks. It repeated every figure of the run *Release 4.0*, and added the tile's leakage before Vt recovery. Both
grades are judged on the same layouts, so most figures hold for both. Where the grades differ, a cell gives the
figure at 1.2 GHz (``pts_top_fast``, ``pts_tile_fast``) before the slash and the figure at 1.0 GHz (``pts_top``,
``pts_tile``) after it. The clock insertion delays are larger than release 3.0's (364.1 ps at the top and 246.4
ps in the tile at SS), so a chip balances its clock to the figures below.

.. list-table:: Figures of the run *Release 4.1*
   :header-rows: 1
   :widths: 38 34 28

   * - figure
     - ``pts_top``
     - ``pts_tile``
   * - ``clk`` insertion delay at SS, TT, FF
     - 388.2, 300.2, 252.6 ps
     - 295.8, 203.0, 150.5 ps
   * - ``clk_cfg`` insertion delay at SS, TT, FF
     - 159.8, 125.3, 106.7 ps
     -
   * - skew of the ``clk`` port registers at SS, TT, FF, ``func`` (limit 41.65 ps / 50 ps)
     - 7.0, 8.1, 10.8 ps
     - 9.1, 6.2, 4.4 ps
   * - skew of the ``clk_cfg`` port registers at SS, TT, FF, ``func`` (limit 200 ps)
     - 0.8, 1.1, 1.9 ps
     -
   * - clock skew, and clock-pin slew at TT (limit 60 ps)
     - 27.9 ps, 28.5 ps
     - 15.1 ps, 25.0 ps
   * - worst setup slack at SS, ``func``
     - +77.5 ps / +237.0 ps (estimate)
     - +13.4 ps / +84.6 ps
   * - worst setup slack at SS, ``shift``
     - +244.0 ps / +411.0 ps (estimate)
     - +2,718.7 ps
   * - worst hold slack at FF, ``func`` and ``shift``
     - +10.7 ps, +10.7 ps (estimate)
     - +10.5 ps, +10.5 ps
   * - flat timing of both levels, worst setup at SS and hold at FF, both modes
     - +9.8 ps / +176.8 ps and +9.4 ps, inside a tile; across tile boundaries +175.4 ps / +298.0 ps in
       ``func``, and +43.4 ps
     -
   * - static IR drop, VDD and VSS
     - VDD 1.43% / 1.20% (10.0 / 8.4 mV at ``u_tile_2``), VSS 1.54% / 1.29% (10.8 / 9.0 mV at ``u_tile_6``), at
       the assumed feed points (estimate)
     - VDD 0.51% / 0.42%, VSS 0.51% / 0.43%, ideal supplies at the M6 pins
   * - power at TT on the testbench's workload
     - 91.3 mW / 76.5 mW, of which tiles and SRAMs 86.6 mW / 72.6 mW (estimate)
     - 8.51 mW / 7.13 mW (tile 0's activity)
   * - Vt mix, RVT and SLVT share of cells
     - 82.4%, 8.5%
     - 65.5%, 7.3% (61.3%, 11.5% before Vt recovery)
   * - leakage at TT (``LEVEL_vt_mix.txt``)
     - 16.9 µW in the top's own cells, no Vt recovery
     - 36.8 µW (45.8 µW before Vt recovery)
   * - ``search_cycles`` (at most 4,160)
     - 4,135
     -
   * - scan chains, flip-flops in each
     - 9,389 (chain 0), 9,396 (chains 1 to 3), 52 (chain 4)
     - 1,101 (chain 0), 1,102 (chains 1 to 3)
   * - chains that return the pattern inverted
     - chain 0
     - chain 0
   * - scan flip-flops on a chain
     - 37,629 of 37,629, tiles included
     - 4,407 of 4,407
   * - one load of the longest chain at 100 MHz
     - 94.0 µs (9,396 cycles)
     - 11.0 µs (1,102 cycles)
