.. _spec:

Breithorn-PTS specification
###########################

Breithorn-PTS is the preamble fine-timing synchronizer of one receive chain. It averages the Ga and Gb
occurrences of a packet's preamble into two spans of 144 complex samples and then tries 16 timing
hypotheses on them. For hypothesis h (0 to 15) and lag k, Ra(k) and Rb(k) are the aperiodic
autocorrelations of the 128-sample windows that start at span sample h of the Ga and of the Gb span. The
metric of h is the sum over k = 1 to 127 of floor(sqrt(\|round12(Ra(k) + Rb(k))\|²)), and the result is
the hypothesis with the smallest metric. The block is built in ASAP7. Releases 1.0 and 1.1 run the core clock
at 1.0 GHz; release 2.0 closes one layout at 833 ps for a 1.2 GHz grade and a 1.0 GHz grade
(:ref:`spec-release-2-0`), and the pipeline, floorplan and figures of the sections before it are those of
release 1.1 where that section gives others.

The design has two levels. The top, ``pts_top``, holds the input stage, the averaging lanes, four span
SRAMs, the feeder, the result path and the register port in a spine between two rows of correlator tiles.
The tile, ``pts_tile``, is hardened once and placed eight times (``u_tile_0`` to ``u_tile_7``). Each tile
holds ``LANES`` multiply-accumulate lanes, one per lag. ``LANES`` is a constant of the design's package, 16 in
the plan, and may be set between 12 and 16 at the first cell count. The tiles are instantiated without a
parameter override, so that the hardened tile and its RTL agree. Unless a section says otherwise, the figures below are for 16 lanes.

Ports, the register map and the register-port handshake are specified in
:ref:`Breithorn-PTS interface <interface>`, which is part of this specification.


.. _spec-arithmetic:

Arithmetic
==========

Every quantity is a two's complement integer unless the table says unsigned.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - quantity
     - format and rule
   * - input sample
     - 8-bit I and Q, two samples a word
   * - span sample
     - 16-bit I and Q. The first occurrence of its type in the packet is written, later ones are added
       with saturation to -32768..32767 in each of I and Q. An occurrence with ``mrk_neg`` set is negated
       before it is written or added.
   * - operand
     - 6-bit I and Q. operand = sat(round(span / 2^round_shift)) to -32..31. Rounding is half away from
       zero, r = (\|x\| + 2^(s-1)) >> s with the sign of x put back. With round_shift = 0 the span sample
       is only saturated.
   * - lane product
     - p = b · conj(c) for broadcast operand b and chain operand c, so pI = bI·cI + bQ·cQ and
       pQ = bQ·cI - bI·cQ, 13 bits each
   * - lane accumulator
     - 20-bit I and Q, wrapping. A lane with lag k ≥ 1 sums at most 2 × (128 - k) ≤ 254 products of
       magnitude at most 2048, so its sum (at most 520,192) is exact. Lane 0 of tile 0 (lag 0) may wrap and
       is masked.
   * - rounded correlation
     - x12 = sat(round(acc / 256)) to -2048..2047, half away from zero as above, for I and Q. The largest
       value reached is 2,032, so the saturation never acts for k ≥ 1.
   * - lane magnitude
     - floor(sqrt(x12I² + x12Q²)), 12 bits unsigned, at most 2,896. A masked lane gives 0.
   * - tile partial
     - ``psum_data``, the sum of the tile's lane magnitudes, 16 bits unsigned (at most 46,336)
   * - metric
     - sum of the 8 partials of a hypothesis (of both passes below 16 lanes), 19 bits unsigned
       (at most 370,688)


.. _spec-packets:

Packets and averaging
=====================

Samples and markers
-------------------

A sample word is taken when ``smp_valid`` is high. Word bits [15:0] hold sample 0 (I in [7:0], Q in
[15:8]) and bits [31:16] hold sample 1, which follows it. Samples are numbered along the valid words,
so sample 2n is the first and 2n + 1 the second sample of valid word n.

A marker counts only in a cycle with both ``smp_valid`` and ``mrk_valid`` high. It announces an occurrence
of 128 samples whose first sample is in that word, at start sample 2n + ``mrk_odd``. ``mrk_gb`` selects Gb
(else Ga), ``mrk_neg`` marks an inverted occurrence and ``mrk_last`` the last occurrence of the packet.
Span sample s (0 to 143) of an occurrence is input sample start + s, so a span runs 16 samples past its
occurrence into the next one.

Packet framing
--------------

A marker opens a packet when no packet is open. Every packet is numbered at that first marker with an
8-bit packet number, which is 0 for the first packet after ``rst_n`` and wraps after 255. The number is
given to accepted and dropped packets alike.

Within an open packet the following markers are ignored and counted in MARKER_ERRORS:

* a marker whose start sample is less than 128 samples after the start sample of the packet's previous
  occurrence, of either type,
* a marker that follows the packet's ``mrk_last`` marker while the packet is still open.

A packet closes in one of two ways:

* Its ``mrk_last`` occurrence is complete. Framing ends with the word that carries span sample 143 of that
  occurrence, and the close-out then writes both tails into the bank (:ref:`spec-spans`). A marker in that
  word still belongs to the packet and is ignored.
* Time-out. Let W be the valid word that carries span sample 143 of the packet's latest occurrence. If the
  256 valid words after W carry no marker, the packet closes after the 256th of them, and TIMEOUT_COUNT
  is incremented. A marker in that 256th word still belongs to the packet. A time-out closes the packet
  exactly as ``mrk_last`` would, and the packet is searched and gives a result.

The time-out keeps a packet that lost its ``mrk_last`` from absorbing the next packet. The next marker after
the close opens a new packet. A close-out that is still writing tails does not delay it, because the new
packet takes the other bank.

Bank choice and drops
---------------------

The span memory has two banks, A and B, each a Ga SRAM and a Gb SRAM. At its first marker a packet takes a
free bank (A when both are free). When neither bank is free the packet is dropped. ``res_drop`` is then high
for one cycle, two cycles after the word with the first marker is at the pins, with the packet's number on
``res_drop_pkt``, and DROP_COUNT counts the packet. A dropped packet is framed exactly like an accepted one (marker rules, close,
time-out and their counters), but its samples are not stored and it gives no result.

.. _spec-spans:

Span storage
------------

SRAM word w of a span holds span samples 2w and 2w + 1 as [15:0] I(2w), [31:16] Q(2w), [47:32] I(2w+1) and
[63:48] Q(2w+1). Words 0 to 63 (span samples 0 to 127) are kept in the SRAM by a read-modify-write while the
occurrence streams in. An occurrence with an odd start sample is realigned to these word boundaries.

Span samples 128 to 143 of an occurrence arrive in the same cycles as samples 0 to 15 of the next one, and
the SRAM allows one read-modify-write a cycle. Words 64 to 71 of each span are therefore accumulated in tail
registers (eight words for Ga and eight for Gb) and written into the bank at the close-out, Ga and Gb in
parallel over eight cycles. A span type with no occurrence in the packet is streamed by the feeder as
zeros, whatever its SRAM holds.

Bank states
-----------

Each bank is in one of four states, which STATUS shows.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - code
     - state
     - entered when
   * - 0
     - free
     - after ``rst_n``, and when the feeder has read the bank for the last time in a search
   * - 1
     - averaging
     - an accepted packet takes the bank at its first marker
   * - 2
     - full
     - the packet's close-out has written both tails
   * - 3
     - searching
     - the feeder starts on the bank

The feeder and the averaging lanes never use the same bank. When both banks are full the one that became full
first is searched first. A full bank is searched as soon as the feeder is free.


.. _spec-search:

Search
======

Feeder order
------------

A search streams 16 hypotheses in order. For hypothesis h it sends Ga span samples h to h + 127 as window 0
and then Gb span samples h to h + 127 as window 1, 256 operands with no gap. ``bc_first`` is high on
operand 0 and ``bc_last`` on operand 255 of each hypothesis (of each pass, below 16 lanes). At 16 lanes the
search is 4,096 operand cycles. Operands are formed as given in :ref:`spec-arithmetic` with the
``round_shift`` value copied from CONFIG when the search starts and held to its end, so a CONFIG write
during a search applies from the next one. If CONFIG is written in the cycle in which a search starts, the
search uses the value held before the write.

Each operand carries ``bc_valid`` and a two-bit tag, ``bc_tag[1]`` = pass and ``bc_tag[0]`` = window
(Ga 0, Gb 1). Every tile's ``bc_*`` ports carry an operand in the same cycle. Tile 0's ``chain_in_*``
ports carry the same operand one cycle later.

Lag alignment
-------------

The lag of a lane is defined at its multiplier. Lane j of tile i multiplies the broadcast operand b(t) by
the conjugate of the chain operand b(t - k), with

* k = i × LANES + j in pass 0,
* k = 8 × LANES + i × LANES + j in pass 1.

The register depth from the feeder to the multiplier is equal for the broadcast and for chain stage 0 of tile
0. The broadcast passes two tile registers (input and lane-group) and the chain one (stage 0), which is why
the chain head reaches tile 0 one cycle after the broadcast ports. Chain stage j feeds lane j and
``chain_out_*`` comes from stage ``LANES`` - 1, so the chain advances one lag per stage across the tile
boundaries, including the turn from tile 3 into tile 4.

Lanes
-----

A product is accumulated only when it matches, that is when the broadcast and the chain operand are both
valid and carry equal tags. As every lag is shorter than a window, this gives the aperiodic correlation
inside each window and keeps operands of another window, pass or hypothesis out. On ``bc_first`` the
accumulator loads the product (or 0 without a match), otherwise it adds it (or 0). On ``bc_last`` the sum
is final and passes to rounding, squaring and the square root.

A lane's magnitude is 0 when it is masked:

* lane 0 of tile 0 in pass 0 (lag 0, the span energy),
* every lane whose pass-1 lag k exceeds 127.

``psum_valid`` is high for one cycle once per pass of each hypothesis, with the tile's partial on
``psum_data``.

.. _spec-two-pass:

Two passes below 16 lanes
-------------------------

With fewer than 16 lanes the array holds 8 × LANES lags, and each hypothesis takes two passes of 256
operands, pass 0 and then pass 1. The broadcast stream is the same in both passes. In pass 1 the chain head
sends the stream delayed by 8 × LANES operands, with ``chain_in_valid`` low for the first 8 × LANES operands
of the pass, where the delayed stream has no operand. Both passes carry ``bc_pass`` and the tag's
pass bit, and ``bc_first`` and ``bc_last`` mark each pass. The pass bit keeps operands of a second pass that
remain in the chain out of the next hypothesis. The result path adds the two passes' sums of a hypothesis
before the compare. A search is then 8,192 operand cycles, and the search-cycle goal is set again for that
value of ``LANES``.

Result
------

