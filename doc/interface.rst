.. _interface:

Breithorn-PTS interface
#######################

This part of the specification gives what is seen at the ports of ``pts_top`` and ``pts_tile`` and at the
registers. Function, formats and cycle numbers are in :ref:`the specification <spec>`.

Timing budgets are external delays from the mean clock arrival at the block's registers. Every input and
output of the top is driven by a BUFx2 cell and loaded with 5 fF in the constraints. "Static" ports hold one
value in functional operation and are set by case analysis.


.. _interface-top:

``pts_top`` ports
=================

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 14 49

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - 1.0 ns period
     - core clock
   * - ``clk_cfg``
     - in
     - 1
     -
     - 4.0 ns period
     - register-port clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low, at least 16 ``clk`` cycles
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     -
     - register-port reset, active low, at least 8 ``clk_cfg`` cycles
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - in 0.40 ns
     - the word on ``smp_data`` is taken
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - in 0.40 ns
     - [7:0] I0, [15:8] Q0, [23:16] I1, [31:24] Q1, sample 0 first
   * - ``mrk_valid``
     - in
     - 1
     - ``clk``
     - in 0.40 ns
     - an occurrence starts in this word (counts only with ``smp_valid``)
   * - ``mrk_gb``
     - in
     - 1
     - ``clk``
     - in 0.40 ns
     - the occurrence is Gb (else Ga)
   * - ``mrk_neg``
     - in
     - 1
     - ``clk``
     - in 0.40 ns
     - the occurrence is inverted
   * - ``mrk_odd``
     - in
     - 1
     - ``clk``
     - in 0.40 ns
     - the occurrence starts at sample 1 of the word
   * - ``mrk_last``
     - in
     - 1
     - ``clk``
     - in 0.40 ns
     - last occurrence of the packet
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - out 0.55 ns
     - high for one cycle per result
   * - ``res_hyp``
     - out
     - 4
     - ``clk``
     - out 0.55 ns
     - hypothesis with the smallest metric, held until the next result
   * - ``res_metric``
     - out
     - 19
     - ``clk``
     - out 0.55 ns
     - that metric, held
   * - ``res_pkt``
     - out
     - 8
     - ``clk``
     - out 0.55 ns
     - number of the searched packet, held
   * - ``res_drop``
     - out
     - 1
     - ``clk``
     - out 0.55 ns
     - high for one cycle per dropped packet
   * - ``res_drop_pkt``
     - out
     - 8
     - ``clk``
     - out 0.55 ns
     - number of the dropped packet, held until the next drop
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - in 1.8 ns
     - request level
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - in 1.8 ns
     - write (else read)
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - in 1.8 ns
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - in 1.8 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - out 1.8 ns
     - acknowledge level, from a ``clk_cfg`` register
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - out 1.8 ns
     - read data, from a ``clk_cfg`` register, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - 0 in func, in 4.0 ns in shift
     - scan enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - both
     - 0 in func, 1 in shift
     - reset pins bypass their synchronizers
   * - ``scan_in``
     - in
     - 5
     - both
     - in 0.4 ns (chain 4 1.6 ns), 4.0 ns in shift
     - chains 0 to 3 on ``clk``, chain 4 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 5
     - both
     - out 0.4 ns (chain 4 1.6 ns), 4.0 ns in shift
     - chain outputs, tied to 0 in the RTL

The reset pins are asynchronous. Their paths are bounded by one core period of the mode and their hold is
not checked. The bound is 1.0 ns in functional mode, up to the first synchronizer stage, and 10 ns in shift
mode, where ``test_mode`` takes them past the synchronizers to the reset registers. The scan ports take 40% of
the period outside the block in both modes. In shift mode, at 100 MHz, every port takes 40% of the period
(4.0 ns), and ``scan_en`` is timed against both clocks.

``VDD`` and ``VSS`` are pins on the top's M9 straps. The signal pins stand on M4 at the west and east edges, as
given in :ref:`the integration notes <integration>`.

