.. _review:

Design review
#############

The plan was reviewed before design work against the statement of work, by working concrete cases through it
and recomputing its budgets. Each finding below has a failing case that could be shown. R1 to R10 came from
the review of the first plan, S1 to S4 from a second review of the changes that followed. F1 is an
architecture change that layout forced on the plan, reviewed in the same way, and T1 a fault that the
testbench found in the RTL. The fixes are part of :ref:`the specification <spec>`. A run marked not run was
not made, and the reason is given. Where the last column cites a layout check, it passed in the run *Release 1.0*
(commit 6784604), whose figures are given in :ref:`spec-figures`.

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - The broadcast reached a lane through two tile registers and the chain through one, so lane j of tile i
       worked on lag 16i + j - 1. Lag 0 entered the metric and lag 127 was never formed. With Ga = 31 at span
       samples 5 and 6 and zero elsewhere, hypothesis 7 was given where 6 is right.
     - Lags are defined at the multiplier (k = i × LANES + j), and the chain head reaches tile 0 one cycle
       after the broadcast ports.
     - Testbench run ``test=directed``: two impulses at distances 1, 15, 16, 17, 63, 64 and 127 and
       full-scale constant spans, against the model. Tile unit bench: every lane's accumulator and magnitude
       against R(k) for the same impulses.
   * - R2
     - serious
     - Every register reset synchronously, but clock-gate enables were low during reset, so registers behind a
       gate kept their values. A write of round_shift = 7 survived ``rst_n``, and after power-on the chain valid
       bits stayed unknown until the first search.
     - The synchronized reset forces every functional clock-gate enable on, and the minimum reset length
       includes the gate's latch.
     - Testbench run ``test=regmap``: write, ``rst_n``, read back the reset value and check the first result
       after it. Four-state simulation (``make fourstate``, ``tests/fourstate/``) from all registers and SRAM
       words unknown, on the RTL and on the synthesized netlists: no control output unknown after reset, and
       a correct first result. It fails as required on a copy without the reset of ``res_valid`` (run record
       *Four-state reset simulation of the top*).
   * - R3
     - serious
     - ``rst_n`` during a read cleared the core's acknowledge and read data. Depending on the clock phase,
       ``cfg_ack`` stayed high for 4 ns over cleared data, or a 2 ns acknowledge was missed and the transfer
       was repeated after the reset.
     - The core's request synchronizer, acknowledge and read-data hold are cleared only while the synchronized
       request is low. An acknowledged transfer completes with its data, and an unacknowledged one waits and is
       served against reset values.
     - Testbench run ``test=cfg_reset``: ``rst_n``, ``rst_cfg_n`` and both at 34 offsets across a read and a
       write, at the minimum lengths, with the monitor's checks of one acknowledge per request and stable
       ``cfg_rdata`` while ``cfg_ack`` is high. Run ``test=reset_traffic`` for each reset in mid-traffic.
   * - R4
     - serious at 12 to 15 lanes
     - With a one-bit window tag at 12 lanes, second-pass Ga operands still in the chain matched the next
       hypothesis's first-pass Ga broadcast, so lags 33 to 95 took up to 63 false products each.
     - The tag is pass and window, with a valid bit. The chain head sends valid low where the delayed
       second-pass stream has no operand.
     - Tile unit bench at ``LANES`` = 12 to 15 (two passes, with stale second-pass operands in the chain).
       The top testbench runs at 16 lanes only, because the design's parameters are not overridden there.
   * - R5
     - serious at 12 to 15 lanes
     - The tile had no pass input. Lane 0 of tile 0 was masked in both passes (lag 96 lost), lags above 127
       were counted, both passes summed into one accumulator (316 products of -32 wrapped 20 bits), and the top
       compared 32 half-metrics.
     - ``bc_pass`` port, masks from tile index, lane and pass, first and last for each pass, and the result path
       adds both passes before the compare.
     - Tile unit bench at ``LANES`` = 12 to 15 with full-scale and random operands, every lane and pass
       against the reference. Top-level run at ``LANES`` = 12 with all 16 metrics against the model: not
       run, because the sign-off testbench may not override the design's parameters, and the tile unit
       bench covers 12 to 15 lanes.
   * - R6
     - serious
     - A packet that lost ``mrk_last`` stayed open, took the next packet's occurrences, and one result was
       given for two packets.
     - A packet closes after 256 valid words without a marker past span sample 143 of its latest occurrence,
       and TIMEOUT_COUNT counts it.
     - Testbench run ``test=timeout``: a packet without ``mrk_last``, a marker in the last word before the
       time-out, idle words, then a normal packet, both with results and TIMEOUT_COUNT checked.
   * - R7
     - minor
     - The plan's average of 0.11 µm² a cell left out at least 178 scan registers a lane at 0.36 µm². At
       0.10 µm² for the rest the tile is about 98 × 65 µm and four of them no longer fit the planned die width
       of 414 µm.
     - Tile area from the register count and the first synthesis. Die (4W + 30 + 16) × (2H + 40 + 8) µm,
       450.136 × 183.000 µm as built with the frozen tile of 101.034 × 67.500 µm.
     - Floorplan check of the placed tile (outline, pins, band, layers). Cell and area count of the first
       synthesis in its run record (24,958 cells, 3,618 µm²). Top floorplan check of the placed top
       (channels, margins, spine, SRAM placement, pin edges).
   * - R8
     - minor
     - Sign-off adds each SRAM's 3 mW to its own Liberty clock power (1.345 pJ a clock edge, 5.4 mW with free
       running clocks), about 8.5 mW a macro, more than the IR budget assumed.
     - Each SRAM's read and write clocks are gated while the port is idle, and IR is budgeted on Liberty power
       plus 3 mW.
     - Top sign-off power and IR checks. In the run *Release 1.0* the macros take
       66.5 mW, the eight tiles 6.36 mW each from their own run, which leaves about 15.6 mW for the four
       SRAMs, about 3.9 mW each against 8.5 mW with free-running clocks. Power and IR drop are estimates,
       since they rest on the SRAM's Liberty view and the assumed supply bumps.
   * - R9
     - minor
     - Back-to-back packets of 16 Ga and 9 Gb occurrences (about 1,818 cycles apart) queue behind a running
       search. The search time measured from the input was about 6,400 cycles against the goal of 4,160, and
       every third packet was dropped.
     - ``search_cycles`` is measured on a packet that closes with the feeder idle, and the specification gives
       the minimum packet spacing without drops.
     - Testbench run ``test=workload`` prints ``search_cycles`` for an idle-feeder packet and reports spacing
       and drops. Run ``test=backtoback`` checks queueing, the bank states and the drops.
   * - R10
     - rejected
     - The cell ceilings of 56,000 and 24,000 were read as twice the estimate where sign-off allows 1.5 times.
     - No change. The ceiling is the locked cell value, twice the estimate because synthesis settings alone
       move the count by half, and sign-off allows 1.5 times that value. ``LANES`` is set to the value whose
       first tile count comes nearest 28,000.
     - Sign-off size check of each level against the ceilings of 56,000 and 24,000 cells.
   * - S1
     - serious
     - A dropped packet gave no sign at the result port, so the consumer could not tell which packet a result
       belonged to after a drop.
     - Every packet is numbered at its first marker. Results carry ``res_pkt``, and a drop pulses ``res_drop``
       with ``res_drop_pkt``.
     - Testbench run ``test=backtoback``: the dropped packets and their numbers on ``res_drop_pkt``, and the
       results' numbers on ``res_pkt``.
   * - S2
     - serious
     - A write of ``round_shift`` during a search changed the operand scale in mid-search, so one metric mixed
       two scales.
     - ``round_shift`` is copied when a search starts and held to its end.
     - Testbench run ``test=shift``: CONFIG written during a search, that result against the model at the
       old scale and the next one at the new scale.
   * - S3
     - serious
     - ``rst_cfg_n`` during a write cleared the address and data registers while the core could still see the
       request, so a waiting write could be performed with cleared or new values.
     - The holding registers are not cleared by ``rst_cfg_n`` and load only when a new request is raised. A
       cancelled write writes its original values or nothing.
     - Testbench run ``test=cfg_reset``: ``rst_cfg_n`` at 34 offsets across a write, then a read-back that
       must give the old or the written value.
   * - S4
     - serious
     - The M6 tracks reserved for the chip were kept free over the tiles only. Top wires and straps in the
       channels and margins between and beside the tiles cut the chip's east-west buses.
     - M6 routing blockages, for signals and straps, over the middle third of each tile row, across the full
       width of the top including channels and margins.
     - Top floorplan check (``scripts/top_floorplan_check.py``): both M6 bands span the die width on the
       placed top, and the routed DEF holds no M6 wire, via or strap in either band. The check fails on a
       copy of the routed DEF with one M6 wire put into the south band.
   * - F1
     - serious
     - The plan's SRAM floorplan placed the two pairs side by side, each pair's pins toward its own channel,
       with all their logic east of bank B. M6 is the only east-west layer over an SRAM, so pair A's nets
       crossed bank B too, and global routing overflowed by 1,894 tracks on 906 gcell edges at
       ``u_ram_b_gb``. Found in layout.
     - The pairs stand apart with the averaging lanes and the feeder between them, and every macro's pins
       face that logic. Pair A starts clear of the spine pins of tiles 0 and 7, and each macro's pin column
       stands between two M5 tracks.
     - The routed top and its sign-off: global routing, detailed routing without violations, DRC and LVS.
       The top floorplan check holds the macro order, the gap between the pairs and the pin sides.
   * - T1
     - serious
     - A dropped packet's first marker set the span-type flags on the bank of the previous packet, so a
       one-type packet on that bank could be searched with an older span of the other type in place of
       zeros. Found by the testbench.
     - Only the later markers of the packet that holds a bank update its flags (commit 11acc2e).
     - Testbench run ``test=backtoback``, which also catches mutant 101 (``dropped`` stuck at 0 in the flag
       update).