The result path captures the partials of all tiles, adds them into the metric and keeps the smallest
metric with its hypothesis. A later hypothesis replaces the kept one only with a strictly smaller metric,
so a tie goes to the earlier hypothesis. After hypothesis 15, ``res_valid`` is high for one cycle with
``res_hyp``, ``res_metric`` and ``res_pkt`` (the searched packet's number), which are held until the next
result. RESULT_COUNT and LAST_RESULT, and from release 1.1 OCCURRENCES, are updated in the same cycle. Results leave in packet order, because
banks are searched in the order in which they became full.


.. _spec-pipeline:

Pipeline and latency
====================

Cycle 0 is the cycle in which an operand is at the tiles' ``bc_*`` ports, driven from a top register. A
register is listed at the cycle in which its output holds the operand's value or what follows from it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - level
     - register
   * - 0
     - top
     - broadcast register of the tile column, at the ``bc_*`` ports
   * - 1
     - top
     - chain head, at tile 0's ``chain_in_*``
   * - 1
     - tile
     - broadcast input register (all ``bc_*``)
   * - 2
     - tile
     - lane-group register, a copy of the broadcast operand and its control for each four lanes, and chain
       stage 0 of tile 0. Both feed the multipliers in this cycle.
   * - 3
     - tile
     - product register, 13-bit I and Q, zero without a match
   * - 4
     - tile
     - accumulator. For the last operand of a pass it now holds the final sum.
   * - 5
     - tile
     - rounded 12-bit correlation
   * - 6
     - tile
     - squares and their sum (24 bits)
   * - 7 to 9
     - tile
     - square root in three stages, lane magnitude at 9
   * - 10 to 12
     - tile
     - adder tree, ``psum_valid`` and ``psum_data`` from a register at 12
   * - 13
     - top
     - partial capture registers under each tile column
   * - 14 and 15
     - top
     - adder tree of the eight partials, four sums and then two
   * - 16
     - top
     - metric register, the last sum plus the pass-0 sum below 16 lanes
   * - 17
     - top
     - minimum register and ``res_*`` registers, ``res_valid`` high. The compare of the metric with the
       kept minimum lies between 16 and 17.

The result latency, from the last operand of hypothesis 15 at the ``bc_*`` ports to ``res_valid``, is 17
cycles against the limit of 40. An assertion in the RTL fails any result that comes later than 40 cycles.

.. _spec-search-cycles:

Search cycles
-------------

``search_cycles`` is counted from the cycle in which the word that closes the packet (the word with span
sample 143 of its ``mrk_last`` occurrence, or the 256th valid word after it for a time-out) is at the pins to
the cycle in which ``res_valid`` is high, for a packet that closes while the feeder is idle. The goal is at
most 4,160 at 16 lanes. The plan's budget is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles (plan)
   * - input register and close detection, to the start of the tail write-out
     - 3
   * - close-out, eight tail words written in each SRAM
     - 8
   * - bank full and search start
     - 2
   * - feeder sequencer, SRAM read, sample select, bias, shift and saturate
     - 6
   * - column broadcast register, first operand at the ``bc_*`` ports
     - 1
   * - 4,096 operands, first to last at the ``bc_*`` ports
     - 4,095
   * - result latency
     - 17
   * - total, against the goal of 4,160
     - 4,132

The testbench measures the figure and prints it as ``FIGURE search_cycles N``. The rows before the operands
follow the RTL's registers. The count that the workload run measures is given in :ref:`spec-figures`.

.. _spec-spacing:

Packet spacing
--------------

A bank is held by a packet from its first marker until the feeder releases it, and the feeder serves one bank
at a time. The feeder releases a bank when its sequencer passes the last operand, 4,096 cycles after the
search starts (8,192 with two passes), and can start the next search in the following cycle, so one search
occupies it for S = 4,097 cycles. A search starts two cycles after the close-out when the feeder is idle. Let L
be a packet's length from its first marker to the end of its close-out. For packets whose first markers are P
cycles apart, two conditions must hold.

* The feeder must keep up, so P ≥ S. Otherwise full banks queue and the queue grows without bound.
* Packet n + 2 needs the bank of packet n. With an idle feeder at its close, that bank is free L + 2 + 4,096
  cycles after the first marker of packet n, and a first marker at the pins one cycle earlier already finds it
  free, because it is judged behind the input register, so 2P ≥ L + 4,097.

The minimum spacing without drops is therefore max(4,097, (L + 4,097) / 2) at 16 lanes. A preamble of 16 Ga
and 9 Gb occurrences at a valid ratio of 0.88 gives L ≈ 1,840 cycles, well under a search, so the bound is
4,097 cycles from first marker to first marker. The specification guarantees that packets whose first
markers are at least 4,160 cycles apart (8,256 with two passes) are never dropped when L ≤ 4,200. Closer
packets queue behind the running search, which lengthens their search time as seen from the input, and every
packet that finds both banks busy is dropped. Even at the guaranteed spacing a packet that is shorter than the
one before it by more than P - 4,097 cycles closes while the feeder is busy and waits for it, without a drop.
The sustained workload of the testbench reports the spacing, ``search_cycles`` and the drops.


.. _spec-clocks-resets:

Clocks and resets
=================

Clocks
------

``clk`` runs the core at 1.0 GHz. ``clk_cfg`` runs the register port's own side at 250 MHz and is
asynchronous to ``clk``. In scan shift both run at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1.
Both clocks run while either reset is asserted.

The only crossings are the two reset pins and the register port. The register port's request and acknowledge
levels each pass through a ``pts_sync``. Address, write data and read data cross as qualified data, held
stable by the four-phase handshake from one side's level change until the other side has seen it.

Reset structure
---------------

Both resets are active low and asynchronous at the pins. Each passes through a two-stage ``pts_sync`` in its
own domain. Every flip-flop has a synchronous reset or none, because the kit's scan flip-flops have no reset
pin. The synchronized core reset is registered again before it fans out, once or twice for each region of
the top and once at each tile's ``rst_n`` input. While the synchronized reset is active it forces every
functional clock-gate enable on, so that registers behind a gate see the reset. In ``test_mode`` each reset
pin bypasses its synchronizer through a multiplexer placed after it.

What each reset does alone
--------------------------

``rst_n`` alone clears the core domain:

* the input stage ignores sample words and markers,
* both banks become free, any open packet is discarded, and a running search ends without a result,
* all counters, LAST_RESULT and the packet number become 0, and CONFIG becomes 4,
* ``res_valid`` and ``res_drop`` are low and the other result outputs are 0,
* the tiles' valid and last-operand registers, ``psum_valid`` and ``psum_data`` are cleared,
* the core side of the register port follows the rule in :ref:`interface-reset`, so a transfer that was
  already acknowledged completes and one that was not waits for the end of the reset.

SRAM contents are not cleared, because a free bank is always written before it is read.

``rst_cfg_n`` alone clears the register port's ``clk_cfg`` side. The request level and ``cfg_ack`` go low
and ``cfg_rdata`` becomes 0, while the address, write-enable and write-data holding registers keep their
values. The register contents, which live
in the core domain, are kept, and the core goes on. A transfer cut by ``rst_cfg_n`` is performed once with its
original address and data or not at all (:ref:`interface-reset`).

Minimum lengths
---------------

``rst_n`` must be low for at least 16 ``clk`` cycles and ``rst_cfg_n`` for at least 8 ``clk_cfg`` cycles.
Each minimum is long enough for the reset to reach every register it clears and for every handshake level it
governs to settle.

.. list-table:: ``rst_n``, in ``clk`` edges after the pin falls
   :header-rows: 1
   :widths: 80 20

   * - step
     - edges
   * - synchronizer, including an edge missed by the asynchronous fall
     - 3
   * - reset pipeline registers of a top region
     - 2
   * - tile ``rst_n`` input register
     - 1
   * - clock-gate enables forced on, latched while ``clk`` is low
     - 1
   * - registers behind a clock gate take the reset
     - 1
   * - path
     - 8

The minimum of 16 is twice the path, so that a reset pipeline register added for fan-out in the layout does
not change the specification.

.. list-table:: ``rst_cfg_n``, in ``clk_cfg`` edges after the pin falls
   :header-rows: 1
   :widths: 80 20

   * - step
     - edges
   * - synchronizer, including an edge missed by the asynchronous fall
     - 3
   * - reset register of the ``clk_cfg`` side
     - 1
   * - request level register cleared
     - 1
   * - core side sees the request fall and drops its acknowledge (three ``clk`` edges and one more, within one
       ``clk_cfg`` cycle)
     - 1
   * - acknowledge synchronizer
     - 2
   * - path
     - 8

After 8 cycles a transfer cut by the reset has finished on the core side and the synchronized acknowledge is
low. The internal reset holds ``cfg_ack`` low for at least three more edges after the pin rises, so every
handshake level is low when the reset ends.

Leaving reset
-------------

Sample words and markers sampled at the first two ``clk`` edges after ``rst_n`` rises are ignored. Every
word sampled from the eighth edge after the rise on is taken. Whether a word in between is taken is not
specified, so traffic must not start there. A register request raised at any time during or after either
reset is served once the reset has ended (:ref:`interface-reset`).


.. _spec-dft:

Design for test
===============

The design is fully scanned. Every flip-flop is a scan flip-flop, swapped in after the floorplan and stitched
by location after the first global placement. The RTL has the scan ports only, with outputs tied to 0 at the
tile and the tile chains joined in series at the top.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - level
     - chains
     - content
   * - tile
     - 4
     - ``clk`` flip-flops of the tile, ``scan_in[c]`` to ``scan_out[c]``
   * - top
     - 0 to 3
     - ``clk`` flip-flops of the top, then chain c of tiles 0 to 7 in chain order
   * - top
     - 4
     - ``clk_cfg`` flip-flops

A chain never mixes clock domains and never ends on the first stage of a synchronizer. Every clock gate is a
``pts_clock_gate`` whose test enable is ``scan_en``, so all gated clocks run during shift. In ``test_mode``
both reset pins bypass their synchronizers, which makes reset directly controllable. ``scan_en`` and
``test_mode`` are held low in functional operation. The SRAMs are not in the chains.

The top's own ``clk`` flip-flops are dealt to chains 0 to 3 in turn from west to east, so those four chains
differ in length by one flip-flop at most, and each then passes the eight tiles. A load of the chains takes
as many shift cycles as the longest chain holds flip-flops. The chain lengths as stitched, and the time of one
load at 100 MHz, are given in :ref:`spec-figures`.


.. _spec-floorplan:

Floorplan
=========

Tile
----

The tile outline is fixed at RTL freeze from the synthesized cell area. The plan's estimate was:

* Registers. A lane holds at least 178 registers, 2,848 for 16 lanes, at 0.36 µm² for the scan flip-flop
  gives 1,025 µm².
* Other cells. The remaining 25,150 of about 28,000 cells at about 0.10 µm² give 2,515 µm².
* The shared registers (broadcast, lane groups, adder tree) bring the total to about 3,600 µm².

The first synthesis gave 24,958 cells with 3,236 flip-flops (192 a lane, 177 in the lane and 15 in its chain
stage) and 3,618 µm² with every flip-flop counted as its scan twin (run record *First synthesis and the
choice of LANES*), so ``LANES`` stays at 16. The outline is derived from that area.

* At 56% starting utilization the core is 6,461 µm².
* The die has a margin of 1.08 µm (four rows) around the core for the pins, and is 1.5 times as wide as it is
  high.
* The core height is rounded to pairs of rows (0.54 µm) and its width to sites (0.054 µm).

This gives a core of 98.874 × 65.340 µm and a tile outline of 101.034 × 67.500 µm, a die of 6,819.8 µm². The
outline was frozen at RTL freeze (commit 4df9e24) and stands as ``DIE_AREA`` and ``CORE_AREA`` in
``flow/pts_tile/config.mk``. The utilization after routing and repair is given in :ref:`spec-figures`.
The lanes stand in ``LANES`` columns from west to east in chain order, each compact in its column, because the
lanes' 20- and 24-bit buses are short of long tracks.

.. list-table:: Tile pins
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``chain_in_*`` (15), a few µm above the south edge
   * - east
     - M4
     - ``chain_out_*`` (15), at the same height as ``chain_in_*``
   * - south
     - M5
     - ``bc_*`` (18), ``psum_*`` (17), ``clk``, ``rst_n``, ``tile_index`` (3), ``scan_en``, ``scan_in`` (4),
       ``scan_out`` (4), 49 in all, in a cluster around the centre of the edge
   * - M6 straps
     - M6
     - ``VDD`` and ``VSS``

Pins stand five tracks (0.24 µm) apart. The chain pins start about 3 µm above the south edge, and each
``chain_out_*`` bit lies at exactly the height of its ``chain_in_*`` twin, so the chain crosses a channel
straight. The south cluster is about 11.5 µm wide and holds, from west to east, ``scan_in``, ``scan_en``,
``tile_index``, ``rst_n``, the ``bc_*`` pins, ``clk``, the ``psum_*`` pins and ``scan_out``. The broadcast input
registers and the adder tree sit behind the south pins, chain stage 0 behind the west pins and stage
``LANES`` - 1 behind the east pins. The pin coordinates are listed in :ref:`the integration notes <integration-pins>`.

The middle third of the tile's height carries no tile wiring or straps on M6. M6 is horizontal with a pitch of
0.064 µm, so a tile of 67.50 µm has 1,054 M6 tracks, and the band of 22.5 µm keeps 351 of them for the chip's
sample and result buses. The middle third is chosen because it stays in place when the tile is rotated by 180°.

The tile grid is M1 and M2 rails, vertical M5 straps and horizontal M6 straps at a pitch of 5.4 µm, the M6
straps in the outer thirds only, with the supply pins on those M6 straps. The tile routes signals on M1 to M6.

Top
---

The top die follows from the tile outline. For a tile of W × H µm it is (4W + 30 + 16) × (2H + 40 + 8) µm:

* four tiles in a row, three channels of 10 µm and a margin of 8 µm at the west and east edges,
* two tile rows, a spine of 40 µm between them and a margin of 4 µm at the north and south edges.

With the frozen tile of 101.034 × 67.500 µm the die is 450.136 × 183.000 µm (82,374.9 µm²). The channel width
of 10 µm keeps within the limit of 12 µm and is set by the chain wires and the taps, which must lie within 30 µm
of every cell. The spine height is set by the SRAM (8.36 × 33.60 µm) with a halo and a row of logic on each
side. The east margin of 8 µm carries the chain's turn from the north to the south row. Tile origins are moved
by up to half a track so that their M4 and M5 pins sit on the top's tracks, which makes the channels 9.990 to
10.038 µm wide.

.. list-table:: Tile rows as built
   :header-rows: 1
   :widths: 16 14 30 40

   * - row
     - orientation
     - y (µm)
     - tiles, west to east
   * - north
     - R0
     - 111.504 to 179.004
     - 0, 1, 2, 3
   * - spine
     -
     - 71.496 to 111.504
     -
   * - south
     - R180
     - 3.996 to 71.496
     - 7, 6, 5, 4

Every tile's south edge faces the spine. The chain runs east along the north row, turns down the east margin
into tile 4 and runs west along the south row. Because R180 keeps the centre of the south edge in place, the
pin clusters of tile c and tile 7 - c lie opposite each other across the spine, so one column of broadcast
and partial registers serves both over the same length.

SRAM floorplan
^^^^^^^^^^^^^^

The spine holds, from west to east, the sample, marker and register pins with the input registers behind
them, the bank A pair, the averaging lanes and the feeder, and the bank B pair. The result register stands
within 30 µm of the ``res_*`` pins on the east edge. Placement guides hold the input registers and the result
register in place. The chain head, the broadcast and partial registers of the tile columns, the adder tree and
the comparator are placed freely.

.. list-table:: SRAMs as built (all at y 74.688 µm, centred in the spine)
   :header-rows: 1
   :widths: 25 20 20 35

   * - instance
     - x (µm)
     - orientation
     - pins face
   * - ``u_ram_a_ga``
     - 67.000
     - MY
     - east
   * - ``u_ram_a_gb``
     - 91.384
     - MY
     - east
   * - ``u_ram_b_ga``
     - 219.720
     - R0
     - west
   * - ``u_ram_b_gb``
     - 244.104
     - R0
     - west

The two pairs stand apart, with the averaging lanes and the feeder between them, and every macro's pins face
that logic. An SRAM blocks M1 to M4, and M5 runs north and south, so over a macro M6 is the only layer that can
carry a net east or west, and the top's own M6 straps take about a sixth of it. The floorplan is therefore
arranged so that no SRAM net crosses more than one macro. Only the outer macro of each pair (``u_ram_a_ga``,
``u_ram_b_gb``) sends its nets over the inner one on M6, about 146 nets a pair, and the inner macro's nets go
straight into the logic. The channel inside each pair is 16 µm. The gap between the pairs is 120 µm, wide
enough for the placer to keep the averaging lanes and the feeder wholly between the pairs. Pair A starts 59 µm
past the west margin, east of the spine pins of tiles 0 and 7 (x 52.7 to 64.3 µm), whose vertical routes would
otherwise come down through its channel. The global router keeps 20% of the M6 tracks in hand, against the
platform's 25% on the other layers.

Each macro is then moved by up to 24 nm so that its M4 pin column stands halfway between two M5 tracks, and
the router reaches the pins on M4 from the side. A V4 via dropped onto a pin would put its M4 enclosure within
24 nm of the ends of the macro's M4 supply stripes.

Over an SRAM, M6 is the only horizontal layer, since the macro obstructs M1 to M4. The outer macro's nets and
the traffic between the west end of the spine and the logic between the pairs cross the inner macro there,
and they fill M6 to the router's adjusted capacity in the rows of the outer macro's read-data and write-data
pins, while the upper third of the macro stays mostly free. Global routing still ends without overflow. The
routing figures of this floorplan are given in :ref:`spec-figures`. The floorplans tried before it and their
overflow are in the run record *Top: SRAM floorplan against the spine's congestion, first routed layout*
(``runs/top_routed.rst``), and the reading of the M6 use over the inner macro in *Global routing of the top:
no overflow left* (``runs/top_global_route.rst``).

Rows, cells and pins
^^^^^^^^^^^^^^^^^^^^

The macros and the tiles are kept 1.08 µm clear of cells. The core's standard-cell rows cover the whole die
inside a margin of 1.08 µm at the west and east edges, a core of 447.93 × 174.69 µm, so the channels and
margins hold rows for taps and repeaters too. The top's own cells take a small part of the rows left free by
the macros, which leaves the spine free for the broadcast repeaters and the wide buses between the units. Their
count and area are given in :ref:`spec-figures`.

The signal pins stand on M4 tracks, spread evenly over the spine's height: 129 on the west edge and the 41
``res_*`` pins on the east edge. Their order and coordinates are listed in :ref:`the integration notes
<integration-pins>`.

Metal and the M6 bands
^^^^^^^^^^^^^^^^^^^^^^

The top routes signals on M1 to M7. Its grid has M1 and M2 rails, M5 and M6 straps at a pitch of 5.4 µm in
the spine, channels and margins, and M7 straps at 10.8 µm over the whole die, which connect down to the tiles'
M6 supply pins. Horizontal M8 and vertical M9 straps of 1.6 µm at 21.6 µm carry power only. The SRAMs' M4
supply pins are reached by M5 straps at 2.16 µm over each macro.

The M6 bands over the tiles are routing blockages at the top, for signals and straps, and run across the full
width of the top, over the channels and margins too, so that the chip's buses pass without a jog. They lie at
y = 26.496 to 48.996 µm over the south row and y = 134.004 to 156.504 µm over the north row, each 22.5 µm high
with 351 M6 tracks. The top floorplan check counts the M6 shapes of the routed DEF in either band, and must
find none (:ref:`spec-figures`). The top's abstract leaves M6 open over both bands, across the die width, and
obstructs every other layer over the whole die (:ref:`integration-metal`).

Supply feed and IR drop
^^^^^^^^^^^^^^^^^^^^^^^

No document gives the chip's supply bumps yet, so sign-off feeds the top's grid at an assumed bump plan, the
``[power]`` sources of ``signoff/pts_top.toml``. It takes 16 µm pads on every other M9 strap pair (43.2 µm
apart) in three rows 55 µm apart, with the VSS columns between the VDD columns, and five feed points 4 µm
apart along the strap under each pad.

.. list-table:: Assumed feed points on the M9 straps
   :header-rows: 1
   :widths: 12 18 35 35

   * - net
     - points
     - strap centres, x (µm)
     - rows, y (µm)
   * - VDD
     - 165
     - 8.28 to 440.28, every 43.2
     - 27 to 43, 82 to 98, 137 to 153
   * - VSS
     - 150
     - 26.68 to 415.48, every 43.2
     - 27 to 43, 82 to 98, 137 to 153

The static IR drop limit of 3% per rail is shared out as 1% inside the tile, from its M6 pins to its cells,
and 2% at the top, from the M9 straps to the tiles' pins and the top's cells. Each SRAM counts as 3 mW on top
of its Liberty clock power of 1.345 pJ a clock edge, so its read and write clocks are gated while the port is
idle.

The tile's drop is computed with ideal supplies at its M6 pins, and the top's at the assumed feed points with
each tile's power taken from the tile's own run. The top's drop therefore holds only for the assumed bump plan,
and since it also rests on the SRAM's Liberty view it is an estimate, as is the top's power. Both levels' drop
and power are given in :ref:`spec-figures`.

Tile views at the top
^^^^^^^^^^^^^^^^^^^^^

The top is placed, routed and signed off against the tile's own views, which ``make views-tile`` writes from
the routed tile with its extracted parasitics and propagated clock. They are the abstract (``pts_tile.lef``,
the outline obstructed on M1 to M5, and on M6 outside the tile's own band, which lies under the top's
band, signal pins on M4 and M5, supply pins on the M6 straps) and a Liberty view
for each of the slow, typical and fast corners. The Liberty views are written from the tile's shift-mode
constraints without driving cells. Shift holds no case analysis, so the ``scan_en``, ``scan_in`` and clock-gate
test arcs that the top's shift timing needs stay in the views. The tile's GDS is merged into the top's from a
copy whose own cells carry the tile's name, because the merge joins cells of one name.

Every top figure that passes through a tile rests on these views, and every figure at an SRAM on its
typical-only view (derated 10% each way). Both are estimates.

Clocking
--------

The ``clk`` tree of the top reaches the top's registers, the eight SRAM clock gates and the eight tiles'
``clk`` pins. Each tile has its own tree from its south-edge ``clk`` pin, and its insertion delay, given by its
timing view, is balanced against the top's own sinks. The ``clk_cfg`` tree reaches only the register port's
``clk_cfg`` side at the west end of the spine. Clock gates are ``pts_clock_gate`` instances on the lane
post-processing, the MAC array between searches, the tail registers, the register file and the SRAM ports.

Port budgets are taken from the mean clock arrival at a level's registers, so the skew among the registers at
the ports must stay small against the period. Sign-off holds it to 5% of the period at each corner (50 ps for
``clk`` in ``func``). Insertion delay and skew of both levels are given in :ref:`spec-figures`.

Tile port budgets
-----------------

Every tile input goes straight to a register and every output comes straight from one. The tile's timing
constraints therefore give the outside 65% of the period on every port, 0.65 ns as input and output delay from
the mean clock arrival, and leave 0.35 ns less the uncertainty of 30 ps inside the tile. In shift mode the
same fraction gives 6.5 ns.

A path between two tiles is inside the budgets when the sender's share, the wiring and the receiver's share fit
in the period. The input and output delays add up to 1.30 ns, which is 0.33 ns more than the 0.97 ns that a
period leaves after the uncertainty, and this margin is what the wiring and the skew between the two tiles'
clocks may use. The plan's estimates at the slow corner are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - sender
     - wiring and skew
     - receiver
   * - chain, tile i to tile i + 1 across a 10 µm channel
     - 0.07 ns
     - 0.04 ns
     - 0.04 ns
   * - chain turn, tile 3 to tile 4 (about 55 µm, one buffer)
     - 0.07 ns
     - 0.09 ns
     - 0.04 ns
   * - broadcast, column register to the ``bc_*`` pins (about 25 µm, one buffer)
     - 0.07 ns
     - 0.07 ns
     - 0.04 ns
   * - partial, ``psum_*`` pins to the capture register
     - 0.07 ns
     - 0.07 ns
     - 0.04 ns
   * - budget
     - 0.35 ns
     - 0.33 ns
     - 0.35 ns

Every estimate uses well under half of its budget. The path from the feeder register to the farthest column
register, about 330 µm along the spine, stays inside the top and is repeated. If it misses the period, every
column gets a second register, which keeps the operand's arrival equal at all tiles and moves the search cycle
count by 1. The routed top needs no second register.

Sign-off times the top against the tile's views. Flat timing across both levels (``make flat-timing``) reads
the routed tiles' netlist and parasitics under every tile instance together with the top's own, and reports
the worst slack of the whole array and of the paths that cross a tile boundary, in both modes. The tile
budgets hold when every boundary path keeps positive setup slack at SS and hold slack at FF. Both analyses'
slacks are given in :ref:`spec-figures`.

The top's hold margin is set by path class from measured figures. ``make hold-classes`` times every endpoint
of the routed top at FF twice, in the top's own timing through the tile and SRAM views and flat with the
tiles' netlist and parasitics, each with the flow's parasitics and with the sign-off extraction, at both
grades and in both modes. A class's margin covers the largest drop of hold slack from the flow's own timing
to the other three, among the class's endpoints under 50 ps, with 2 ps to spare, and is never below the tile's
10 ps. The table gives the figures of release 2.0's first top, which the flow had repaired to 25 ps (run
record *Release 2.0*).