After ``rst_n`` the result outputs are 0 and ``res_valid`` and ``res_drop`` are low. After ``rst_cfg_n``
``cfg_ack`` is low and ``cfg_rdata`` is 0.


.. _interface-tile:

``pts_tile`` ports
==================

The tile's timing budget is 0.65 ns of external delay on every port in functional mode (6.5 ns in shift
mode), so 0.35 ns of each period is left inside the tile. The derivation is in the specification's
floorplan section.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 10 52

   * - name
     - dir
     - width
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - in 0.65 ns
     - synchronized core reset from the top, registered once inside; synchronous to ``clk``, at least
       three cycles low
   * - ``tile_index``
     - in
     - 3
     - south
     - in 0.65 ns
     - tile number i, tied at the top
   * - ``bc_data``
     - in
     - 12
     - south
     - in 0.65 ns
     - broadcast operand, [5:0] I, [11:6] Q
   * - ``bc_tag``
     - in
     - 2
     - south
     - in 0.65 ns
     - [1] pass, [0] window (Ga 0, Gb 1)
   * - ``bc_valid``
     - in
     - 1
     - south
     - in 0.65 ns
     - the broadcast operand is valid
   * - ``bc_first``
     - in
     - 1
     - south
     - in 0.65 ns
     - first operand of a hypothesis or pass, accumulators load
   * - ``bc_last``
     - in
     - 1
     - south
     - in 0.65 ns
     - last operand of a hypothesis or pass, sums are final
   * - ``bc_pass``
     - in
     - 1
     - south
     - in 0.65 ns
     - pass 1 (selects the masks)
   * - ``chain_in_data``
     - in
     - 12
     - west
     - in 0.65 ns
     - chain operand into stage 0
   * - ``chain_in_tag``
     - in
     - 2
     - west
     - in 0.65 ns
     - its tag
   * - ``chain_in_valid``
     - in
     - 1
     - west
     - in 0.65 ns
     - its valid bit
   * - ``chain_out_data``
     - out
     - 12
     - east
     - out 0.65 ns
     - chain stage ``LANES`` - 1
   * - ``chain_out_tag``
     - out
     - 2
     - east
     - out 0.65 ns
     - its tag
   * - ``chain_out_valid``
     - out
     - 1
     - east
     - out 0.65 ns
     - its valid bit
   * - ``psum_valid``
     - out
     - 1
     - south
     - out 0.65 ns
     - high for one cycle per pass of a hypothesis
   * - ``psum_data``
     - out
     - 16
     - south
     - out 0.65 ns
     - sum of the tile's lane magnitudes
   * - ``scan_en``
     - in
     - 1
     - south
     - 0 in func, in 6.5 ns in shift
     - clock-gate test enable, and scan enable after stitching
   * - ``scan_in``
     - in
     - 4
     - south
     - in 0.65 ns
     - four chains, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - south
     - out 0.65 ns
     - tied to 0 in the RTL

The chain advances with the broadcast stream and holds between searches, so ``chain_out_*`` follows
``chain_in_*`` by ``LANES`` cycles while operands stream without a gap.

The chain pins stand on M4, each ``chain_out_*`` bit at the height of its ``chain_in_*`` twin, and the south
pins on M5 in one cluster around the centre of the edge. ``VDD`` and ``VSS`` are pins on the tile's M6 straps,
in the outer thirds of its height.

The parameter ``LANES`` (16, accepted 12 to 16) sets the number of lanes and defaults to the package
constant. In the top, tile i gets ``tile_index`` = i, its ``chain_in_*`` comes from tile i - 1 (tile 0 from the
chain head) and its ``scan_in[c]`` from tile i - 1's ``scan_out[c]`` (tile 0 from the top's ``scan_in[c]``).


.. _interface-registers:

Register map
============

