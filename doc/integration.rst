.. _integration:

Breithorn-PTS integration
#########################

Breithorn-PTS is delivered as one hard block, ``pts_top``, with its eight tiles already placed inside it. The
baseband holds one copy per receive chain. Each copy is independent and needs its own ``clk``, ``clk_cfg``,
resets, sample stream and register master. The function and every number that a user of the block needs are
in :ref:`the specification <spec>` and :ref:`the interface <interface>`.


Views
=====

``make handoff`` builds every view from the checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - content
   * - ``pts_top.gds``
     - final layout with the tiles and SRAMs merged
   * - ``pts_top.lef``
     - abstract with pins, obstructions on M1 to M7, the M6 bands left open, and the supply pins
   * - ``pts_top_slow.lib``, ``pts_top_typical.lib``, ``pts_top_fast.lib``
     - timing views at SS 0.63 V 100 °C, TT 0.70 V 25 °C and FF 0.77 V 0 °C, written from the routed layout
       with extracted parasitics. They contain no driving cell on the clock ports.
   * - ``pts_top.v``
     - final netlist, tiles included, with the scan chains stitched
   * - ``pts_top_slow.spef``, ``pts_top_typical.spef``, ``pts_top_fast.spef``
     - parasitics of the top, with those of ``pts_tile`` to be read under each tile instance
   * - ``pts_top.sdc``
     - the block's constraints for the functional and the shift mode

The SRAM views are typical-only (with a 10% derate at the other corners), so every timing and power figure
that involves the SRAMs is an estimate.


Outline and pins
================

The outline is (4W + 46) × (2H + 48) µm for a tile of W × H µm, about 450 × 183 µm until the tile outline is
frozen. Signal pins stand on M4 tracks, spread evenly over the 40 µm height of the spine in the middle of the
west and east edges (129 pins about 0.29 µm apart on the west edge, 41 pins about 0.96 µm apart on the east
edge).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west, north to south
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``cfg_rdata``, ``cfg_ack``, ``cfg_wdata``,
       ``cfg_addr``, ``cfg_we``, ``cfg_req``, ``rst_cfg_n``, ``clk_cfg``, ``mrk_*``, ``smp_data``,
       ``smp_valid``, ``rst_n``, ``clk``
   * - east, north to south
     - ``res_drop_pkt``, ``res_drop``, ``res_pkt``, ``res_metric``, ``res_hyp``, ``res_valid``
   * - north, south
     - none

The sample input stage sits right behind the west pins because the front end abuts the block there, and the
result registers sit right behind the east pins.


Metal use and the M6 bands
==========================

The block routes signals on M1 to M7 and uses M8 and M9 for its power grid. Over the middle third of each
tile row the block leaves M6 empty, for signals and straps, across its full width from the west to the east
edge. These two bands are kept for the chip's sample and result buses. With the estimated tile each band is
22.5 µm high and holds about 351 M6 tracks. The bands lie at y = 26.5 to 49.0 µm and y = 134.0 to 156.5 µm
from the block's south edge, and move with the frozen tile outline. Elsewhere the chip does not route over the
block.


Power
=====

``VDD`` and ``VSS`` are pins on the block's M9 straps, which cover the die. The chip's grid connects to them
from above. The static IR drop inside the block is at most 3% of the supply, of which 1% is spent inside the
tiles and 2% in the top, counted from the M9 pins at the typical corner. The chip's own drop to those pins
comes on top of this. Each SRAM counts as 3 mW on top of its Liberty power. The block's power at the workload
is an estimate until sign-off reports it.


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
most 4,160 cycles. Packets whose first markers are at least 4,160 cycles apart are never dropped. Closer packets
wait behind the running search, and a packet that finds both banks busy is dropped.


Register port and inputs
========================

The register port takes 1.8 ns of each 4 ns ``clk_cfg`` period on either side, and its master follows the
four-phase handshake of :ref:`interface-handshake`. The sample stream and markers take 0.40 ns on the chip's
side. Every input is taken into a register at the pin, and every output comes from one.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - chain
     - clock
     - content (length estimated)
   * - 0 to 3
     - ``clk``
     - top flip-flops, then tiles 0 to 7 (about 7,030 each)
   * - 4
     - ``clk_cfg``
     - register-port flip-flops on ``clk_cfg`` (about 50)

The chip connects ``scan_in[c]`` and ``scan_out[c]`` to its test controller. In shift both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode`` high makes both reset pins act directly, bypassing
the synchronizers. In functional operation ``scan_en`` and ``test_mode`` must be held low. The SRAMs are not
scanned.


Estimates
=========

Until the tile outline and the layout are frozen, the following are estimates: the outline and the band
positions, the chain lengths, the block's power and IR drop, and every figure that rests on the typical-only
SRAM view.