.. list-table:: Hold margin of the top by path class
   :header-rows: 1
   :widths: 28 24 24 24

   * - path class
     - largest drop under 50 ps
     - largest drop anywhere
     - margin
   * - top flip-flop to flip-flop
     - 5.9 ps
     - 8.1 ps
     - 10 ps
   * - scan shift between top flip-flops
     - 5.9 ps
     - 5.9 ps
     - 10 ps
   * - to and from tile pins
     - none under 50 ps (59.8 ps at the least)
     - 16.1 ps
     - 10 ps
   * - SRAM inputs
     - 4.3 ps
     - 7.5 ps
     - 10 ps
   * - ports
     - 9.9 ps (``scan_en`` to the scan flip-flops' SE in ``shift``)
     - 20.0 ps
     - 12 ps

The flow repairs every class to 10 ps (``HOLD_SLACK_MARGIN``), and the top's SDC moves every port's minimum
delay by 2 ps (``PORT_HOLD_EXTRA_PS``) in the flow alone, which gives port paths their 12 ps. The drops between
the top's own timing and flat timing are at most 0.5 ps on the top's own paths and 2.6 ps into the tiles, once
the tile's views are written one corner a session; most of each drop comes from the extraction. Flat figures
of ports take their budgets from the mean clock arrival over the tiles' registers too, so the port class
follows the extraction alone. The check fails on a negative slack in any of the four timings and on an
endpoint under its class margin.

After detailed routing, an ECO stage at each level (``flow/eco.tcl``) extracts the routed database with the
final report's rules and times setup at SS and hold at FF in both modes. It repairs every endpoint under the
level's margins (setup 0, hold 10 ps at both levels and 12 ps on the top's port paths, no slew, capacitance
or fanout violation) with the existing cells held in place, routes the touched nets again and times once more, and it
fails if a miss is left. The flow repairs hold on estimated wires and ``shift`` only after the clock tree, so
the stage finds little in either level and repairs the endpoints that extraction leaves under the margin (run
record *ECO stage on the routed database*, ``runs/eco_stage.rst``).