Registers are 32-bit words at word addresses on ``cfg_addr``. They live in the ``clk`` domain and are cleared
by ``rst_n`` only. ``rst_cfg_n`` keeps their contents. Bits not listed read 0. An unmapped address reads 0. A
write to an unmapped address or to a read-only register is acknowledged and has no effect. Counters are 16 bits
and wrap, except the 8-bit occurrence counts of OCCURRENCES, which hold at 255, and from release 2.1 the
error counters (:ref:`interface-release-2-1`). OCCURRENCES and REVISION are new in release 1.1, and release 1.0
reads 0 at their addresses.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 16 50

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x5054_5310
     - 0x5054_5300 + ``LANES``
   * - 0x01
     - CONFIG
     - RW
     - 0x0000_0004
     - [3:0] ``round_shift``. A write of a value above 10 stores 10. Bits [31:4] of the write data are
       ignored. Copied by each search at its start.
   * - 0x02
     - STATUS
     - RO
     - 0x0000_0000
     - [1:0] bank A state, [3:2] bank B state (0 free, 1 averaging, 2 full, 3 searching), [4] a packet is
       open, [5] the feeder is busy
   * - 0x03
     - PKT_COUNT
     - RO
     - 0
     - [15:0] packets numbered, accepted and dropped
   * - 0x04
     - DROP_COUNT
     - RO
     - 0
     - [15:0] packets dropped
   * - 0x05
     - TIMEOUT_COUNT
     - RO
     - 0
     - [15:0] packets closed by the time-out
   * - 0x06
     - MARKER_ERRORS
     - RO
     - 0
     - [15:0] markers ignored inside an open packet
   * - 0x07
     - RESULT_COUNT
     - RO
     - 0
     - [15:0] results given
   * - 0x08
     - LAST_RESULT
     - RO
     - 0
     - [18:0] metric, [22:19] hypothesis, [30:23] packet number of the latest result
   * - 0x09
     - OCCURRENCES
     - RO
     - 0
     - Release 1.1. [7:0] Ga and [15:8] Gb occurrences averaged into the spans of the latest result, [23:16]
       that result's packet number
   * - 0x0A
     - REVISION
     - RO
     - 0x0000_0101, release 2.1: 0x0000_0102
     - Release 1.1. [15:8] major and [7:0] minor revision of the register map, independent of either reset

STATUS bit 4 is high from a packet's first marker to its close, for dropped packets too. Bit 5 is high from the
start of a search until the feeder's last read of the bank.

RESULT_COUNT, LAST_RESULT and OCCURRENCES take the new result in the cycle in which ``res_valid`` is high. The other
counters step one cycle after their event is registered, for example PKT_COUNT and DROP_COUNT in the cycle
after ``res_drop`` is high. A read returns the register's value in the ``clk`` cycle in which the core
performs the access.


.. _interface-release-2-1:

Error counters (release 2.1)
----------------------------

Software reads DROP_COUNT, TIMEOUT_COUNT and MARKER_ERRORS as error counters. From release 2.1 these three
hold at 0xFFFF: an event that finds the counter at 0xFFFF leaves it there, so a count that reads 0xFFFF means
65,535 events or more. ``rst_n`` still clears them, also in the cycle of an event, and ``rst_cfg_n`` still keeps
them. PKT_COUNT and RESULT_COUNT still wrap, because the packet number is PKT_COUNT's low byte and software
takes differences of both. REVISION reads 0x0000_0102 in release 2.1, since the register map's behaviour
changed. Nothing else changes: ports, timing, resets and every other register are those of release 2.0.

.. list-table:: Counters in release 2.1
   :header-rows: 1

   * - register
     - at 0xFFFF, on an event
     - ``rst_n``
     - ``rst_cfg_n``
   * - PKT_COUNT, RESULT_COUNT
     - wraps to 0
     - clears
     - keeps
   * - DROP_COUNT, TIMEOUT_COUNT, MARKER_ERRORS
     - holds at 0xFFFF
     - clears
     - keeps

.. _interface-occurrences:

