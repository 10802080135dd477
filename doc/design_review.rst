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
       Extra testbench run ``cfg_reset_phase``: the same resets in every ``clk`` cycle of a transfer, with
       the ``clk_cfg`` phase moved across the ``clk`` cycle.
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


.. _review-release-1-1:

Release 1.1
===========

The change of release 1.1 (:ref:`interface-occurrences`, :ref:`spec-release-1-1`) and its ECO procedure were
reviewed in the same way before the patch was written, against the statement of work, the specification and
release 1.0's RTL, netlist and routed top. E1 to E16 are its findings. The testbench runs named below are those
of the patched testbench, and the layout checks passed in the run *Release 1.1* (``runs/release_1_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - serious
     - Packet 1 is searched in bank A while packet 2 waits full in B. A's result leaves 24 cycles after
       ``search_done``, and a packet whose first marker arrives in that window retakes A and restarts its
       counts. Counts read from the bank at ``res_valid`` then belong to packet 3, and a feeder copy read then
       already holds packet 2's, since B's search started one cycle after A's end.
     - The counts travel beside the packet number at every stage: bank, feeder copy at the search start,
       result copy with the first partial sum, OCCURRENCES at ``res_valid``.
     - Testbench run ``test=backtoback``: the next packet's first marker swept over -30 to +30 cycles around the searched bank's release, 95 packets of different counts, 23 of which take the bank before the previous result leaves. Every result's OCCURRENCES is read and checked in every run that gives results.
   * - E2
     - moderate
     - A dropped packet's first marker, with ``dropped`` still low from the previous packet, would step the
       count of that packet's bank (the fault T1 again).
     - A take writes only the taking bank, and a later occurrence counts only when the packet holds a bank
       (``accept & ~open_new & ~dropped``).
     - Testbench run ``test=backtoback``: drops that start with either type after one-type and two-type packets. A simulation of the mutant with ``dropped`` stuck at 0 in the Gb step fails this run (Gb 1 read where 0 is expected).
   * - E3
     - moderate
     - "Counts restart when the bank is taken" read as a clear at the take loses the first occurrence, so a
       one-occurrence packet reads 0 and 0.
     - At the take the first marker's type count becomes 1 and the other 0.
     - Testbench run ``test=markers``: one-occurrence packets of each type (1 and 0, 0 and 1), and the model's tests.
   * - E4
     - moderate
     - OCCURRENCES and LAST_RESULT are two reads about 40 ``clk`` cycles apart, so a result between them pairs
       one packet's metric with the next packet's counts without notice.
     - OCCURRENCES [23:16] repeats the result's packet number, taken from ``res_pkt`` with no new flip-flop.
     - Every testbench run that gives results: after each result, LAST_RESULT and OCCURRENCES are read in random order up to about 3,400 cycles later, and their packet fields must agree with each other and with the model.
   * - E5
     - moderate
     - "Markers that the framing ignores" did not define an accepted occurrence for markers too close, after
       ``mrk_last``, in the word before the time-out, of a dropped packet or with ``smp_valid`` low.
     - The interface gives a table of markers and whether each counts.
     - Testbench runs ``test=markers`` (too close, after ``mrk_last``, in the close word) and ``test=timeout`` (the marker in the last word before the time-out counts, Ga 2 and Gb 1), and the model's tests, including ``smp_valid`` low.
   * - E6
     - minor
     - The register map's rule "counters are 16 bits and wrap" contradicts the 8-bit counts that hold at 255,
       and release 1.0's testbench expects 0 at 0x09 and 0x0A.
     - The rule names the exception, and the patched testbench moves both addresses to the mapped checks.
     - Testbench run ``test=regmap``: both addresses read as mapped, and writes have no effect and return the value from before the write, before any result and with counts held.
   * - E7
     - minor
     - The value before any result and across ``rst_cfg_n`` was unstated, and a read after ``rst_n`` catches a
       lost reset of OCCURRENCES only if it held a count before.
     - OCCURRENCES is 0 until the first result and kept by ``rst_cfg_n``. The tests take a result before each
       reset.
     - Testbench runs ``test=reset_traffic`` and ``test=cfg_reset``: after a result, a read served in the first cycle after ``rst_n`` reads 0, and one served after ``rst_cfg_n`` the held counts. REVISION is read after each.
   * - E8
     - moderate
     - Every gate copied from the new netlist has a name that an unrelated cell of release 1.0's database
       already has (``_08700_`` is an AND3 in one and an OA21 in the other).
     - New cells and nets are named ``eco_`` and the synthesized name, and cone inputs are found by register
       or cell name and pin, never by net name.
     - Sign-off ``equiv`` against the resynthesized netlist, and ``frozen``.
   * - E9
     - moderate
     - Around the register port most flip-flops sit on gated or ``clk_cfg`` leaves, so a new flip-flop clocked
       from its neighbour's net would count only when that gate opens, or on the wrong clock.
     - The patch adds no clock gate, and the ECO clocks a new flip-flop only from a leaf whose root is the
       ``clk`` port through buffers, off the port registers' leaves and below the largest sink count.
     - The ECO's own check of each new flip-flop's clock root, and sign-off ``equiv``, ``clocks`` and
       ``crossings``.
   * - E10
     - moderate
     - Every chain runs the whole spine, so "the nearest chain" is undefined. All 80 flip-flops on one chain
       break the chains' balance, the ``clk_cfg`` chain could take a ``clk`` flip-flop, and a splice at the
       driver side strands the hold buffers of a link.
     - New flip-flops go one at a time onto the shortest chain of their clock, in front of its nearest
       flip-flop, so that the old link with its buffers ends at the new flip-flop.
     - ``make eco-checks`` (scan shift through every chain at its new length), and the ECO's trace of the
       chains.
   * - E11
     - moderate
     - A sweep of every cell without loads removes fill, decap and tap cells, and the timing stage may resize
       or remove start cells that the ``[frozen]`` table does not list.
     - The sweep starts at the replaced endpoints only, fill is laid again only where new cells stand, and the
       start's cells are dont_touch in the timing stage.
     - Sign-off ``frozen`` (placement and clock tree), with the goals on cells moved and resized.
   * - E12
     - minor
     - Goals taken from the synthesized size difference (about 90 cells) would fail a correct ECO, which also
       copies cones and adds repair buffers.
     - The goals are derived from the cone list and release 1.0's ratio of placed to synthesized cells.
     - Sign-off ``goals``.
   * - E13
     - minor
     - Changed registers cannot be found by name, and a register kept as its complement would turn a copied
       cone's input over.
     - Changed endpoints are found by function (z3), and synthesis keeps every register and its polarity.
     - ``make eco-cones`` (24 changed endpoints, all ``read_hold``), ``make eco-cones-case``, sign-off
       ``equiv``.
   * - E14
     - minor
     - The model cannot order a retake of a bank within its margin of the bank's release (it raises an
       ambiguous-timing error), and the case files gain the counts.
     - The testbench judges that case with its own monitor, and the case files are regenerated by the model.
     - Testbench run ``test=backtoback`` (the bench's own monitor), and the model's tests of the regenerated case files.
   * - E15
     - minor
     - The testbench already has the twelve runs that sign-off allows.
     - The new cases go into the existing runs.
     - Sign-off ``bench`` on the patched design.
   * - E16
     - minor
     - The time in which software must read a result's counts was unstated.
     - The interface states 4,097 ``clk`` cycles (8,193 below 16 lanes).
     - Follows from the search cycle count, measured by ``test=workload``.

Release 2.0
===========

The plan of release 2.0 (:ref:`spec-release-2-0`) was reviewed before its RTL was written, against the
statement of work, the specification, the locked testbench, the constraints and release 1.0's routed layouts
timed at 833 ps. P1 to P4 are the plan's own rows, N1 to N12 the review's findings. The last column names the
check or run that covers each row; the run record *Release 2.0, first pass* (``runs/release_2_0_first_pass.rst``)
gives what each of them showed.

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - P1
     - serious
     - The abstracts change with the outline, and supply feed points typed in for release 1.0's die no longer
       lie on the new die's M9 straps.
     - The bump rule (16 µm pads on every other M9 strap pair, three rows, five feed points under each pad) is
       kept and written over the new die by ``scripts/bump_sources.py``; the integration notes give the feed
       points.
     - Sign-off ``ir`` at the fast grade's power at both levels (``pts_tile_fast``, ``pts_top_fast``).
   * - P2
     - serious
     - The outline fixed at release 1.0's RTL freeze cannot hold release 2.0's larger tile at 56%.
     - The outline is fixed again at release 2.0's RTL freeze from its first synthesis.
     - The floorplan check at 56% on release 2.0's synthesized tile (``make floorplan-check``).
   * - P3
     - moderate
     - REVISION could be taken to count implementations, and the mutant draws of release 1.1 say nothing about
       the new lane and tile logic.
     - REVISION stays 0x0000_0101 (:ref:`interface-occurrences`); the mutants run on the new RTL.
     - Sign-off ``mutants`` with the default draw and with seed 3 on release 2.0's RTL.
   * - P4
     - minor
     - The fast grade adds sign-off runs to CI, whose aim is 20 minutes.
     - CI runs coverage and mutants once, on ``pts_tile`` and ``pts_top``, whose RTL and testbench the fast
       configurations share, and only the bench and the early sign-off on ``pts_tile_fast`` and
       ``pts_top_fast``.
     - CI's time and split in the README.
   * - N1
     - serious
     - The tile limits of the 1.0 GHz grade carry the goal ``die_area_um2`` at most 6,820 µm², release 1.0's
       outline. With about 1,560 more flip-flops at 0.3645 µm² the synthesized area is at least 4,187 µm², and
       at 56% and 1.5:1 the die is at least 7,972 µm². Keeping 6,820 µm² would need 64.8% starting utilization.
     - None by design: the statement of work fixes the outline at 56% at RTL freeze. The goal was renewed
       from release 2.0's outline (at most 8,468 µm² at both grades), and ``pts_tile`` passes it (run record
       *Release 2.0*).
     - Sign-off ``goals`` on ``pts_tile``; the floorplan check.
   * - N2
     - serious
     - ``signoff/pts_tile_fast.toml`` asked for 0.65 ns port budgets while the SDC gives 65% of 833 ps
       (541 ps), so the early sign-off failed ``sdc`` on 39 inputs and 36 outputs.
     - The fast configuration states the tile budgets as 65% of the period, as the SDC does.
     - CI step ``early_tile_fast``; sign-off ``sdc`` on ``pts_tile_fast``.
   * - N3
     - serious
     - Release 1.0's tile drops 0.925% at 6.36 mW. The same workload at 833 ps draws 7.63 mW (1.11%), the drop
       peaks in the M6-free middle third and grows with the square of its height, which the larger tile raises
       to at least 24.3 µm: about 1.3% against the share of 1%.
     - The tile grid is derived again for the band (denser or wider M5 straps over the middle third).
     - Sign-off ``ir`` on ``pts_tile_fast`` and ``pts_tile``, with the IR map of the middle third.
   * - N4
     - moderate
     - Release 1.0's top drops 1.648% at 71.5 mW; at the fast grade's 85.7 mW it would be 1.97% against 2%,
       before the tile's growth. Laid over a wider die, the bump columns leave 43 µm to the east edge.
     - The top grid is sized with the fast grade's power, and the bump columns are chosen from the die width
       so that both edges keep a column within one pitch.
     - Sign-off ``ir`` on ``pts_top_fast``.
   * - N5
     - moderate
     - Release 1.0's top at 833 ps misses on 16 SRAM ``wdata_in`` pins by up to 43 ps: the write select's
       fan-out takes 1,064 ps at SS, and hold buffers for the SRAM's 50 ps hold add 196 ps.
     - The flow repairs hold at 833 ps with the setup check in force. If placed timing still misses, the
       write port gets a register stage in ``pts_span_ram``.
     - Sign-off ``slack`` at SS on the SRAM input pins, both grades.
   * - N6
     - minor
     - The plan stated that the SRAM read met 1.0 GHz with +8 ps after a Vt recovery that no flow ran, and
       that the feeder's select, bias, shift and saturate share its cycle.
     - The text gives the measured +156.6 ps at 833 ps and the feeder's own stages; the read needs no change.
     - Sign-off ``slack`` (paths from the SRAM read ports).
   * - N7
     - moderate
     - The first SRAM pair starts at a constant 59 µm chosen to clear the south pin cluster of tiles 0 and 7.
       The cluster spans 8 + W/2 ± 5.88 µm, so a tile wider than 104.1 µm puts its pins over the SRAM's halo.
     - The pair's start is derived by query from the tile's pin cluster, with the halo and a clearance.
     - The top floorplan check; global-route overflow near the first pair.
   * - N8
     - moderate
     - Spare scan flip-flops lie on no chain, so the scan shift check that every scan flip-flop is on a chain
       fails; tied-low gates have constant outputs, and a spare flip-flop with its clock tied is unclocked.
     - Spares are named ``spare_*``; the DFT section and the scan shift check leave them out of the chains by
       name, and their outputs are left open, so no net carries their constant.
     - ``make scan-shift-tile``, ``make scan-shift-top``; sign-off ``structure`` and ``constrained``.
   * - N9
     - minor
     - At 833 ps the SLVT share rises, and the flow has no Vt recovery stage to bring it back under 32%.
     - The mix is measured on the first pass; recovery runs if the mix misses, with timing again at both
       grades and leakage before and after.
     - ``make vt-mix-tile``, ``make vt-mix-top`` on release 2.0's layouts.
   * - N10
     - minor
     - The hand-off constraints are written with the 833 ps period only, though the 1.0 GHz product is
       delivered from the same layout.
     - The hand-off writes the constraints of each grade.
     - ``make handoff``.
   * - N11
     - minor
     - The tile's trackers and clock enables were not given for the deeper pipeline. With release 1.1's window
       the stages from 12 to 15 would not be clocked, and ``psum_data`` would hold a stale sum.
     - The pipeline section gives the tracker range, the enable window and their reset.
     - Testbench runs ``test=directed`` and ``test=cases``; the four-state simulation.
   * - N12
     - minor
     - The plan gave 2,210 cycles for a packet of 9 Ga and 9 Gb occurrences; that figure belongs to the
       longest preamble of 16 Ga and 9 Gb.
     - Corrected.
     - None needed.