Vt mix and leakage
------------------

Synthesis and repair may use RVT, LVT and SLVT cells. When timing closes, a recovery stage returns cells with
slack to RVT, those with the most slack first, until SLVT is at most 32% and RVT at least 30% of the cells at
each level. Setup and hold are timed again at the slow and fast corners after recovery, and the leakage at
the typical corner is reported before and after.

The tile's flow runs a recovery stage after its ECO stage (``flow/vt_recovery.tcl``, :ref:`spec-release-4-0`).
It goes on past the mix, swapping every SLVT cell that the timing floors allow, and keeps the database from
before its swaps (``5_4_eco_before_vt.odb``). The top's flow runs none, since its mix holds without. The
hand-off writes each level's mix and leakage at TT into ``LEVEL_vt_mix.txt`` from the final layout. For the
tile it measures the database before recovery with the same scripts and writes those shares and that leakage
as well, with their difference. For the top it states that the figures hold before and after. The hand-off
stops if a level kept a database from before recovery and its report lacks the figures of it
(``scripts/vt_report_check.py``). The run record of each release gives both of the tile's figures.

Cell ceilings are 56,000 for a tile and 24,000 for the top's own cells, twice the estimates of 28,000 and
12,000. The synthesized counts are given in :ref:`spec-figures`.


.. _spec-figures:

Figures of the layouts as built
===============================

Every figure below comes from the run *Release 2.0* (``runs/release_2_0.rst``), one ``make signoff`` from a
clean checkout at commit cf5fe7d that built both levels from the frozen RTL to GDS, with the ECO stage, and
ran the sign-off command at both grades and the project's own checks on them. A later whole run replaces the
table as a whole. Timing is at SS for setup and FF for hold, with 5% OCV and the clock uncertainty of the
constraints, and power at TT on the testbench's workload run. Where the grades differ, a cell gives the
figure at 1.2 GHz before the slash and at 1.0 GHz after it. Figures marked (estimate) rest on the tile's
views, the SRAM's typical-only view or the assumed supply feed points.

.. list-table:: Figures of the run *Release 2.0* (commit cf5fe7d)
   :header-rows: 1
   :widths: 28 24 28 20

   * - figure
     - ``pts_tile``
     - ``pts_top``
     - measured by
   * - ``search_cycles`` (goal at most 4,160)
     - 4,135
     - 4,135
     - testbench run ``test=workload``
   * - cells after synthesis
     - 29,189
     - 7,691 own; 241,164 with the eight tiles
     - sign-off size check
   * - cells placed, and their area, taps and fill aside
     - 31,731, 4,759.7 µm²
     - 15,551, 1,995.6 µm²
     - sign-off placement check
   * - utilization of the core
     - 59.4%
     - 75.7% with the macros
     - sign-off placement check
   * - global-route overflow, detailed-route violations
     - 0, 0
     - 0, 0
     - the layout flow's routing logs (final congestion table)
   * - M6 shapes in the two bands
     -
     - 0 of 23,782 M6 shapes
     - top floorplan check on the routed DEF
   * - setup slack, ``func`` and ``shift``
     - +14.8 ps / +75.2 ps, +2,673.7 ps
     - +54.3 ps / +221.3 ps, +213.9 ps / +380.9 ps (estimate)
     - sign-off slack check
   * - hold slack, ``func`` and ``shift``
     - +10.6 ps, +10.6 ps
     - +10.8 ps, +10.8 ps (estimate)
     - sign-off slack check
   * - flat timing, worst setup and hold of the whole array, both modes
     -
     - +10.7 ps / +171.3 ps (inside a tile), +9.5 ps
     - ``make flat-timing``
   * - flat timing, paths across tile boundaries, setup in ``func`` and ``shift``, hold
     -
     - +182.6 ps / +282.8 ps, +3,382.0 ps, +59.5 ps
     - ``make flat-timing``
   * - hold at FF of every top endpoint, by class
     -
     - worst +10.8 ps; largest drop among endpoints under 50 ps 5.2 ps (8.2 ps at ports, margin 12 ps)
     - ``make hold-classes``
   * - ``clk`` insertion delay at SS, TT, FF (mean arrival at the registers)
     - 286.9, 204.8, 158.1 ps
     - 401.9, 312.4, 264.3 ps
     - sign-off clocks check
   * - ``clk_cfg`` insertion delay at SS, TT, FF
     -
     - 241.9, 182.8, 150.3 ps
     - sign-off clocks check
   * - clock skew
     - 10.5 ps
     - 39.3 ps
     - sign-off clocks check (``make clock-report``)
   * - skew of the ``clk`` port registers at SS, ``func`` (limit 41.65 ps / 50 ps)
     - 3.4 ps
     - 15.7 ps
     - sign-off clocks check
   * - clock-pin slew at TT (limit 60 ps)
     - 26.6 ps
     - 25.5 ps
     - sign-off clocks check
   * - static IR drop, VDD and VSS (limits 1% and 2%)
     - 0.46% / 0.38%, 0.63% / 0.53%
     - 1.54% / 1.29%, 1.73% / 1.45% (estimate)
     - sign-off IR check
   * - power at TT on the workload
     - 9.62 mW / 8.06 mW
     - 101.8 mW / 85.3 mW, of which tiles and SRAMs 95.6 mW / 80.1 mW (estimate)
     - sign-off power check
   * - Vt mix, RVT and SLVT share of cells
     - 66.9%, 9.7%
     - 81.5%, 8.8%
     - ``make vt-mix-tile``, ``vt-mix-top``
   * - leakage at TT
     - 39.1 µW
     - 17.0 µW own cells
     - ``make vt-mix-tile``, ``vt-mix-top``
   * - scan chains, flip-flops in each
     - 1,191, 1,192, 1,192, 1,192
     - 10,109, 10,116, 10,116 and 10,116 on ``clk``, 52 on ``clk_cfg``
     - ``make scan-shift-tile``, ``scan-shift-top``
   * - scan flip-flops on a chain, spare flip-flops aside
     - 4,767 of 4,767
     - 40,509 of 40,509 with the tiles
     - ``make scan-shift-tile``, ``scan-shift-top``
   * - one load of the longest chain at 100 MHz
     - 11.9 µs
     - 101.2 µs
     - from the chain lengths
   * - DRC and LVS
     - pass
     - pass
     - sign-off DRC and LVS checks


.. _spec-estimates:

Estimates and frozen values
===========================

The following figures remain estimates:

* every top timing figure that passes through a tile, because it rests on the tile's abstract and Liberty
  views,
* every timing figure at an SRAM, and the top's power and IR drop, because they rest on the typical-only SRAM
  view (the IR drop also on the assumed bump plan),
* the sender, wiring and receiver shares in the tile budget table, which flat timing checks only as whole
  paths.

The cycle numbers of the pipeline, the search-cycle budget and the packet spacing follow the RTL, and the
die, the placement of tiles and SRAMs, the pins and the bands follow the floorplan scripts.

.. list-table:: Frozen values
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - ``LANES``
     - 16, set at the first synthesis (24,958 tile cells, nearest to 28,000)
   * - RTL freeze commit
     - 2bd81af for release 2.0 (4df9e24 for release 1.0). Later RTL changes need a reason from a report, a
       review or a failing test.
   * - tile outline
     - die 112.806 × 75.060 µm (8,467.2 µm²), core 110.646 × 72.900 µm at 56% starting utilization of the
       synthesized area with every flip-flop as its scan twin, width to height 1.5 (release 1.0: 101.034 ×
       67.500 µm)


.. _spec-release-1-1:

Release 1.1
===========

Release 1.1 adds the occurrence counts of each result (OCCURRENCES at 0x09) and a revision register
(REVISION at 0x0A) to the top, as specified in :ref:`interface-occurrences`. Ports, pins, budgets, clocks,
reset rules and the tiles are those of release 1.0. The change was made as a functional ECO on release 1.0's
routed, filled and timing-repaired top. Since release 2.0 the change is part of the main line's RTL, model,
testbench and case files, and release 1.1 is rebuilt from its own commit by ``make release-rebuild
RELEASE=1.1``. This section describes release 1.1 as it was built.

Logic
-----

Each bank's Ga and Gb counts are registers beside ``bank_packet`` in the packet control, with an incrementer
of their own, so that the bank select does not sit in front of the adder. The counts are copied with the packet
number at every stage: by the feeder at the start of a search, by the result path with the search's first
partial sum, and into OCCURRENCES when ``res_valid`` rises. The register file reads OCCURRENCES
[23:16] from ``res_pkt``. The change adds 80 flip-flops (2 × 2 × 8 in the banks, 16 in the feeder, 16 and 16
in the result path), no clock gate and no port, and every new flip-flop takes its enable in its D logic on the
ungated ``clk`` tree. The change is the patch ``eco/release_1_1.patch`` of the RTL, the model, the testbench and
the case files, which ``make eco-source`` applies to a copy of the sources in ``build/eco/src``.