Occurrence counts (release 1.1)
-------------------------------

The channel estimator scales its noise estimate by the number of occurrences averaged into each span, so every
result carries its Ga and Gb counts in OCCURRENCES. An occurrence is counted when it is accepted into a bank:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - marker
     - counted
   * - first marker of a packet that takes a bank
     - yes, as 1 of its type
   * - later marker of that packet that is accepted (start at least 128 samples after the previous accepted
       start, and no ``mrk_last`` accepted yet), the marker in the last valid word before the time-out included
     - yes
   * - marker ignored and counted in MARKER_ERRORS (too close, or after ``mrk_last``)
     - no
   * - any marker of a dropped packet, its first marker included
     - no
   * - ``mrk_valid`` with ``smp_valid`` low, or a marker that reset ignores
     - no, it is not a marker

Each bank holds an 8-bit Ga count and an 8-bit Gb count. When a packet takes the bank, the count of its first
marker's type becomes 1 and the other 0. Each later accepted occurrence of the packet adds 1 to the count of
its type, and a count that has reached 255 holds there. A dropped packet changes neither bank's counts. The
counts are complete when the packet closes and do not change while the bank is full or being searched.

The counts travel with the packet number. They are copied when the search starts, again with the search's
first partial sum, and into OCCURRENCES at the edge that raises ``res_valid``, in the same cycle as ``res_pkt``
and LAST_RESULT. A result's counts are therefore those of the packet whose number it gives, even when its
bank has been taken by a new packet before the result comes out. OCCURRENCES [23:16] repeats that number, so
that software can pair OCCURRENCES with LAST_RESULT [30:23] across a result that arrives between the two
reads.

OCCURRENCES is 0 from ``rst_n`` until the first result, and every result has at least one occurrence, so 0
means that no result has been given since ``rst_n``. ``rst_cfg_n`` keeps it. A result's counts can be read
for at least 4,097 ``clk`` cycles (8,193 below 16 lanes), the shortest time to the next result.

REVISION reads 0x0000_0101 after either reset and at any time. A write to either register is acknowledged,
has no effect and returns the register's value from before the write on ``cfg_rdata``. REVISION gives the
revision of the register map, not of the implementation, so release 2.0, which runs the same map at either
clock grade, keeps 0x0000_0101.


.. _interface-handshake:

Register-port handshake
=======================

The port uses a four-phase level handshake on ``clk_cfg``.

#. The master raises ``cfg_req`` only while ``cfg_ack`` is low, and holds ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` from the rise of ``cfg_req`` until it sees ``cfg_ack`` high.
#. The port performs the access once and raises ``cfg_ack``. ``cfg_rdata`` is valid and stable while
   ``cfg_ack`` is high. For a write it holds the addressed register's value before the write.
#. The master drops ``cfg_req``.
#. The port drops ``cfg_ack``. A new request may then be raised.

Every request gets exactly one acknowledge. Outside reset, ``cfg_ack`` rises at the third ``clk_cfg`` edge after
the edge that first samples ``cfg_req`` high (request register, core answer within one ``clk_cfg`` cycle at
either grade, acknowledge synchronizer, ``cfg_ack`` register), so a master that raises ``cfg_req`` after one edge
sees ``cfg_ack`` at the fifth edge after it, and the return to idle takes the same. A request raised during or
just after either reset waits for its end.

Inside, the ``clk_cfg`` side registers ``cfg_req`` as the request level, which ``rst_cfg_n`` clears. The
address, write-enable and write-data holding registers load in the cycle in which the request level rises, and
``rst_cfg_n`` does not clear them. The core side synchronizes the request level and performs the access once
for each request, in the first ``clk`` cycle outside core reset in which the synchronized request is high and
its acknowledge level is low. A read copies the register into the core's read-data hold. The acknowledge level
falls when the synchronized request is low, crosses back through a ``pts_sync``, and ``cfg_rdata`` is loaded
from the read-data hold when the synchronized acknowledge rises. ``cfg_ack`` is the synchronized acknowledge,
registered. ``rst_cfg_n`` clears the acknowledge synchronizer, ``cfg_ack`` and ``cfg_rdata``.