Release 2.1
===========

The change of release 2.1 (:ref:`interface-release-2-1`) and its metal-only procedure
(:ref:`spec-release-2-1`) were reviewed before the patch was written, against the statement of work, the RTL
and release 2.0's final top: its netlist, its spare cells as placed, and its timing at the slow corner at
833 ps. Candidate nets were checked by an exhaustive function check. E1 to E16 are the review's rows. Rows of
severity none are cases that were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - E1
     - serious
     - The hold of TIMEOUT_COUNT and MARKER_ERRORS put on their enable NAND2s misses 833 ps. The NAND2s sit
       about 70 µm west of the counters and clock gates, where full can only be formed. Full arrives at 0.978 and
       0.994 ns against a required 1.107 and 1.091 ns, and the NAND2 with its buffered run to the clock gate
       takes 113 ps already, so about 70 µm of new wire and two more gates give about -35 and -65 ps.
     - The gating sits at the clock gate: the old enable AND (not full or reset), with the spares within 17 µm.
     - ``make metal-eco`` slack through each clock gate's ENA at both grades, before and after; sign-off
       ``slack`` of ``pts_top_eco_fast``.
   * - E2
     - minor
     - DROP_COUNT's enable OR2 takes the drop event in true polarity; its complement exists only at the packet
       control, 140 µm away.
     - A spare inverter on the event beside the OR2, three spares for DROP_COUNT.
     - As E1.
   * - E3
     - none
     - Full as one NOR2 of an existing incrementer net and count[15]'s QN.
     - Holds: count[14:0] all ones (low) exists for each of the three counters.
     - Sign-off ``equiv`` of both ECO configurations.
   * - E4
     - none
     - An event in the cycle in which a counter reaches 0xFFFF, and in the cycle after.
     - Holds: the enable is low while full, so further events leave 0xFFFF; the clock gate's latch blocks a
       glitch on the enable.
     - Testbench run ``test=markers`` (MARKER_ERRORS to its limit); the register-file bench; the counter
       proof.
   * - E5
     - none
     - An event in the same cycle as ``rst_n``, and a read in the first cycle after either reset.
     - Holds while reset stays inside the enable. Gating after the existing OR would leave a counter at 0xFFFF
       uncleared by ``rst_n``.
     - Testbench runs ``test=markers``, ``test=reset_traffic`` and ``test=cfg_reset``; the counter proof.
   * - E6
     - moderate
     - PKT_COUNT's enable NAND2 has the form of MARKER_ERRORS's and sits 2 µm from it. Were it taken, or the hold
       set on the wrong counter, the packet number would stick at 0xFF after 65,535 packets and results would
       lose their pairing. No testbench run wraps 16 bits, and ``equiv`` compares the netlist with the RTL only.
     - The map names each clock gate's enable by its own clock gate. The register-file bench takes every
       counter through its limit, and the proof covers the register file's five counters.
     - The register-file bench; the register-file proof; ``equiv``.
   * - E7
     - none
     - The counters' clock gates in shift and in capture.
     - Holds: the gates' test enable is unchanged, no spare flip-flop is used and the chains keep their
       lengths.
     - ``make scan-shift-top`` on the ECO layout; the four-state simulation.
   * - E8
     - minor
     - An antenna rule broken by a long new wire where no diode may be added cannot be shown: the kit's LEF has
       no antenna rules, and sign-off's ``antenna`` check has nothing to judge.
     - The report says so, and the map keeps every new connection within 17 µm.
     - The ECO report's antenna counts; the map.
   * - E9
     - none
     - A tie cell left without a load.
     - Holds: 19 tie cells stay, each driving its own net with no load and no wire, and are listed.
     - Sign-off ``frozen`` (cells removed 0) and ``structure``.
   * - E10
     - none
     - Logic left dead in place.
     - Holds: every existing cell whose pin moves keeps a load.
     - The ECO script's check that every touched net has a driver and a load.
   * - E11
     - none
     - REVISION's two bits before the read-hold register.
     - Holds: the decode of address 0x0A exists, and the bits cost one spare and one moved pin. The path is the
       register port's qualified crossing, so no new crossing appears.
     - Testbench run ``test=regmap``; ``equiv``; sign-off ``crossings``.
   * - E12
     - none
     - A read racing the counter's update at the limit.
     - Holds: at 0xFFFF nothing changes, and during 0xFFFE to 0xFFFF either value is allowed.
     - Testbench register checks.
   * - E13
     - moderate
     - Only MARKER_ERRORS can reach its limit within the testbench's time (about 0.1 M cycles). DROP_COUNT needs
       at least 4.8 M cycles and TIMEOUT_COUNT 21.5 M, so a mutant of the hold on one of those survives the
       testbench.
     - MARKER_ERRORS is simulated to its limit in the testbench; all three in the register-file bench; the hold
       is proved on the counter and the register file.
     - The mutants check on the patched design; the proofs.
   * - E14
     - minor
     - The testbench and model expect the error counters to wrap and REVISION 0x0000_0101.
     - The patch saturates the three counters in the model and testbench and sets 0x0000_0102.
     - Every testbench run on the RTL and both netlists at both periods.
   * - E15
     - minor
     - Touched nets routed on any of M2 to M7 would leave fewer layers frozen.
     - New nets and nets that lose a pin are routed on M2 to M4; the rows are not filled again.
     - Sign-off ``frozen``; ``make eco-layers``.
   * - E16
     - none
     - Equivalence of the enable as built with the resynthesized RTL.
     - Holds: ((event or reset) and (not full or reset)) equals (event and not full) or reset, and clock gates
       are proved as enables. The ``rtl`` and ``equiv`` checks read the patched copy.
     - Sign-off ``equiv`` and ``rtl``.