ECO procedure
-------------

#. The patched top is synthesized by the same script and settings as release 1.0's, which keep every register
   and its polarity, so that register names match between the two netlists.
#. ``scripts/eco_cones.py`` compares the two netlists endpoint by endpoint (register and clock-gate inputs,
   macro inputs, output ports). Endpoints with the same cone structure are unchanged. The others are simulated
   on 20,480 patterns, and those that agree are proved equal or not by z3. The cone of each changed endpoint
   and of each new register is walked back until it meets a net that the old netlist already has, either with
   the same structure or proved equal by z3. Only the gates in between are new.
#. ``flow/eco_function.tcl`` builds these cones in the final database of release 1.0 under new names
   (``eco_`` and the synthesized name), connects their inputs to the existing cells' outputs by register and
   cell name and pin, and reconnects the changed endpoints. Cells that are left without loads are removed, back
   from the replaced endpoints only, so fill, taps and all other logic stay.
#. The new cells start at the mean place of the cells they connect to and are legalized with every existing
   cell locked. A new flip-flop is clocked from the leaf of its nearest flip-flop on the same clock root (the
   ``clk`` port through buffers only, with no clock gate), on a leaf with fewer sinks than the largest existing
   leaf and off the leaves of the registers that drive output ports. It becomes a scan flip-flop on the
   shortest ``clk`` chain, in front of that chain's flip-flop nearest to it, so that the existing link with its
   hold buffers ends at the new flip-flop. The chains stay within one flip-flop of each other.
#. Only the nets of new cells, of reconnected pins and of removed cells' inputs lose their wires and are routed
   again (signals on M2 to M7, as the flow routes them), and the rows are filled again.
#. The start's cells are marked dont_touch, and the timing stage of release 1.0 (``flow/eco.tcl``) repairs
   setup, hold, slew and capacitance on the new logic with buffers and sizing of new cells only.
#. The flow writes the final reports, parasitics and GDS as its variant ``release_1_1``.

The ECO stops with an error if a cone input is not found in the database, if an existing cell moves, if the
router leaves a violation, or if a new flip-flop's clock root or the traced chain lengths differ from those
intended.

Targets of the ECO
------------------

Sign-off holds release 1.1 to the limits of ``signoff/pts_top.limits.toml`` and to a ``[frozen]`` table
against release 1.0's final DEF. Ports, pins, their order, the outline, the placement of every start cell and
the clock tree are kept, and M8, M9 and V8 are kept as drawn. The exceptions are the new flip-flops, which join
the clock tree, and the cells removed from the replaced cones. ``scripts/eco_frozen.py`` writes them from the
ECO's report into ``signoff/pts_top_eco_frozen.toml``.

The goals on the frozen figures come from the synthesized patch before the ECO runs. It has 80 new flip-flops
and 310 new gates (390 cells), and it leaves 78 gates of release 1.0's netlist without loads. Release 1.0 has
18,342 placed cells for 7,148 synthesized ones, about 2.57 each, which covers the buffers and hold cells that
repair adds. With a quarter more, that gives

* cells added at most 1,250 (390 × 2.57 × 1.25),
* cells removed at most 250 (78 × 2.57 × 1.25),
* no start cell moved or resized,
* nets rerouted at most 2,500, two for each added cell.

Figures of release 1.1
----------------------

The figures below come from the run *Release 1.1* (``runs/release_1_1.rst``), in which ``make signoff`` built
release 1.0 and then release 1.1 from a clean checkout. Only the top's figures that differ from
:ref:`spec-figures` are given, and those marked (estimate) rest on the same views as there.

.. list-table:: Figures of the run *Release 1.1*
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, moved, resized by the ECO; nets rerouted
     -
     - 853 (390 of the cones, 463 of the timing stage), 202, 0, 0; 1,585
   * - registers, cells after synthesis
     - 2,293, 7,148
     - 2,373, 7,156
   * - cells placed and their area, taps and fill aside
     - 18,342, 2,138.7 µm²
     - 18,993, 2,213.3 µm²
   * - setup slack, ``func`` and ``shift``
     - +91.6 ps, +239.0 ps (estimate)
     - +66.2 ps, +66.2 ps (estimate)
   * - flat timing across tile boundaries, setup ``func`` and ``shift``, hold
     - +260.7 ps, +4,066.5 ps, +44.6 ps
     - +259.6 ps, +3,982.5 ps, +43.6 ps
   * - clock-pin slew at TT, skew of the ``clk`` port registers at SS
     - 31.8 ps, 13.5 ps
     - 48.7 ps, 9.6 ps
   * - clock skew
     - 26.3 ps
     - 28.9 ps
   * - Vt mix, RVT and SLVT share
     - 88.5%, 5.5%
     - 88.8%, 5.3%
   * - scan chains, flip-flops in each
     - 7,033, 7,032, 7,032, 7,032 and 52
     - 7,053, 7,052, 7,052, 7,052 and 52
   * - power at TT on the workload
     - 71.5 mW (estimate)
     - 71.6 mW (estimate)

.. _spec-release-2-0:

Release 2.0
===========

Release 2.0 runs the synchronizer at 1.2 GHz, so that the channel estimator receives a search's result
(4,135 cycles) after 3.4 µs. It is a new implementation of both levels from release 1.1's RTL, changed for
the clock. One layout of each level is closed at a ``clk`` period of 833 ps and judged at both grades: by
``pts_tile`` and ``pts_top`` at 1.0 GHz and by ``pts_tile_fast`` and ``pts_top_fast`` at 1.2 GHz. The
function, the register map (REVISION stays 0x0000_0101), the ports and the pins' edges and order are those of
release 1.1.

Clock grades
------------

Both grades share the RTL, the testbench, the layouts and the constraint files. ``CORE_PERIOD_PS`` selects
the ``clk`` period of ``func`` in both SDC files (833 or 1000 ps, 833 when unset). The layout flow runs at
833 ps. Every other figure of the constraints is that of release 1.1: the uncertainties, the 5% derates,
``clk_cfg`` at 4 ns, shift at 100 MHz and the port budgets in nanoseconds, because the front end, the
demodulator control and the register port are those of the 1.0 GHz product. The tile's port budgets stay at
65% of the period, 541 ps at 833 ps, which leaves 292 ps inside the tile less the uncertainty.

At 1.2 GHz the 1.76 GS/s stream fills 73% of the cycles, so ``smp_valid`` is low in about a quarter of
them. The longest preamble of :ref:`spec-spacing` (16 Ga and 9 Gb occurrences, 1,608 words) then
takes L ≈ 2,214 cycles, which is still well under the bound of 4,200.

Paths that 833 ps breaks
------------------------

Release 1.0's routed tile and top were timed at 833 ps with their own parasitics (SS, 5% derates, 30 ps
uncertainty). Every lane stage but the last misses, and the worst paths run through ripple chains of full
adders, which synthesis builds for the ``+`` and ``-`` operators. Each RTL change answers one of these paths.

.. list-table:: Worst setup slack at 833 ps on release 1.0's layouts, and the change
   :header-rows: 1
   :widths: 30 12 58

   * - endpoints
     - slack (ps)
     - change
   * - lane product register
     - -138
     - the four 6 × 6 partial products are registered, and their sums move into the accumulate
   * - lane accumulator (20-bit ripple of 12 full adders)
     - -144
     - still one cycle: a carry-save step takes the accumulator and the two partial products, and a
       parallel-prefix adder (``pts_prefix_adder``) resolves it
   * - lane rounding
     - -114
     - the rounding constant's carry is formed directly, and the 12-bit increment by a prefix AND
   * - lane squares and their sum
     - -142
     - the two squares are registered, and their sum moves into the next stage on a prefix adder
   * - lane root, three digits (``remainder_1``)
     - -146
     - the sum of squares and root digits 1 and 2 in one stage
   * - lane root, two digits (``remainder_2``, ``root_2``)
     - -146
     - one root digit a stage for digits 3 to 6
   * - tile adder tree, eight magnitudes (``west_half``, ``east_half``)
     - -137
     - four sums of four magnitudes, then two halves, on prefix adders
   * - tile adder tree, total
     - -112
     - prefix adder
   * - top adder tree, ``level2``
     - -75
     - prefix adder (``level1`` was -0.5 and takes one too)
   * - top averaging tail adder (``pts_span_adder``)
     - -82
     - prefix adder with the same saturation
   * - ``res_*`` outputs
     - -56
     - layout: the result registers stand at the result pins (their clock arrived 20 ps after the mean, and
       three repeaters and an output buffer carried them 287 ps)

Paths that 833 ps shortens at the top were worked out before placement:

* The feeder's sample register drives the column broadcast registers along the spine, about 330 µm to the
  farthest. Repeated about every 55 µm at about 30 ps a segment, the wire takes about 180 ps, and with the
  register's clock-to-output and the setup time the path takes about 320 ps of the 770 ps that 833 ps leaves
  after the uncertainty and the derate. It needs no second column register (the plan's fallback in
  :ref:`spec-floorplan`).
* The SRAM read gives its data 218 ps after the clock, 240 ps with the 10% derate of a typical-only view, into
  the feeder's sample register, and the bias, shift and saturate follow in stages of their own. Release 1.0's
  top timed at 833 ps has +156.6 ps on the worst path from a read port, so the read needs no change.
* The SRAM write inputs are driven through the write select of the tail words, whose fan-out buffers and the
  hold buffers in front of the SRAM's 50 ps hold take 1,064 ps and 196 ps at SS. Release 1.0's top timed at
  833 ps misses on 16 ``wdata_in`` pins by up to 43 ps. The flow repairs hold at 833 ps with the setup check
  in force, so that the hold buffers are sized for the fast corner's window only, and the first placement
  shows whether the write port needs a register of its own.
* The result port's budget of 550 ps leaves 253 ps for the register's clock-to-output and the wire to the pin
  after the uncertainty. The result registers are placed by query within a few µm of the ``res_*`` pins.
* The sample input's budget of 400 ps leaves 403 ps to the input register behind the pins, which had +61 ps at
  833 ps on release 1.0's top.

Pipeline
--------

Cycle 0 is the cycle in which an operand is at the tiles' ``bc_*`` ports, as in :ref:`spec-pipeline`.

.. list-table:: Pipeline of release 2.0
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - level
     - register
   * - 0 to 2
     - top, tile
     - as in release 1.1: column broadcast register, chain head and broadcast input register, lane group
       register and chain stage 0
   * - 3
     - tile
     - the four partial products, 12 bits each, zero without a match
   * - 4
     - tile
     - accumulator
   * - 5
     - tile
     - rounded 12-bit correlation
   * - 6
     - tile
     - the two squares, 22 bits each (bit 1 of a square is always 0 and is not stored)
   * - 7
     - tile
     - sum of squares and root digits 1 and 2
   * - 8 to 11
     - tile
     - root digits 3, 4, 5 and 6, lane magnitude at 11
   * - 12 to 14
     - tile
     - adder tree: four sums of four lanes, two halves, total
   * - 15
     - tile
     - ``psum_valid`` and ``psum_data``
   * - 16
     - top
     - partial capture registers
   * - 17 and 18
     - top
     - adder tree of the eight partials
   * - 19
     - top
     - metric register
   * - 20
     - top
     - minimum register and ``res_*`` registers, ``res_valid`` high

The tile's trackers follow the depth: ``last_at`` runs to cycle 14, the post-processing clock gate is
enabled from cycle 4 to 14 after a last operand, ``psum_data`` loads on ``last_at[14]``, and the tile's reset
register clears every tracker at once, so a reset of the minimum length does not depend on the depth. The
result latency is 20 cycles against the limit of 40, and a search takes 4,135 cycles against the goal of
4,160. The assertion on the latency and the testbench's measured count stand as in release 1.1. A lane holds 269
flip-flops (177 in release 1.1) and the tile's adder tree 118 (62), so the synthesized tile has 4,767
flip-flops against 3,236.