.. _interface-collisions:

Requests that meet
==================

The outcome is fixed wherever two requests meet on one register or resource, unless the table says that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - CONFIG written while a search runs
     - The search goes on with the ``round_shift`` it copied at its start. The new value applies from the
       next search, and a read returns it at once.
   * - CONFIG written in the cycle a search starts
     - The search uses the value held before the write.
   * - a register read in the cycle in which the register changes
     - The read returns the value from before or after the change. Which one is free, because it depends on
       the crossing. The value is never a mix of both.
   * - a marker while the previous occurrence's span is still open (its samples 128 to 143 arriving)
     - Accepted when its start is at least 128 samples after the previous start. Both are kept, the earlier
       span's last 16 samples in the tail registers and the new occurrence in SRAM words 0 to 7.
   * - a marker less than 128 samples after the previous occurrence's start
     - Ignored and counted in MARKER_ERRORS.
   * - a marker after ``mrk_last`` while the packet is still open
     - Ignored and counted in MARKER_ERRORS.
   * - a first marker while both banks are busy
     - The packet is numbered and dropped. ``res_drop`` pulses with its number, DROP_COUNT and PKT_COUNT
       count it, and its later markers store nothing until it closes.
   * - a packet without ``mrk_last``
     - It closes 256 valid words after the word with span sample 143 of its latest occurrence, if those
       words hold no marker. TIMEOUT_COUNT counts it, and it is searched and gives a result like any other.
   * - ``res_valid`` and ``res_drop`` in the same cycle
     - Cannot happen: the searched bank is free 26 cycles before ``res_valid``, and a packet that takes it
       stays open for at least 71 valid words, so no packet can be dropped in the cycle of a result.
   * - a marker sampled at the first two ``clk`` edges after ``rst_n`` rises
     - Ignored, and no packet opens. Every word sampled from the eighth edge after the rise on is taken.
   * - a request pending across ``rst_n``
     - If the core had not performed it when the reset arrived, it waits, and it is performed once after the
       reset ends, against the reset values. If the core had performed it, the acknowledge and the read data
       are kept and the transfer completes with the data read before the reset. A write performed before the
       reset is then cleared by it.
   * - a request pending across ``rst_cfg_n``
     - The request level is cleared, so the transfer is cancelled. A cancelled write is performed once with
       its original address and data, or not at all. A cancelled read has no effect. After the reset
       ``cfg_ack`` is low and ``cfg_rdata`` is 0. A master may drop ``cfg_req`` during the reset, or hold it
       or raise a new request, which is then served once after the reset. A request still held high after it
       is served as a new request, so a cancelled write can then be performed a second time with the same
       values.
   * - a request raised during or in the first cycle after either reset
     - It waits while its side or the core is in reset and is then served once.
   * - both resets together
     - Both domains are cleared, and the outcomes above apply to each side. The register contents take their
       reset values.


.. _interface-reset:

Reset rules of the register port
================================

The core side's request synchronizer, acknowledge level and read-data hold are cleared by ``rst_n`` only while
the synchronized request is low. A transfer already acknowledged therefore completes with the data read before
the reset, and a request not yet acknowledged waits until the reset ends and is then served against the reset
values. Whatever the phase of ``rst_n``, ``cfg_ack`` does not fall before ``cfg_req`` has fallen, and
``cfg_rdata`` does not change while ``cfg_ack`` is high.

``rst_cfg_n`` clears the request level, ``cfg_ack`` and ``cfg_rdata``, and keeps the holding registers. The
core side sees the request fall, drops its acknowledge and returns to idle within the minimum length of
``rst_cfg_n``. The holding registers load only when the request level rises outside reset, so a write that the
core performs during the reset carries the address and data of the original request.
