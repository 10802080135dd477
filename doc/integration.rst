.. _integration:

Breithorn-PTS integration
#########################

Breithorn-PTS is delivered as one hard block, ``pts_top``, with its eight tiles already placed inside it. The
baseband holds one copy per receive chain. Each copy is independent and needs its own ``clk``, ``clk_cfg``,
resets, sample stream and register master. The function and every number that a user of the block needs are
in :ref:`the specification <spec>` and :ref:`the interface <interface>`.


Views
=====

``make handoff`` collects the views of both levels from the routed layouts into ``build/handoff/pts_top/`` and
``build/handoff/pts_tile/``. The top's views hold the tiles as instances of ``pts_tile``, so a chip that reads
the top's netlist or parasitics reads the tile's as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``pts_top.gds``
     - final layout with the tile's GDS merged. The SRAMs have no layout in the kit and stay empty.
   * - ``pts_top.lef``
     - abstract of 450.136 × 183.000 µm with 170 signal pins on M4 and the supply pins. It obstructs every
       layer from M1 to M9 over the whole die, the M6 bands included (see below).
   * - ``pts_top_slow.lib``, ``pts_top_typical.lib``, ``pts_top_fast.lib``
     - timing views at SS 0.63 V 100 °C, TT 0.70 V 25 °C and FF 0.77 V 0 °C, written from the routed layout
       with its extracted parasitics and propagated clocks, in the functional mode. They contain no driving
       cell on the clock ports. ``scan_en`` and ``test_mode`` are held at 0 there and have no arcs, so shift-mode
       timing of the block takes the netlist, the parasitics and ``pts_top_modes.sdc``.
   * - ``pts_top.v``
     - final netlist with the scan chains stitched, the tiles and SRAMs as instances
   * - ``pts_top.spef``
     - parasitics of the top's own nets, one extraction for every corner. Those of ``pts_tile`` are read under
       each tile instance.
   * - ``pts_top.sdc``
     - the functional-mode constraints as the layout flow wrote them
   * - ``pts_top_modes.sdc``
     - the block's constraints for both modes, chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``)
   * - ``pts_tile.*``
     - the same set for the tile. Its timing views are written from its shift-mode constraints, which hold no
       case analysis, so they keep the ``scan_en``, ``scan_in`` and clock-gate test arcs. These are the views
       against which the top was built and signed off.

The SRAM views are typical-only (with a 10% derate at the other corners), so every timing and power figure
that involves the SRAMs is an estimate.


Outline and pins
================

The outline is (4W + 46) × (2H + 48) µm for a tile of W × H µm, 450.136 × 183.000 µm with the frozen tile of
101.034 × 67.500 µm. Signal pins stand on M4 tracks, spread evenly over the 40 µm height of the spine in the
middle of the west and east edges. The west edge holds 129 pins from y 73.068 to 109.932 µm, 0.288 µm apart,
and the east edge 41 pins from y 72.300 to 110.700 µm, 0.960 µm apart. Each bus stands in bit order, bit 0 to
the south.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west, south to north
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``cfg_rdata``, ``cfg_ack``, ``cfg_wdata``,
       ``cfg_addr``, ``cfg_we``, ``cfg_req``, ``rst_cfg_n``, ``clk_cfg``, ``mrk_gb``, ``mrk_last``,
       ``mrk_neg``, ``mrk_odd``, ``mrk_valid``, ``smp_data``, ``smp_valid``, ``rst_n``, ``clk``
   * - east, south to north
     - ``res_drop_pkt``, ``res_drop``, ``res_pkt``, ``res_metric``, ``res_hyp``, ``res_valid``
   * - north, south
     - none

The sample input stage sits right behind the west pins because the front end abuts the block there, and the
result registers sit right behind the east pins.


Metal use and the M6 bands
==========================

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid. Over the middle third of each
tile row the block leaves M6 empty, for signals and straps, across its full width from the west to the east
edge. These two bands are kept for the chip's sample and result buses. Each band is 22.5 µm high and holds
351 M6 tracks. The bands lie at y = 26.496 to 48.996 µm and y = 134.004 to 156.504 µm from the block's south
edge. The routed layout holds no M6 wire, via or strap in either band, which the top floorplan check reads
from the routed DEF. Elsewhere the chip does not route over the block.

The abstract in ``build/handoff`` does not show the bands, because it is written with one obstruction a layer
over the whole die. A chip that routes its buses through the bands must open them in its copy of the abstract, or read
the layout's own shapes.


Power
=====