The adders of the lane, the tile tree, the top's first two tree levels and the averaging tail are instances of
``pts_prefix_adder``, a Kogge-Stone adder written as logic. Synthesis still optimizes the logic of each
instance for the timing that it estimates, and where that leaves time it may rebuild part of a carry chain
from full-adder cells. The structure sets what synthesis can reach, and the placed and routed slack is what
judges it.

Outline and floorplan
---------------------

The tile's outline is fixed again at release 2.0's RTL freeze from its first synthesis, as in
:ref:`spec-floorplan`: 56% starting utilization with every flip-flop counted as its scan twin, a margin of
four rows and 1.5:1. The top follows from the tile with the formula of the top floorplan (two rows of four
tiles, channels of 10 µm, the spine of 40 µm). The pins keep their edges and order, and the M6 bands keep the
middle third of each tile. The floorplan, pin, grid and clock scripts find every object by query and take the
new sizes unchanged.

The bump rule is kept and laid over the new die: 16 µm pads on every other M9 strap pair, three rows, five feed
points along the strap under each pad. ``scripts/bump_sources.py`` writes the sources of ``[power]`` from the
die and the M9 strap pitch, and the integration notes give them.

Spare cells
-----------

Both levels carry spare cells for later metal-only changes, about 1% of the cells: inverters, NAND2, NOR2, a
two-input mux and scan flip-flops, with their inputs tied low. They are placed by query after global placement
beside the logic that later changes are most likely to touch: the top's register file, packet control and
result path, and each tile's lane control (the tracking and clock-enable registers). The integration notes
list them.

Power at 1.2 GHz
----------------

Each SRAM is taken at 3.6 mW, and the logic's dynamic power grows with the clock, so the grid must carry about
1.2 times release 1.1's current. The IR drop of both levels is judged at the fast grade's power, against 1% in
the tile and 2% at the top. A grid that cannot meet its share is changed in the floorplan. The tile's M5
straps are 0.408 µm wide, since the cells of the M6-free band draw their current along M5 alone, and the top's
M7 straps stand every 5.4 µm, where the first top, with M7 every 10.8 µm, dropped 2.21% at the fast grade's
power (run record *Release 2.0, first pass*).

Outline as frozen
-----------------

The first synthesis of release 2.0's tile gave 29,189 cells with 4,767 flip-flops and 4,516.1 µm² with every
flip-flop counted as its scan twin. At 56% the core is 110.646 × 72.900 µm and the tile 112.806 × 75.060 µm
(8,467.2 µm²), frozen at RTL freeze in ``flow/pts_tile/config.mk``. The top is then 497.224 × 198.120 µm, the
tile rows stand at y 4.020 and 119.040 µm, and the M6 bands are 25.02 µm high. The specification's die-area
goal of the tile was release 1.0's outline (6,820 µm²) and has been renewed from this outline: at most
8,468 µm² at both grades.

.. _spec-release-2-1:

Release 2.1
===========

Release 2.1 changes the register map of release 2.0 as :ref:`interface-release-2-1` specifies. DROP_COUNT,
TIMEOUT_COUNT and MARKER_ERRORS hold at 0xFFFF, PKT_COUNT and RESULT_COUNT still wrap, and REVISION reads
0x0000_0102. Ports, pins, budgets, clocks, reset rules, scan chains and the tiles are those of release 2.0.
The change reaches silicon whose base layers are already made, so it is a metal-only ECO on release 2.0's
final top. It uses the spare cells that release 2.0 placed and changes wiring and vias only. Release 2.0's
sources stay as they are. The RTL, model and test changes are the patch ``eco/release_2_1.patch``, which
``make eco-source`` applies to a copy of the sources in ``build/eco/src``.

Logic
-----

An error counter's clock gate is enabled by (event and not full) or reset, where full is count = 0xFFFF. A
counter at 0xFFFF therefore ignores further events, and ``rst_n`` still clears it because reset stays inside
the enable. In the netlist the enable is formed as the old enable (event or reset) AND (not full or reset),
so that the gating sits beside the clock gate and the event's path from the packet control is left as it
is. Full is one NOR2 of two nets that release 2.0's netlist already has: the incrementer's count[14:0] all
ones (low) and count[15]'s QN.

REVISION's bits 0 and 1 change. Read data bit 0 (low) is an AND4 whose pin D carries the decode of address
0x0A (low). That pin is moved onto the net of the same AND4's pin C, which removes the term. Read data bit 1
(low) is an AO32 whose first product gains the same decode through a spare AO22 used as an AND2.

Spare map
---------

The map was made on release 2.0's final netlist before the first layout run. It uses ten spares and no new
cell. Each spare is named with its place in the start database (lower left corner, µm), the nets that its
pins take, and the length of each new connection, as the Manhattan distance from the spare to the nearest
cell already on the net. ``flow/pts_top/eco_release_2_1.tcl`` holds the map, and the ECO stops if a spare is
not of its type or not at its place.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 16 16 18 30 20

   * - spare
     - type
     - place (µm)
     - pins and nets
     - new connections (µm)
   * - ``spare_nor2_13``
     - NOR2x1
     - 337.554, 101.250
     - A: TIMEOUT_COUNT count[14:0] all ones, low (``_04569_``); B: count[15] QN (``_00235_``); Y: full
     - 2.8, 3.8
   * - ``spare_nand2_13``
     - NAND2x1
     - 334.476, 99.900
     - A: full; B: reset, low (``net785``); Y: not full or reset
     - 4.4, 1.1
   * - ``spare_ao22_13``
     - AO22x1 (as AND2)
     - 338.850, 99.900
     - A1: old enable (``net6119``); A2: not full or reset; Y: TIMEOUT_COUNT's clock gate ENA
     - 1.9, 4.4, 1.9
   * - ``spare_nor2_22``
     - NOR2x1
     - 340.794, 103.950
     - A: MARKER_ERRORS count[14:0] all ones, low (``_04528_``); B: count[15] QN (``_00219_``); Y: full
     - 3.1, 4.8
   * - ``spare_nand2_22``
     - NAND2x1
     - 341.874, 105.300
     - A: full; B: reset, low (``net6093``); Y: not full or reset
     - 2.4, 0.4
   * - ``spare_ao22_14``
     - AO22x1 (as AND2)
     - 352.890, 99.360
     - A1: old enable (``net6118``); A2: not full or reset; Y: MARKER_ERRORS's clock gate ENA
     - 15.6, 17.0, 15.6
   * - ``spare_nor2_14``
     - NOR2x1
     - 350.730, 102.330
     - A: DROP_COUNT count[14:0] all ones, low (``_04490_``); B: count[15] QN (``_00203_``); Y: full
     - 3.6, 3.5
   * - ``spare_inv_9``
     - INVx1
     - 351.918, 93.150
     - A: drop event (``net1341``); Y: drop event, low
     - 1.0
   * - ``spare_nor2_9``
     - NOR2x1
     - 349.866, 92.340
     - A: drop event, low; B: full; Y: event and not full, to pin B of DROP_COUNT's enable OR2 (``_09060_``)
     - 2.9, 10.9, 3.8
   * - ``spare_ao22_8``
     - AO22x1 (as AND2)
     - 356.238, 96.120
     - A1: the AO32's first input (``_03906_``); A2: address is not 0x0A (``_03902_``); Y: the AO32's pin A1
     - 14.5, 11.4, 15.3

DROP_COUNT's enable is an OR2 of reset and the drop event beside its clock gate, so the gating goes onto its
event input, with a spare inverter because the event is at hand only in true polarity. The unused inputs of
an AO22 used as an AND2 (B1 and B2) stay on their ties.

.. list-table:: Pins moved to another net
   :header-rows: 1
   :widths: 40 20 40

   * - cell and pin
     - from
     - to
   * - TIMEOUT_COUNT's clock gate, ENA
     - ``net6119``
     - ``spare_ao22_13`` Y
   * - MARKER_ERRORS's clock gate, ENA
     - ``net6118``
     - ``spare_ao22_14`` Y
   * - ``_09060_`` (OR2), B
     - ``net1341``
     - ``spare_nor2_9`` Y
   * - ``_09380_`` (AND4, read data bit 0), D
     - ``_03902_``
     - ``_03901_`` (its own pin C's net)
   * - ``_09386_`` (AO32, read data bit 1), A1
     - ``_03906_``
     - ``spare_ao22_8`` Y

.. list-table:: Spares of the top before and after release 2.1
   :header-rows: 1

   * - type
     - release 2.0
     - used
     - left
   * - INVx1
     - 40
     - 1
     - 39
   * - NAND2x1
     - 30
     - 2
     - 28
   * - NOR2x1
     - 30
     - 4
     - 26
   * - AO22x1
     - 20
     - 3
     - 17
   * - SDFHx1
     - 30
     - 0
     - 30

ECO procedure
-------------

``flow/eco_spares.tcl`` runs on release 2.0's ``6_final.odb``, the database after its ECO stage and fill:

#. It times both grades and both modes from an extraction, and the paths through every pin that the change
   moves, and counts antenna violations.
#. Each used spare input leaves its tie. The tie net loses its wire and its load but keeps its tie, so that
   every cell stays in the netlist.
#. The spare pins and the moved pins are connected as the map gives.
#. New nets and nets that lose a pin lose their wire and are routed again on M2 to M4. Nets that only gain a
   load keep their wire, and the router adds the branch. Every other net is marked dont_touch for the route.
#. It extracts and times again, and counts antenna violations.
#. It fails on a routing violation, an antenna violation, any cell that is added, removed, moved or resized,
   or more than five other nets whose wire the router moved to make way.

A timing miss is to be met by rewiring, by another spare or by a spare inverter pair as a buffer, never by a
new or resized cell. The kit's LEF carries no antenna rules, so the antenna counts are 0 by construction and
no fix by a layer change can arise. The flow then writes the final reports, parasitics and GDS as its variant
``release_2_1``, and ``make eco-layers`` compares the final DEF's wiring and vias with the start's, layer by
layer.

Layers
------

Every used spare input is reached through V1 on its M1 pin, so V1 and M2 change. New wires are held to M2
to M4, and three of the nets that lose a pin had wire on M4, so V2, M3, V3 and M4 change too. The vias'
M1 enclosures lie inside the cells' M1 pins, so the M1 mask keeps its shapes. V4 to V9, M5 to M9 and the
pad layer are frozen in the sign-off configurations.

Targets of the ECO
------------------

Sign-off holds release 2.1 to the limits of ``signoff/pts_top.limits.toml`` and
``signoff/pts_top_fast.limits.toml``, unchanged, in the configurations ``pts_top_eco`` and
``pts_top_eco_fast``. Their ``[frozen]`` table starts from release 2.0's final DEF and keeps the ports, pins,
pin order, outline, placement, base layers and clock tree, and the layers above.

The goals on the frozen figures come from the map:

* cells added, removed, moved and resized 0,
* nets rerouted at most 48: the 24 nets that the map touches (10 new nets, 9 that gain a load and 5 that
  lose a pin), the 19 tie nets that lose their wire, and 5 nets more that the router may move to make way.

``equiv`` compares the final netlist with the patched RTL as synthesized by the same script and settings as
release 2.0's top.

Cells left in place
-------------------

A metal-only change removes no cell. The 19 tie cells whose spare inputs were taken stay in place, each on
its own net with no load and no wire. No logic is left dead: every existing cell whose pin moved keeps at
least one load on its output (the address decode ``_03902_`` keeps its load in the read data of bit 8).

.. _spec-release-3-0:

Release 3.0
===========

Release 3.0 is a base-layer spin of both levels that draws less power on the testbench's workload
(``test=workload``). It keeps release 2.1's function and register map, release 2.0's outlines, pins, pin order,
M6 bands and abstracts, and both clock grades, so that a chip planned with release 2.0 takes it unchanged.
REVISION stays 0x0000_0102, because REVISION follows the register map, not the layout. Release 2.1's patch
is part of the main sources, and ``eco/release_2_1.patch`` is kept as the record of that change.

The specification sets a power goal at TT on the whole workload run for each configuration:

.. list-table::
   :header-rows: 1

   * - configuration
     - release 2.1
     - goal
   * - ``pts_tile`` (1.0 GHz)
     - 8.06 mW
     - at most 7.25 mW (90%)
   * - ``pts_tile_fast`` (1.2 GHz)
     - 9.62 mW
     - at most 8.65 mW (90%)
   * - ``pts_top`` (1.0 GHz)
     - 85.32 mW
     - at most 78.5 mW (92%)
   * - ``pts_top_fast`` (1.2 GHz)
     - 101.81 mW
     - at most 93.6 mW (92%)

The tile's figure is taken on the workload's activity in tile 0, and the top counts all eight tiles at that
figure. Each SRAM counts with its Liberty clock power and 3 mW (3.6 mW at 1.2 GHz), about 15.6 mW
(18.6 mW) for the four. With tiles at 7.1 mW the top's own logic may draw up to 6.1 mW at 1.0 GHz, against
5.2 mW in release 2.1.

Power breakdown
---------------

``scripts/power_breakdown.py`` splits a sign-off run's power (``power/instances.tsv`` and the activity of
the workload) by kind and by unit. A cell goes to the units of the flip-flops, macros and ports that its
fan-out reaches through combinational cells. The flip-flops' clock pins are an estimate, the CLK pin's
internal energy per cycle from the TT Liberty (1.21 fJ for SDFHx1) times the clock rate the pin sees, and
are counted with the clock network. The figures below are from the sign-off runs of release 2.1
(``pts_tile`` and ``pts_tile_fast`` of release 2.0, ``pts_top_eco`` and ``pts_top_eco_fast``).