Release 3.0
===========

The power measures of release 3.0 (:ref:`spec-release-3-0`) were reviewed twice against the statement of work,
the RTL as drafted and the breakdown: P1 to P3 before any layout, and P4 and P5, which the first review's V1
led to, before the RTL was committed. The cases were worked through in RTL simulation with the tile bench and
the top testbench's workload run. V1 and V2 came from the first review. Rows of severity none are cases
that were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - V1
     - serious
     - The tile's power figure takes its activity from tile 0 (lags 0 to 15), and the top counts every tile at
       that figure. There a group's sum gate is closed in only 2k - 3 of the 256 cycles of a hypothesis for
       its smallest lag k, 39 of 1,024 group-cycles, and open 85.4% of the workload against 88.8% for the
       ``mac`` gates. P1 then saves about 0.06 mW of clock pins in the tile that is measured, not 0.9 mW, and
       neither goal is met with P1 to P3 (tile about 7.8 mW, top about 83 mW).
     - The measures are judged on tile 0. P4 (the product's real and imaginary parts in the product registers)
       and P5 (lane 0 of tile 0 unclocked) are added, and P1 stays for the rest of the array. The plan states
       P1's cost in tile 0 and its saving in tile 3, and that the top's figure lies above the eight tiles'
       sum.
     - Sign-off ``power`` of ``pts_tile`` and ``pts_tile_fast``; the tile-3 study of :ref:`spec-release-3-0`.
   * - V2
     - moderate
     - P1 moves 1,408 flip-flops to new gated branches and P2 changes the tile's buffers, so the tile's
       insertion delay moves, and the top, balanced against the tile's timing view, moves with it. The
       integration notes tell the chip to reach ``clk`` early by release 2.0's figures.
     - The new insertion delays are given in the integration notes. Port budgets and skew at the ports are
       held by sign-off at both levels as before.
     - Sign-off ``clocks`` and ``slack`` of all four configurations; the figures table of
       :ref:`integration`.
   * - V3
     - none
     - First operand of a hypothesis: the accumulator must load zero plus the first product.
     - Holds: ``start`` opens the sum gate, and the products are zero whenever the gate was closed, because
       ``live`` gives one open cycle without a match after the last match.
     - Tile bench; RTL assertion in ``pts_tile``.
   * - V4
     - none
     - Last operand and the hypothesis boundary: a match on the last Gb operand is added two cycles later, and
       the next ``start`` clears the accumulator on the edge where the round stage reads the sum.
     - Holds.
     - Tile bench; testbench runs ``test=directed`` and ``test=workload``.
   * - V5
     - none
     - End of a search: a product left nonzero when the gate shuts.
     - Holds: ``valid_at[3]`` keeps ``mac_enable`` high for the ``live`` cycle.
     - Tile bench ``backtoback``; RTL assertion.
   * - V6
     - none
     - Back-to-back searches and two passes (LANES 12 to 15, ``bc_pass``), and a partial last group.
     - Holds: ``any_match`` counts only lanes below LANES.
     - Tile bench at LANES 12 to 16.
   * - V7
     - none
     - Reset in mid-search, and the first cycles after reset with ``live`` and ``start`` unreset.
     - Holds: ``reset`` opens every sum gate, products are zero two cycles into a reset of at least 16, and
       ``mac_enable`` is low after reset, so the unreset flags do not open a gate.
     - Testbench runs with resets; ``make fourstate``.
   * - V8
     - none
     - Scan: shift with closed enables, and capture.
     - Holds: ``scan_en`` is every new gate's test enable; in capture the enables are functional, which is a
       question of coverage, not of function.
     - ``make scan-shift-tile`` and ``scan-shift-top``.
   * - V9
     - none
     - Lags 124 to 127, where a group is open 3.9% of the cycles.
     - Holds: their sums are correct.
     - Tile bench at position 6 (tiles 6 and 7).
   * - V10
     - none
     - P3: every reader of ``head_*_2``, ``head_*_3``, ``head_write_*``, ``capture``, ``level1`` and ``level2``.
     - Holds: each reads only after a cycle in which its valid bit loaded it. ``head_span_3`` holds stale read
       data when ``head_first_3`` is set, where the sum takes the sample alone. The SRAM's write port reads
       the write word only under ``head_write_enable``, and ``earlier_pass`` reads ``total``, which loads on
       ``level2_valid`` as before.
     - RTL assertions against ungated copies in ``pts_averaging_lane`` and ``pts_result``, seen to fire with a
       stage's enable moved by one cycle; every testbench run.
   * - V11
     - none
     - A saving that only idling gives.
     - Holds: the measures save in search cycles; the workload is a search in 88.7% of its cycles.
     - The breakdown's workload shares.
   * - V12
     - none
     - Vt mix, IR drop, and the outline rule.
     - Holds: the measures change tens of cells against the 30% and 32% bounds, lower the current, and
       shrink the synthesized area (4,259.2 µm² against 4,516.1 µm²).
     - ``make vt-mix-tile`` and ``vt-mix-top``; sign-off ``ir``; the plan's area figure.
   * - W1
     - moderate
     - The top counts tile 0's 7.078 mW eight times, 56.6 mW, while the eight tiles draw an estimated 46.5 to
       49.3 mW. P5 saves 0.144 mW in tile 0 only and shows as 1.15 mW at the top, and without it the top
       would count 78.57 mW before P3. The plan described the tile figure as each tile's own.
     - The plan states once that the tile's figure is taken in tile 0 and counted eight times, gives the
       size of the gap as an estimate from the tile-3 study, and says how much of the top's margin P5 carries.
     - Sign-off ``power`` of ``pts_tile`` and ``pts_top``; the study in :ref:`spec-release-3-0`.
   * - W2
     - minor
     - With P5 switched off (``lane_zero_enable = reset | sum_active[0]``) the tile bench passed: the new
       assertion fires only on a gate that closes on a sum that is read, and the bench no longer compared
       that lane's accumulator.
     - The tile bench checks that at 16 lanes lane 0 of tile 0 is never clocked out of reset.
     - Tile bench at 16 lanes, position 0, which fails on that mutant ("lane 0 of tile 0 clocked").
   * - W3
     - minor
     - P4 moves a 13-bit add into the product stage, whose sums release 2.0 had moved out because they missed
       833 ps. On the trial layout the path ``group[3].data[7]`` to ``lane[14].u_lane.product_real[11]`` had
       +4.8 ps in the flow's timing at SS and 833 ps, and the plan named no timing check for P4.
     - P4 is judged by sign-off ``slack`` at both grades; the plan gives the path's slack.
     - Sign-off ``slack`` and ``corners`` of ``pts_tile_fast``.
   * - W4
     - none
     - P4's arithmetic: operands of -32 to 31 (the feeder saturates), ii + qq and qi - iq over all 2^24
       operand pairs, the -32 × -32 corner (2048), sign extension to 20 bits, and the sum against the old
       acc + ii + qq and acc + qi + ~iq + 1 modulo 2^20.
     - Holds: both 13-bit sums are exact (-1984 to 2048 and -2016 to 2016), and the accumulators agree.
     - ``equiv``; the tile bench.
   * - W5
     - none
     - Registers on each path and the fixed offsets of the pipeline after P4.
     - Holds: unchanged; the bench's offsets (accumulator +4, magnitude +11, partial sum +15) pass, and
       ``test=workload`` measures 4,135 search cycles.
     - Tile bench; testbench ``test=workload``.
   * - W6
     - none
     - P5's premise: lane 0 of tile 0 at 16 lanes is masked in every hypothesis and pass, and tiles 1 to 7
       and LANES 12 to 15 are unchanged.
     - Holds: ``energy`` is 1 and ``beyond`` is 1 there even if ``bc_pass`` were 1, and the top drives
       ``bc_pass`` low at 16 lanes. Elsewhere ``lane_zero_enable`` reduces to the group's enable.
     - Tile bench at LANES 12 to 16; the assertion in ``pts_tile``, seen to fire when moved to tile 1.
   * - W7
     - none
     - A value leaving the tile (``psum_data``, ``psum_valid``, ``chain_out_*``) that differs from release 2.1's
       in any cycle, after reset included.
     - Holds: the old and new tile RTL gave the same outputs cycle for cycle over about 120,000 to 200,000
       cycles a run, at LANES 16 and 12, positions 0 to 7, on protocol streams and random inputs with resets,
       and in four-state simulation of the RTL and of a trial netlist.
     - Testbench runs on the RTL and on both netlists; ``make fourstate``.

Release 4.0
===========

The area recovery of release 4.0 (:ref:`spec-release-4-0`) was reviewed against the statement of work
before the top's dimensions were changed, with the new tile and a trial top of the planned dimensions laid
out and partly signed off. X1 to X6 are the faults found. Rows of severity none are cases that were worked
through and hold.

.. list-table::
   :header-rows: 1
   :widths: 5 11 30 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - X1
     - moderate
     - The M6 bands fall one track short of a third. Over the north row of the trial top lie 1,139 M6 tracks
       (y = 0.016 + 0.064k), a third is 379.67, and the band of the row's middle third in microns (139.356 to
       163.656 µm) holds 379 whole tracks. The south band and the tile's own band hold 380 track centres, but
       a wire on the outermost one leaves the band. Release 3.0 held 391 of 1,173 at both levels.
     - Bands are laid on the boundaries between M6 pitches around the row's middle third, which gives 381
       tracks at the top. The tile's band is one pitch wider at each end, since a flipped tile's tracks lie
       off the top's and the top's band must lie inside it (383 pitches).
     - ``make floorplan-check``, ``floorplan-check-top`` and ``floorplan-check-abstract`` count the whole
       tracks against a third rounded up; ``floorplan-case`` and ``floorplan-case-top`` fail on a band of the
       middle third in microns (379).
   * - X2
     - minor
     - The plan gave the east margin's chain turn as 23 nets and 1.1 µm of M5 tracks. The chain is 15 nets
       (``chain_out_data[11:0]``, ``tag[1:0]``, ``valid``), and in the trial top 26 of their 31 buffers stand
       in the spine's east end, five in the margin's rows. Setup on them is +465 ps at SS at 1.0 GHz and hold
       at least +78 ps at FF.
     - The plan gives 15 nets, 0.72 µm of tracks, and the spine as the place of the turn.
     - Sign-off ``slack`` of ``pts_top_fast``.
   * - X3
     - minor
     - The plan set the west margin by the core's inset and the tile halo alone. In the trial top its 1.84 µm
       of rows hold 366 port and repair buffers of the input stage (32.2 µm²), and 78 of its 548 rows are
       over 80% full, up to 15 µm beside the spine. A margin of 2.16 µm would leave them no rows.
     - The plan states that these rows bound the west margin. ``smp_*`` setup is +266.5 ps at SS at
       1.0 GHz, hold +20.3 ps at FF.
     - Sign-off ``slack`` on the input ports at both grades; ``make area-breakdown``.
   * - X4
     - minor
     - The channel row cited 98.5 µm² of buffers on the chain's and scan's nets in release 3.0's channels.
       That figure belongs to another layout and counts taps. Release 3.0's channels hold 3,330 taps
       (97.1 µm²) and 87 buffers, all on the chain (6.4 µm²). The trial top's hold 3,234 taps and 32 chain
       buffers (2.7 µm²), and five of each channel's 15 chain nets pass one BUFx3.
     - The plan gives release 3.0's figures and names the chain alone.
     - ``make area-breakdown``.
   * - X5
     - minor
     - Arithmetic of the plan: a micron of spine is 462.9 µm² at the new width, not 485; the top's parts
       after layout summed to 2,295.8 µm² without the port buffers (6.9 µm²); the channels are 5.382 to
       5.430 µm, not 5.39 to 5.44; 12 ps of floor and 4.8 ps give about 17 ps at sign-off, not 15.
     - Corrected in the plan.
     - ``make area-breakdown``; sign-off of ``pts_tile_fast``.
   * - X6
     - minor
     - The comments of the specification's limits give the outlines as about 109.7 × 72.8 µm and
       484.7 × 193.6 µm, where the rule gives 109.674 × 72.900 µm and 484.696 × 193.800 µm.
     - None: the limits themselves (8,000 and 94,000 µm²) are right, and the comments do not bind.
     - ``signoff lock``.
   * - X7
     - none
     - Pin capacity at the new lengths: 15 chain pins on each of the tile's west and east edges (y 2.988 to
       6.348 µm, tracks 62 to 132 of 1,519), 49 south pins over 11.52 µm of 109.674 µm, 129 west pins of the
       top at 6 M4 tracks over 36.9 µm of the spine (416 would fit at 2 tracks), 41 ``res_*`` pins over
       23.04 µm.
     - Holds.
     - ``make floorplan-check``, ``floorplan-check-top``.
   * - X8
     - none
     - Taps in the narrower rows: channels of 3.19 to 3.24 µm, margin rows of 1.78 to 1.84 µm and the SRAM
       pairs' 13.77 µm channels, against the tap distance of 25 µm and rows beside a macro that may get none.
     - Holds: every row of the trial top holds a tap (7,874).
     - Sign-off ``placement``.
   * - X9
     - none
     - SRAM pairs against the tiles' spine pins, and the M7 straps against the tiles' M6 supply pins at the
       new origins.
     - Holds: tile 7's pins end at x 64.632 µm and pair A starts at 67.336 µm; each tile's M6 supply pins run
       its core's width and about 20 M7 strap pairs cross each.
     - Sign-off ``grid`` and ``macros``; ``make floorplan-check-top``.
   * - X10
     - none
     - IR drop with the same current in a smaller area: the tile's current density rises 6.6% over a band gap
       of 27.0 µm, unchanged; the top has 165 VDD and 150 VSS feed points against 180 and 165.
     - Holds by estimate: about 0.69% in the tile at 1.2 GHz (limit 1%) and about 1.7% at the top (limit 2%).
     - Sign-off ``ir`` of the four configurations.
   * - X11
     - none
     - Congestion at 56% and in the narrower channels: the tile's global route ends with three M3 edges over
       the adjusted capacity and free tracks, as in release 3.0, and the trial top with none, 105% at most on
       pair B's inner macro (104% in release 3.0).
     - Holds.
     - Global-route logs of both levels; sign-off ``routing``.
   * - X12
     - none
     - Setup at 1.2 GHz and hold at FF: the new tile reads +18.6 ps at sign-off before Vt recovery, hold
       +11.0 ps; the chain between tiles +78.1 ps of hold in the top's own timing.
     - Holds; the Vt recovery stage keeps the flow's slack at its floor.
     - Sign-off ``slack`` at all four configurations; ``make flat-timing`` and ``hold-classes``.