``VDD`` and ``VSS`` reach the chip on the block's M9 straps, 1.6 µm wide and 21.6 µm apart, running north and
south. There are 21 of each net (k = 0 to 20), ``VDD`` centred at x = 8.28 + 21.6 k µm from y 10.45 to
163.25 µm and ``VSS`` at x = 5.08 + 21.6 k µm from y 7.25 to 160.05 µm. The abstract lists the rest of the
grid (M1 to M8) under the same pins, but the chip connects from above to M9 only.

The static IR drop inside the block is at most 3% of the supply, of which 1% is spent inside the tiles and 2%
in the top, counted from the M9 straps at the typical corner. The chip's own drop to those straps comes on top
of this. Sign-off measured 0.93% inside the tile and 1.65% (``VDD``) and 1.56% (``VSS``) in the top. No
document gives the chip's supply bumps yet, so the top's figures rest on an assumed bump plan, 16 µm pads on
every other M9 strap pair in three rows 55 µm apart, with the feed points listed in :ref:`the specification
<spec-floorplan>`. They hold only for that plan, and a chip with other bumps must check the drop again.

Each SRAM counts as 3 mW on top of its Liberty power. The block takes 71.3 mW at TT on the testbench's
workload, of which the tiles and the SRAMs take 66.5 mW. Power and IR drop of the top rest on the SRAM's
Liberty view and are estimates.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - pin
     - requirement
   * - ``clk``
     - 1.0 GHz, 30 ps setup and 10 ps hold uncertainty. Runs during reset.
   * - ``clk_cfg``
     - 250 MHz, asynchronous to ``clk``. Runs during reset.
   * - ``rst_n``
     - active low, may be asynchronous. At least 16 ``clk`` cycles low.
   * - ``rst_cfg_n``
     - active low, may be asynchronous. At least 8 ``clk_cfg`` cycles low.

Each reset is synchronized inside the block and clears only its own domain. Traffic on the sample stream may
start from the eighth ``clk`` cycle after ``rst_n`` rises. The register master may raise a request at any time
after either reset, and the request is served once the block is out of reset.

The block's ``clk`` tree reaches its registers 450.6 ps after the pin on average at SS, and the ``clk_cfg``
tree 235.4 ps (top sign-off). The timing views include these delays.


Result port
===========

``res_valid`` is high for one ``clk`` cycle per result. ``res_hyp``, ``res_metric`` and ``res_pkt`` are valid in
that cycle and held until the next result. ``res_drop`` is high for one cycle for each packet that found no free
bank, with its number on ``res_drop_pkt``, which is held until the next drop. Both pulses can come in the same
cycle, so the consumer must take both. Every packet number appears exactly once, on ``res_pkt`` or on
``res_drop_pkt``, unless ``rst_n`` ends the packet first. Packet numbers start from 0 after ``rst_n`` and wrap
after 255. Results come in packet order.

The outputs leave registers beside the east pins, and the block leaves 0.55 ns of each period to the consumer.
A result follows 17 cycles after the last operand enters the array (at most 40). For a packet that closes while
the block is idle, ``res_valid`` follows the word with span sample 143 of the packet's last occurrence by at
most 4,160 cycles, and the testbench's workload run measures 4,132. Packets whose first markers are at least
4,160 cycles apart are never dropped. Closer packets wait behind the running search, and a packet that finds
both banks busy is dropped.


Register port and inputs
========================

The register port takes 1.8 ns of each 4 ns ``clk_cfg`` period on either side, and its master follows the
four-phase handshake of :ref:`interface-handshake`. The sample stream and markers take 0.40 ns on the chip's
side. Every input is taken into a register at the pin, and every output comes from one.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 10 12 58 20

   * - chain
     - clock
     - content
     - flip-flops
   * - 0
     - ``clk``
     - 561 top flip-flops, then tiles 0 to 7 (809 each)
     - 7,033
   * - 1 to 3
     - ``clk``
     - 560 top flip-flops, then tiles 0 to 7 (809 each)
     - 7,032
   * - 4
     - ``clk_cfg``
     - register-port flip-flops on ``clk_cfg``
     - 52

The lengths are those of the stitched netlist, traced and shifted by the scan shift simulation. Chain 0
returns the shifted pattern inverted. The chip connects ``scan_in[c]`` and ``scan_out[c]`` to its test
controller. In shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high, and the tester drives
and samples every pin at 40% of the period. ``test_mode`` high makes both reset
pins act directly, bypassing the synchronizers, and the tester holds them inactive while the chains shift. In
functional operation ``scan_en`` and ``test_mode`` must be held low. The SRAMs are not scanned.


Estimates
=========

The outline, the band positions, the pins and the chain lengths are those of the routed layout. The
following rest on the tile's abstract views, on the typical-only SRAM view or on the assumed supply bumps, and
are estimates: the block's timing through the tiles and at the SRAMs, its power and its IR drop.