.. list-table:: Tile, by kind (mW and share at 1.0 GHz, mW at 1.2 GHz)
   :header-rows: 1

   * - kind
     - 1.0 GHz
     - share
     - 1.2 GHz
   * - clock network (buffers, gates, flip-flops' clock pins)
     - 2.933
     - 36.4%
     - 3.503
   * - of which the flip-flops' clock pins
     - 1.878
     - 23.3%
     - 2.243
   * - sequential (the rest of the flip-flops)
     - 1.369
     - 17.0%
     - 1.633
   * - combinational
     - 3.205
     - 39.8%
     - 3.822
   * - repair buffers
     - 0.464
     - 5.8%
     - 0.554
   * - hold buffers
     - 0.066
     - 0.8%
     - 0.078
   * - port buffers, spares and ties
     - 0.025
     - 0.3%
     - 0.030
   * - total
     - 8.062
     -
     - 9.620

.. list-table:: Tile, by unit (1.0 GHz; the 1.2 GHz shares are the same to 0.1%)
   :header-rows: 1

   * - unit
     - mW
     - share
   * - clock network
     - 2.933
     - 36.4%
   * - lane products (registers and multipliers)
     - 2.757
     - 34.2%
   * - lane accumulators (registers and adders)
     - 1.603
     - 19.9%
   * - chain
     - 0.401
     - 5.0%
   * - lane post stages (round, square, root)
     - 0.217
     - 2.7%
   * - broadcast group copies
     - 0.077
     - 1.0%
   * - broadcast input registers, control, adder tree, scan
     - 0.074
     - 0.9%

.. list-table:: Top, by kind and unit (1.0 GHz; mW at 1.2 GHz in the last column)
   :header-rows: 1

   * - part
     - 1.0 GHz
     - share
     - 1.2 GHz
   * - tiles (8 × 8.062 mW, tile 0's figure)
     - 64.496
     - 75.6%
     - 76.960
   * - SRAMs (Liberty clock power and 3 mW each)
     - 15.592
     - 18.3%
     - 18.596
   * - clock network (of which flip-flops' clock pins 1.376 mW)
     - 2.583
     - 3.0%
     - 3.087
   * - repair buffers
     - 1.265
     - 1.5%
     - 1.512
   * - combinational
     - 0.560
     - 0.7%
     - 0.669
   * - sequential
     - 0.471
     - 0.6%
     - 0.563
   * - hold buffers (1,756)
     - 0.336
     - 0.4%
     - 0.402
   * - by unit: averaging lanes
     - 1.620
     - 1.9%
     -
   * - by unit: feeder, broadcast, chain head
     - 0.677
     - 0.8%
     -
   * - by unit: input stage, packet control, result path, register file, reset and test
     - 0.348
     - 0.4%
     -

The array searches for 88.7% of the workload run (the duty of ``bc_valid``) and is idle for 11.3%. The
groups' ``mac`` gates are open for those 88.7%, and the post and adder-tree gates for 3.9%. The workload
holds six packets 4,160 cycles apart, and each search takes 4,135 cycles, so the run is a search almost
throughout, and a saving that only idling gives is small. At the top, the head of the averaging lanes
sees a valid word in 34.6% of the cycles and the partial-sum capture in 0.35%.

Three things stand out. Products and accumulators, with the clock pins of their 1,408 flip-flops, are most
of the tile. The tile's clock buffers (240 of them, BUFx10 to BUFx24 on nets of one to six loads near the
root) are 1.05 mW, more than the hold and repair buffers together. At the top, wide registers that load
every cycle (the averaging lanes' head pipeline, the partial-sum capture and the result path's adder tree)
are clocked whether or not their word is valid.

Measures
--------

The tile's power figure comes from the workload's activity in tile 0, and the top counts each of the
eight tiles at that figure. Tile 0 holds lags 0 to 15, where nearly every lane matches in every cycle of a
search, so a measure must save power in a lane that works all the time to show in either goal. A lane
accumulates only when its chain operand carries the broadcast's tag. For lag k the first k operands of each
128-operand window find the other window's tag, so over the whole array a lane has no match in about half
of the search cycles, but in tile 0 in only 4% of them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 25 30

   * - id
     - measure
     - saving the breakdown supports (tile 0, 1.0 GHz)
     - how it is judged
   * - P1
     - Sum gate for each group of four lanes (RTL). A clock gate beside each group's ``mac`` gate clocks the
       group's products and accumulators only while one of its lanes matches, for one cycle after (the
       products return to zero), and when a sum starts. The start flag moves from the lanes to the group.
     - In tile 0 the gates are open 85% of the cycles against 89%, so they save less than their own clock
       branches cost. Over the array they are open 47%, 0.9 mW a tile on the average.
     - sign-off power of tile 0 and, as a study, of tile 3; the RTL assertion and the bench
   * - P2
     - Clock tree of smaller buffers in the tile (flow). The tree builder is given BUFx4, BUFx6f and BUFx8
       instead of the whole list, so that nets of one to six loads near the root no longer get BUFx24.
     - part of the buffers' 0.43 mW internal power, about 0.15 mW
     - the tile's insertion delay, skew and buffer count after CTS, and the sign-off power
   * - P3
     - Data gates at the top (RTL). Clock gates on the valid bits of the averaging lanes' head pipeline (stage 2
       on ``head_valid``, stage 3 on ``head_valid_2``, the write word on ``head_valid_3``) and of the result
       path's capture, level 1 and level 2 registers (on ``psum_valid``, ``capture_valid`` and
       ``level1_valid``). The result's total takes its own enable as a clock gate.
     - about 224 head flip-flops open 34.6% and 232 result flip-flops open 0.35% of the cycles, about
       0.4 mW of clock pins, and the head's data toggles on idle words
     - the top's sign-off power; an RTL assertion that each gated stage, when read, equals an ungated copy
   * - P4
     - The real and imaginary parts of the product in the product registers (RTL). Each lane registers
       ii + qq and qi − iq (13 bits each) instead of the four 12-bit partial products, and its accumulators
       add one term each, with no carry-save step.
     - 352 fewer flip-flops clocked in 89% of the cycles, 0.38 mW of clock pins, and the data and carry-save
       toggles of the accumulators, about 0.6 mW in all
     - sign-off power of the routed tile; the bench and ``equiv``
   * - P5
     - An own gate for lane 0's products and accumulator (RTL). In tile 0 at 16 lanes it stays closed after
       reset, because that lane computes lag 0, which the post stage masks in every hypothesis.
     - one lane's clock pins and accumulator toggles in tile 0, about 0.15 mW; nothing in tiles 1 to 7
     - sign-off power of tile 0; an RTL assertion that the gate closes only on a masked sum

The tiles are most of the top's power, so the tile's measures carry both levels. Measures considered and not
taken:

* Zeroing the broadcast operand of a lane without a match would keep the multipliers still, but in tile 0 a
  lane matches 96% of the time, and with P1 alone the synthesized tile grew by 100 µm².
* Merging the product and accumulate stages would remove 768 flip-flops, but the accumulate path alone
  has 15 ps of slack at 833 ps.
* Downsizing and Vt changes have no room in the tile, whose paths at the slow corner at 1.2 GHz lie within
  15 to 50 ps of the period, and leakage is 0.6% of the tile's power.

None of the measures acts on glitches, which the sign-off power figure does not count.

Each new gate is open during reset, because its enable includes ``reset`` as the ``mac`` gates' does, or
gates registers that have no reset and are read only after their valid bit, and in shift, because its test
enable is ``scan_en``.

Because the top counts every tile at tile 0's power, its figure is not the eight tiles' sum. P1 saves more in
the tiles of longer lags than in tile 0, and P5 saves only in tile 0, where it ends lag 0's work. On tile 3's
activity (lags 48 to 63) the tile draws 6.03 mW with P1 and 6.44 mW without it, against 7.08 mW on tile 0's.
The eight tiles then draw about 46.5 to 49.3 mW together (an estimate: tile 0's figure, and tiles 1 to 7
between tile 3's figure and a line through tiles 0 and 3 in lag), where the top counts 56.6 mW, so the top's
figure lies 7 to 10 mW above them. P5 saves 0.14 mW in silicon, and the top counts it eight times, 1.15 mW.
The top's margin to its goal rests on that count: without P5 the tiles would count 57.8 mW, and the top would
meet its goal only with P3's saving.

Each tile was judged on its own routed layout at three threads with sign-off's power check, before the
measures were chosen:

.. list-table::
   :header-rows: 1

   * - tile RTL and tree
     - tile 0
     - tile 3
   * - release 2.1
     - 8.062 mW
     -
   * - P1
     - 8.190 mW
     -
   * - P1, P2
     - 8.014 mW
     -
   * - P4
     - 7.237 mW
     -
   * - P4, P2
     - 7.082 mW
     - 6.440 mW
   * - P1, P4, P2
     - 7.222 mW
     - 6.028 mW
   * - P1, P4, P5
     - 7.224 mW
     -
   * - P1, P4, P5, P2 (chosen)
     - 7.078 mW
     - 6.009 mW

P1 costs tile 0 0.14 mW, which P5 makes up, and saves 0.41 mW in tile 3. P2 saves 0.15 mW with P4, and
cost 0.12 mW on release 2.1's RTL, whose tree had fewer gated branches.

The chosen tile's figures come from release 3.0's routed tile and ``make power-tile``, which runs the
sign-off power check on a copy of the tile's configuration whose bench instance is ``dut.u_tile_TILE``. With
``TILE=0`` it gives the signed-off 7.078 mW, and with ``TILE=3`` 6.009 mW. The other figures of the tile-3
column were measured on working layouts that are not kept: 6.028 mW for the tile without P5 lies 0.019 mW
above, within the difference between two layouts, since outside tile 0 lane 0's gate opens with its group's
sum gate.

The top's clock insertion delay follows the tile's, since the top's tree is balanced against the tile's
timing view. The new figures are given in the integration notes, and a chip that balances its clock to the
top's insertion delay takes them from there.

Area and outline
----------------

P1 adds four clock gates and eight flip-flops to the tile and removes the lanes' sixteen start flip-flops,
P4 removes 352 flip-flops and the carry-save step, and P5 adds a clock gate. With all three the tile
synthesizes to 28,126 cells with 4,407 flip-flops and 4,259.2 µm² with every flip-flop counted as its scan
twin, against release 2.0's 4,516.1 µm², so the outline at 1.5:1 and 56% would be smaller, and release 2.0's
(112.806 × 75.060 µm) stands. The cells then fill 52.8% of the core.
The spare cells stay as planned, 300 in the tile and 150 at the top, placed anew.

RTL freeze
----------

Release 3.0's RTL is frozen at commit f5ff203, with P1, P3, P4 and P5 in. Synthesis gives the tile 28,126
cells with 4,407 flip-flops and 4,259.2 µm² with every flip-flop counted as its scan twin, so release 2.0's
outline stands. A later change to the RTL needs a reason from a report, a review or a failing test.

.. _spec-release-4-0:

Release 4.0
===========

Release 4.0 is a base-layer spin that recovers area. The tile's outline is derived again from release 3.0's
frozen RTL by the outline rule, and the top is laid out around the smaller tiles. Function, ports, register
map, clocks, port budgets and power goals are those of release 3.0, and the pins keep their names, edges,
layers and order. Their coordinates change, so a chip planned with release 3.0 places the block again. The
specification's die-area goals are at most 8,000 µm² for the tile and at most 94,000 µm² for the top.

Area of release 3.0
-------------------

The figures come from ``make area-breakdown`` on release 3.0's build (commit 1adc605): the synthesized
netlists, the final DEFs and the platform LEFs. Flip-flops, clock gates and macros belong to the unit of their
instance name. Every other cell goes to the units that its fan-out reaches, its area split equally. The
outline rule counts each flip-flop as the scan flip-flop of its drive and Vt, which the layout swaps in.

.. list-table:: ``pts_tile`` by unit (µm²)
   :header-rows: 1

   * - unit
     - flip-flops
     - synthesis, flops as scan flops
     - share
     - after layout
   * - lane products (product registers and multipliers)
     - 416
     - 796.6
     - 18.7%
     - 814.7
   * - lane accumulators
     - 648
     - 570.5
     - 13.4%
     - 577.7
   * - lane post stages (round and square)
     - 1,088
     - 1,193.1
     - 28.0%
     - 1,205.5
   * - lane root (radicand, remainder, root and magnitude)
     - 1,792
     - 1,458.0
     - 34.2%
     - 1,461.0
   * - chain
     - 240
     - 93.6
     - 2.2%
     - 100.0
   * - broadcast group copies and input registers
     - 82
     - 30.9
     - 0.7%
     - 39.8
   * - adder tree
     - 118
     - 98.0
     - 2.3%
     - 100.4
   * - control and clock gates
     - 23
     - 18.3
     - 0.4%
     - 20.0
   * - clock network, scan, spares and ties
     -
     - 0.2
     -
     - 182.5
   * - total
     - 4,407
     - 4,259.2
     - 100%
     - 4,501.6

.. list-table:: ``pts_tile`` by kind after layout
   :header-rows: 1

   * - kind
     - cells
     - µm²
   * - flip-flops
     - 4,407
     - 1,612.3
   * - logic
     - 23,706
     - 2,657.9
   * - clock buffers and gates
     - 320
     - 52.2
   * - repair and port buffers
     - 781
     - 56.8
   * - hold buffers
     - 630
     - 49.9
   * - spares
     - 1,020
     - 72.6
   * - taps
     - 1,084
     - 31.6
   * - fill and decap
     - 31,737
     - 3,532.9

The tile's die is 112.806 × 75.060 µm (8,467.2 µm²). Cells other than fill and decap take 4,533.2 µm² of its
8,066.1 µm² core, 56.2%, so layout added 274 µm² (6.4%) to the synthesized area with scan flip-flops. The
lanes hold 94% of the tile, and the post stages and the root alone 62%.

.. list-table:: ``pts_top`` by region
   :header-rows: 1

   * - region
     - boxes (µm)
     - µm²
     - share of the die
     - cells in its rows
   * - tiles
     - 8 × 112.806 by 75.060
     - 67,737.7
     - 68.8%
     -
   * - channels
     - 6 × 9.978 to 10.026 by 75.060
     - 4,504.5
     - 4.6%
     - 3.0%
   * - west and east margins
     - 4 × 7.984 to 8.016 by 75.060
     - 2,401.0
     - 2.4%
     - 3.8 to 7.3%
   * - north and south margins
     - 2 × 497.224 by 4.020
     - 3,997.6
     - 4.1%
     - no rows
   * - spine
     - 497.224 by 39.960
     - 19,869.1
     - 20.2%
     - 12.3%

The top's own cells take 1,382.5 µm² after synthesis with scan flip-flops and 2,302.8 µm² after layout:
flip-flops 875.9, logic 516.9, repair buffers 424.6 (5,078 cells), hold buffers 157.9 (1,924 cells), port
buffers 6.9, taps 235.8, clock buffers and gates 36.1 and spares and ties 48.6 µm². The spine holds the four SRAMs
(1,123.6 µm²) and their halos (381.2 µm²), and its rows are 87.7% empty. The top is therefore set by the
tiles and by the fixed dimensions around them, not by its own cells.

Tile outline
------------

The outline rule of the tile (``flow/pts_tile/outline.tcl``) gives a die 1.5 times as wide as it is high,
whose core inside a margin of 1.08 µm holds the synthesized area, flip-flops counted as scan flip-flops, at
56%. Release 3.0's RTL freeze (commit f5ff203) synthesizes to 4,259.2 µm², so the core is 7,605.7 µm². The
core height is rounded to a pair of rows (0.54 µm) and the width to a site (0.054 µm):

* core 107.514 × 70.740 µm (131 row pairs, 1,991 sites), 56.00%
* die 109.674 × 72.900 µm, 7,995.2 µm², aspect 1.504

The outline is frozen in ``flow/pts_tile/config.mk``. The grid keeps its straps at a pitch of 5.4 µm, and the
spare cells stay at 300.

The tile has 1,139 M6 tracks (0.016 + 0.064k µm), and the middle third of its height in microns (24.3 to
48.6 µm) holds only 379 of them whole, one fewer than a third. Each band is therefore laid on the boundaries
between M6 pitches, from the last boundary at or below the row's lower third to the first at or above its
upper third. At the top this gives 381 whole tracks over each row (26.416 to 50.800 µm and 139.312 to
163.696 µm). A tile in the south row is flipped, and its tracks lie off the top's by a fraction of a pitch
that no tile origin on the top's M4 tracks can remove, so the tile's own band is one pitch wider at each end
(24.176 to 48.688 µm, 383 pitches) and the top's band always lies inside it. The floorplan and abstract
checks count the whole tracks in each band against a third of the row's, rounded up.

Top dimensions
--------------

The top die is (4W + 3C + 2X) × (2H + S + 2Y) µm for a tile of W × H, channels C, west and east margins X,
a spine S and north and south margins Y. Release 2.0's dimensions (C 10, X 8, S 40, Y 4) would give
484.696 × 193.800 µm, 93,934 µm², 66 µm² under the goal. Each dimension is taken down as far as the need that
sets it allows:

.. list-table::
   :header-rows: 1

   * - dimension
     - release 3.0
     - release 4.0
     - what sets it
   * - spine S
     - 40 µm
     - 40 µm
     - An SRAM is 33.60 µm high. Its halo (2 × 1.08 µm) and the tiles' halos (2 × 1.08 µm) make 37.92 µm,
       and about 1 µm of rows stays above and below each SRAM. Over an SRAM only M6 runs east and west, and
       the rows beside it carry the cells and routes that pass the pairs, which filled M6 over the inner macro
       to the router's adjusted capacity in release 1.0. The spine is not narrowed.
   * - channel C
     - 10 µm
     - 5.4 µm
     - Two tile halos (2.16 µm) and rows for the taps and for the chain's buffers. In release 3.0 the channels
       held 3,330 taps (97.1 µm²) and 87 buffers on the chain's nets (6.4 µm²), and no other cell. The chain's
       15 nets cross on M4, a few of them through one buffer. 5.4 µm leaves 3.19 to 3.24 µm of rows, each
       with its tap, and keeps within the specification's 12 µm.
   * - west and east margins X
     - 8 µm
     - 4 µm
     - The core's inset (1.08 µm) and the tile's halo (1.08 µm), and the rows between them (1.84 µm). In the
       west they hold the input stage's port and repair buffers, which fill rows up to 15 µm beside the
       spine. In the east the chain's 15 nets turn from tile 3 to tile 4. Their buffers stand in the spine's
       east end, and the margin carries only the wires between the spine and the tiles' chain pins, about
       6.4 µm on either side of it, 15 M5 tracks (0.72 µm). The pins of both edges lie within the spine's
       height.
   * - north and south margins Y
     - 4 µm
     - 2.16 µm
     - They hold no rows, pins or cells, only the grid's straps. 2.16 µm is twice the tile's own margin and
       keeps the tiles' outer edges off the die's edge.

Release 4.0's top is then 462.896 × 190.120 µm, 88,006 µm², 6.4% under the goal and 10.7% under release
3.0's 98,510 µm². The tiles' origins are moved by up to half a track onto the top's M4 and M5 tracks, so
the channels are 5.382 to 5.430 µm wide, the west and east margins 3.984 to 4.022 µm and the north and south
margins 2.164 and 2.148 µm.

What moves with the outline
---------------------------

Every script finds its objects by query, so the outline carries through without a change of script:

* The tile's pins keep their order on the same edges and layers, spread again about the middle of the south
  edge and from 3 µm above the south edge on the west and east edges. The top's west pins spread over the
  spine's height and the ``res_*`` pins stay packed about its middle.
* The M6 bands hold a third of the M6 tracks over each tile row, in whole pitches, at both levels (above).
* The grid's straps keep their pitches and offsets, so their count follows the outline. The top's M7 straps
  still cross every tile's M6 supply pins.
* The tiles' origins are set on the top's tracks from the tile outline, channel and margins.
* The SRAM pairs start a clearance of 2.7 µm east of the spine pins of tiles 0 and 7, found by query.
* The 300 spare cells of the tile and 150 of the top are placed again.
* The bump sources (``signoff/pts_top_bumps.toml``) are laid again over the new die by ``make bump-sources``.

``make abstract-compare`` holds both abstracts to release 3.0's pin plan (names, edges, layers and order along
each edge) and to release 4.0's own abstracts, kept as summaries in ``tests/cases/abstracts``.

Buffers and Vt
--------------

The tile's flow gains a Vt recovery stage after its ECO stage (``flow/vt_recovery.tcl``). It swaps SLVT cells
back to RVT, most slack first, while setup at SS stays at 12 ps or more at 833 ps, or at the slack before
recovery where that is lower, and hold at FF at 10 ps or more, and then times shift too. Release 3.0's
sign-off read the 1.2 GHz grade 4.8 ps above the flow's own slack, so a floor of 12 ps keeps about 17 ps at
sign-off. No timing target depends on it, and the Vt-mix rule was met without it.

The top's hold buffers (1,924 in release 3.0) mostly serve scan shift and the tile pins. Their count is
judged on the new layout. A narrower channel shortens the chain's wires between tiles by about 4.6 µm, which
removes little delay from paths that the tiles' views already time with 10 ps of hold margin.

Measures considered and not taken
---------------------------------

* Sharing the post stages and root among lanes would save most of the tile's area, but it changes the
  result pipeline, its latency (20 cycles) and its schedule, which this release keeps.
* A smaller spine would save 462.9 µm² a micron, and is bounded by the SRAM column above.
* Raising the tile's utilization above 56% is not open, since the specification fixes the outline rule.
