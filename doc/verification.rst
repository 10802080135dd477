.. _verification:

Verification
############

The design is checked against the bit-exact reference model (``model/pts_model.py``) at three levels: the
model's own tests, a unit bench of two tiles, and the self-checking top-level testbench. Sign-off runs the
top-level testbench on the RTL and on the netlists, and measures its coverage and the mutants that it catches
at both levels (``pts_tile`` mutants are placed in ``u_tile_0`` of the top).

Reference model
===============

``model/test_model.py`` runs under pytest from ``model/`` (94 tests). It covers the feeder's rounding and
saturation at ``round_shift`` 0 to 10, the CONFIG limit, the lane product, rounding to 12 bits and the integer
root, the 20-bit accumulator bound, the design review's directed cases (two impulses, lag 0 excluded, lag 127
formed, full scale), the separation of the Ga and Gb windows, the tie rule, partial sums at 12 to 16 lanes with
the second-pass masks, saturating averaging, the marker rules, the time-out, drops, bank hand-over, the
packet-number wrap and the packing of input words. It also checks that the cases in ``tests/cases`` are the
ones that ``model/make_cases.py`` writes now.

Tile unit bench
===============

``tests/tile/run.sh`` lints ``pts_tile`` at ``LANES`` = 12 to 16 and runs ``tests/tile/tile_tb.sv``, two tiles
in chain order, for each ``LANES`` at two or three tile positions and two seeds. The positions are chosen so
that lags 1, 15 to 17, 63, 64 and 127 and the edge of the second-pass mask are formed. The bench checks every
lane's accumulator 4 cycles and every lane's magnitude 9 cycles after the last operand, each ``psum`` at 12
cycles, the chain output against the delayed stream, and the gated clocks (the MAC clock runs for three
cycles after each operand, post-processing from 4 to 11 cycles after a last operand). Its cases are random
spans, two impulses at the distances above, full-scale spans, a reset in mid-search and back-to-back
searches. With ``SIM`` set to a four-state simulator's command line the runs are repeated there.

Top-level testbench
===================

``tb/pts_tb.sv`` drives ``pts_top`` and keeps its own model of packet framing, banks and search arithmetic
(``tb/pts_tb_model.svh``). ``tb/run.sh`` builds it with Verilator and runs each line of ``tb/runs.txt``, the
same twelve runs that ``designs/pts_top.json`` gives sign-off. A run passes when it ends with ``BENCH PASS``,
and a watchdog ends a run that hangs.

Every run checks these in every cycle after the first reset:

- ``res_valid`` is high for one cycle, and ``res_hyp``, ``res_metric`` and ``res_pkt`` match the model for the
  oldest closed packet and hold until the next result.
- ``res_drop`` pulses two cycles after a dropped packet's first marker is at the pins, with its number on
  ``res_drop_pkt``, which then holds.
- All result outputs are 0 while ``rst_n`` is asserted, once the reset has reached them.
- The register port gives one acknowledge per request, ``cfg_rdata`` is stable while ``cfg_ack`` is high, and
  both are 0 in the first ``clk_cfg`` cycle after ``rst_cfg_n``.
- At the end, a packet was dropped only while both banks held earlier packets.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - content
   * - ``test=directed``
     - The bench model against the reference model's outcome for all 21 cases in ``tests/cases``, then two
       impulses at distances 1, 15, 16, 17, 63, 64 and 127, all operands at -32 and constant spans through the
       design, with hand-computed results.
   * - ``test=cases``
     - The other reference cases through the design: constant positive spans, full scale at ``round_shift``
       0, ties, Gb only, random packets, a drop, marker errors and a time-out, with the counters read back.
   * - ``test=regmap``
     - ID, the CONFIG limit, writes to read-only and unmapped addresses, the CONFIG reset value after
       ``rst_n`` with a correct first result, ``rst_cfg_n`` keeping the registers, and both resets together.
   * - ``test=cfg_reset``
     - ``rst_n``, ``rst_cfg_n`` and both at 34 offsets across a read and a write, and the outcome of every
       transfer against the specification. The phase move that it asks for between transfers is not applied
       (:ref:`verification-cfg-phase`).
   * - ``test=timeout``
     - A packet without ``mrk_last`` closes 256 valid words after its latest span, idle words do not count,
       and a normal packet follows.
   * - ``test=backtoback``
     - Queued packets, drops with both banks busy, the STATUS bank states, one-type packets on a bank that
       holds older spans while a two-occurrence packet of the other type is dropped, and a flood of 250
       packets that wraps the packet number.
   * - ``test=shift``
     - CONFIG written during a search applies from the next search (``round_shift`` 3, 6, 0 and 10).
   * - ``test=markers``
     - Markers closer than 128 samples, after ``mrk_last`` and without ``smp_valid`` are ignored and counted.
   * - ``test=saturate``
     - Saturating averaging at ``round_shift`` 10, full scale at ``round_shift`` 0, and four constant or
       quarter-turn spans whose lane magnitudes cross the square root's digit boundaries, with
       hand-computed metrics.
   * - ``test=reset_traffic``
     - Each reset alone and both together in mid-traffic: ``rst_n`` while a packet averages and while one
       bank is searched and the other full, ``rst_cfg_n`` while a packet averages and while a write waits,
       both during a search, markers in the first cycles after ``rst_n``, and resets longer than the minimum.
   * - ``test=workload``
     - Six preambles of 16 Ga and 9 Gb occurrences at the specified spacing of 4,160 cycles, without drops.
       It prints ``FIGURE search_cycles`` and gives the activity for power.
   * - ``test=random +seed=1``
     - Seven random packets with random ``round_shift``, spacing, bubbles and idle words.

The constant spans of ``test=saturate`` use ``round_shift`` 2 and operands (a, b), either constant or turned
by a quarter each sample. Every product of lag k then has the magnitude E = a² + b², so the lane's 12-bit
sum has the magnitude (2(128 - k)E + 128) / 256 (integer division) and every hypothesis has the metric of
the sum of these over k = 1 to 127. With E = 968, 1250, 1361 and 1800 the lanes between lags 1 and 73 reach
magnitudes from 768 to 1023, where the root's second digit is 3.

Checks beyond sign-off
======================

The project's own checks cover what the sign-off command does not measure. Each has been seen to fail, on a
case target built to fail or, for flat timing, on a trial layout, and the run records give the details.
``make signoff`` runs all of them after the sign-off command. The results below are those of the run *Release 2.0*
(commit cf5fe7d), and its figures are given in :ref:`spec-figures`. In the run *Release 2.1* (commit 4a9b3e4)
they passed again on release 2.0's layouts, and ``make eco-checks`` ran them on release 2.1's top: the
floorplan with the routed bands, scan shift with every chain at release 2.0's length (10,109, 10,116, 10,116,
10,116 and 52), the four-state reset on the patched RTL, the Vt mix (SLVT 8.8%, RVT 81.5%), flat timing at
both grades and the hold classes with the extraction of ``pts_top_eco_fast``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - design
     - result
   * - ``make fourstate``, ``fourstate-gates``
     - top RTL in ``make signoff``, and the synthesized netlists of the top and the tile with
       ``fourstate-gates`` (run record *Four-state reset simulation of the top*), from all registers and SRAM
       words unknown
     - Pass. No control output is unknown after both resets at their minimum length, and the first result
       is correct.
   * - ``make scan-shift-tile``, ``scan-shift-top``
     - routed tile, and routed top with the routed tile netlist in all eight places
     - Pass. Every chain shifts its pattern through, and every scan flip-flop lies on a chain.
   * - tile equivalence after placement
     - placed tile with its chains stitched (CI, not part of ``make signoff``)
     - Pass, proved equal to the RTL with ``scan_en`` at 0 (run record *Tile equivalence after placement*).
   * - ``make vt-mix-tile``, ``vt-mix-top``
     - routed tile and routed top
     - Pass at both levels, so no recovery is needed.
   * - ``make flat-timing``
     - routed top with the routed tiles' netlists and parasitics, at 833 and 1,000 ps
     - Pass in both modes at both grades, at SS and FF, inside the tiles and across their boundaries.
   * - ``make hold-classes``, ``hold-classes-case``
     - routed top at FF, in its own timing and flat, with the flow's parasitics and the sign-off extraction,
       at both grades and in both modes; two tables in ``tests/cases/hold_classes_*``
     - Pass: no negative slack, and every endpoint at its class margin (``doc/plan.rst``). Each case fails
       as it must, on a negative flat slack and on an endpoint under its margin.
   * - ``make floorplan-check-abstract``, ``floorplan-case-abstract``
     - both abstracts and both levels' GDS, and a tile abstract with its band covered
       (``tests/cases/abstract_band_covered.lef``)
     - Pass on both levels: no obstruction, pin or own M6 metal in a band, every other layer closed. The case
       fails as it must, on the obstruction and on the supply pin in the band.


Mutant survivors
================

A surviving mutant is answered with a better test, and the RTL is never changed to remove one. The counts
and survivors below are those of the mutants check in the run *Release 1.0* (commit 6784604), the same
as in the run *Sign-off from a clean checkout* (commit 323c4c9). Mutants 20 and 101 survived the first runs of the bench and are listed with the test that was added
to catch them. The other survivors change no output under any input that keeps the reset rules of the
specification (:ref:`spec`, Clocks and resets, Minimum lengths), and the reason is given for each.

.. list-table:: Mutants caught (bars 85 % of all and 70 % of control mutants)
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - all
     - control
   * - ``pts_top``
     - 29 of 30, 1 more proved equivalent
     - 18 of 20, 2 more proved equivalent
   * - ``pts_tile``
     - 29 of 30, 3 more proved equivalent
     - 15 of 20

.. list-table:: Survivors
   :header-rows: 1
   :widths: 9 9 32 50

   * - level
     - number
     - place
     - outcome
   * - top
     - 20
     - ``rtl/pts_lane.sv:46``, second root step of ``u_tile_2.lane[9]`` (lag 41), bit 6 of the digit-3
       subtrahend inverted
     - Caught by ``test=saturate``. For E = 1250, lag 41 has magnitude 850, whose second digit is 3. The
       mutant compares with 73 instead of 9, gives digit 2, and the metric drops from 79,376 to 79,293.
   * - top
     - 101
     - ``rtl/pts_packet_control.sv:244``, ``dropped`` stuck at 0 in the update of ``bank_has_ga``
     - Caught by ``test=backtoback``. A packet of two Gb occurrences waits on bank B while a packet of two Ga
       occurrences is dropped. The drop's second marker marks Ga present on bank B, whose search then reads
       an older packet's Ga span instead of zeros.
   * - top
     - 23
     - ``rtl/pts_lane.sv:47``, first root step of ``u_tile_7.lane[3]``, digit 3 never chosen
     - Equivalent. Digit 3 needs bits 23 to 20 of the sum of squares to be 9 or more. Each 12-bit magnitude
       is at most 2,048, so the sum is at most 2²³ and these bits are at most 8.
   * - top
     - 108
     - ``rtl/pts_tile.sv:50``, reset value of ``bc_valid_q`` inverted in ``u_tile_7``
     - Equivalent. The mutant sets ``bc_valid_q`` during reset, and it stays 1 for the first cycle after the
       tile's reset ends. ``last_at`` takes it together with ``bc_last_q``, which is 0 then because the
       broadcast registers are reset. The lane-group valid that follows meets chain stages that are reset, so
       no product is formed.
   * - top
     - 109
     - ``rtl/pts_tile.sv:82``, ``|valid_at`` stuck at 1 in ``mac_enable`` of ``u_tile_0``
     - Equivalent at the outputs. The MAC clock then runs between searches, but the lane-group valid is 0, so
       every product is 0. The chain of ``u_tile_0`` fills with invalid operands, where it would otherwise
       stop with Gb-tagged ones in it. At the next search's start a lane of lag k meets these old entries only
       during the first k operands, which are Ga-tagged, so neither forms a product. The tile unit bench
       sees this mutant in its clock-gate check.
   * - tile
     - 25
     - ``rtl/pts_lane.sv:27``, sign inverted in the saturation of ``round_q`` of lane 9 (lag 9)
     - Equivalent. The limit acts only when the rounded magnitude reaches 2,048, that is when the
       accumulator reaches 524,160. A lag of 1 or more sums at most 254 products of magnitude 2,048 or less
       (520,192), and lag 9 sums 238.
   * - tile
     - 90, 99
     - ``rtl/pts_tile.sv:158``, reset of chain stage valid lost in lanes 8 and 13
     - Equivalent. The stage takes the valid bit of the stage before it, which is reset, so the bit is 0 from
       the second edge of the tile's reset. The tile's reset lasts at least 15 edges.
   * - tile
     - 91
     - ``rtl/pts_tile.sv:48``, ``bc_valid_q`` stuck at 1
     - Equivalent at the top's outputs. ``bc_last`` from the top is high only with ``bc_valid``, so
       ``last_at`` and ``psum_valid`` are unchanged. The lane-group valid is then 1 outside reset, but a lane
       forms a product only where a valid chain operand carries the broadcast's tag. Between searches the
       idle broadcast is Ga-tagged while the chain holds Gb-tagged operands of hypothesis 15 or invalid ones,
       and after a reset every chain stage is invalid. The tile unit bench sees this mutant in its
       clock-gate check.
   * - tile
     - 98
     - ``rtl/pts_tile.sv:50``, reset value of ``bc_valid_q`` stuck at 1
     - Equivalent, as 108.
   * - tile
     - 106
     - ``rtl/pts_tile.sv:66``, reset of ``last_at`` lost
     - Equivalent. During reset ``last_at`` shifts in zeros, because ``bc_valid_q`` is reset, and it is 0
       after 11 edges. ``psum_valid`` and ``psum_data`` keep their own reset. The tile's reset lasts at least
       15 edges. A reset of 4 cycles right after a last operand shows the mutant (``psum_valid`` outside a
       result), but that is shorter than the specified minimum.

The review run with seed 2 (run record *Release 1.0*, section *Review run with another seed*) drew other
mutants. Its survivors are listed below with the numbers of that draw.

.. list-table:: Survivors of the draw with seed 2
   :header-rows: 1
   :widths: 9 9 32 50

   * - level
     - number
     - place
     - outcome
   * - tile
     - 7
     - ``rtl/pts_lane.sv:104``, ``mask`` stuck at 0 in the rounding of lane 9
     - Equivalent with 16 lanes. A lane's mask is ``energy`` in the first pass, which is 1 only for lane 0,
       and ``beyond`` in the second pass, which exists only below 16 lanes. Lane 9's mask is therefore
       always 0.
   * - tile
     - 30
     - ``rtl/pts_tile.sv:66``, reset of ``valid_at`` lost
     - Equivalent, as 106 of the first draw. During reset ``valid_at`` shifts in ``bc_valid_q``, which is
       reset, and it is 0 after three edges.
   * - tile
     - 103
     - ``rtl/pts_tile.sv:158``, reset of chain stage valid lost in lane 8
     - Equivalent, as 90 and 99 of the first draw.
   * - top
     - 5, 16
     - ``rtl/pts_register_port.sv:72`` and ``rtl/pts_sync.sv:13``, reset of the acknowledge synchronizer
       ``u_register_port.u_sync_ack`` lost
     - Equivalent. During ``rst_cfg_n`` the request level is cleared, the core side drops ``ack_level``
       within one ``clk_cfg`` cycle, and the synchronizer then holds 0 after two more edges, about six edges
       after the pin falls. ``rst_cfg_n`` lasts at least 8, and ``cfg_ack`` keeps its own reset.
   * - top
     - 13
     - ``rtl/pts_clock_gate.sv:8``, test enable at the ``SE`` pin of the MAC clock gate of
       ``u_tile_5.group[1]`` stuck at 1
     - Equivalent at the outputs, as 109 of the first draw: the MAC clock of that lane group runs between
       searches, where every product is 0.
   * - top
     - 91
     - ``rtl/pts_tile.sv:50``, reset value of ``bc_valid_q`` inverted in ``u_tile_2``
     - Equivalent, as 108 of the first draw.

The equivalent mutants stay survivors because sign-off's proof starts the tile with free inputs (a reset of
one cycle, ``bc_last`` without ``bc_valid``), or cannot finish on the whole top. For 23 and 25 the bound on
the accumulator is an invariant over time, which a bounded proof does not reach.


.. _verification-release-1-1:

Release 1.1
===========

The patch of release 1.1 (``eco/release_1_1.patch`` at release 1.1's commit) brought its own model, case files
and testbench, and sign-off ran them on the patched RTL under the configuration ``pts_top_eco``. Since release
2.0 these files are the main line's, and the testbench and the case files are locked as release 1.1 left them.
The testbench takes the case files from ``+cases``.

The model gives each result's Ga and Gb counts, and ``model/test_model.py`` gains tests of the first marker's
type, of markers that count and markers that do not (too close, after ``mrk_last``, in the close word, with
``smp_valid`` low), of the marker in the last word before the time-out, of drops of either type, of a bank
retaken by a new packet, and of 254, 255, 256 and 300 occurrences (106 tests). The case files are regenerated by
``model/make_cases.py``, and a new case ``occurrence_counts`` adds a one-Gb packet and a packet closed by the
time-out.

The testbench keeps its twelve runs. In every run that gives results, a reader reads LAST_RESULT and
OCCURRENCES after each result, in random order and at a random delay of up to about 3,400 cycles, and checks
both against the bench's model and the packet fields against each other. The runs ``regmap``, ``cfg_reset`` and
``reset_traffic``, which time their own transfers against the resets, check both registers after results
themselves. The new directed cases are:

* ``backtoback``: drops that start with either type after one-type and two-type packets, and a sweep of the
  next packet's first marker over -30 to +30 cycles around the release of the searched bank (95 packets, 31
  dropped, 23 taking the bank before the previous result leaves), judged by the bench's own monitor, since the
  model does not order a retake that close to the release,
* ``timeout``: Ga 2 and Gb 1, the marker in the last word before the time-out counted,
* ``markers``: a marker in the close word, and one-occurrence packets of each type,
* ``saturate``: 262 Ga occurrences, and a packet of 257 Gb occurrences and one Ga (255 and 1),
* ``regmap``: 0x09 and 0x0A mapped, writes without effect that return the value from before the write,
* ``reset_traffic`` and ``cfg_reset``: reads of both registers in mid-traffic, in the first cycle after
  ``rst_n`` following a result (0), and after ``rst_cfg_n`` (the held counts).

The patched testbench was run once on release 1.0's RTL, and every run failed on the new checks alone (0x09 and
0x0A read 0), which shows that they can fail. Every mutant that the three draws placed in the lines of the
patch was caught or proved equivalent, and the survivors of the default draw and of the draw with seed 2 are at
the places of release 1.0's, argued above.

Sign-off's mutants check took one mutant of the patch, ``dropped`` stuck at 0 in the Gb count step
(``rtl/pts_packet_control.sv``), as proved equivalent. A simulation of that mutant with the patched testbench,
without the RTL's assertions as sign-off runs it, fails ``test=backtoback``: a dropped packet's later Gb
markers step the count of the full bank that waits for its search, and a result reads Gb 1 where 0 is right.
The bench therefore catches it, and the proof that sign-off reported does not hold. The bars pass either way.

A third draw (seed 3), which release 1.0 never ran, caught 25 of 30 mutants against the bar of 26, with the
control bar met. Its seven survivors lie in logic that the patch leaves as it is: the register port
(``rtl/pts_register_port.sv:36`` and ``:44``), the span SRAM's write gate (``rtl/pts_span_ram.sv:25``), the
lane (``rtl/pts_lane.sv:27``, ``:46``, ``:50``) and the tile (``rtl/pts_tile.sv:66``). They have no better test
yet and are listed as open in the README.


.. _verification-release-2-0:

Release 2.0
===========

Release 2.0 keeps release 1.1's testbench and case files unchanged. Sign-off runs the testbench with the period
of each configuration's ``clk``: 1.0 ns for ``pts_tile`` and ``pts_top``, 0.833 ns for ``pts_tile_fast`` and
``pts_top_fast``. Every run passes at both periods, and ``test=workload`` measures 4,135 search cycles. The
retake sweep of ``test=backtoback`` assumes 24 cycles from a bank's release to the result, where release 2.0
takes 27, and still straddles the release (28 packets dropped, 26 taking the bank before the previous result,
in a run on a copy of release 1.1's RTL delayed to release 2.0's latency).

The tile unit bench checks the lane magnitude 11 cycles and the partial sum 15 cycles after a last operand, and
the post-processing clock window from cycle 5 to 15. It fails when the window is narrowed to release 1.1's.
``pts_prefix_adder`` was proved equal to a + b + carry-in by Yosys's SAT solver at widths 2, 3 and 14 to 24,
and the new accumulate and rounding equal to release 1.1's over all their inputs; a wrong reference fails the
same proof.

On release 2.0's RTL the default draw of mutants catches 28 of 30 at the top with the testbench alone (one more
proved equivalent) and 18 of 20 in control logic (four more proved equivalent), with lines at 100% (636) and
branches at 98.8% (253 of 256). With the extra testbench below it catches 29 of 30. At the tile it catches 30
of 30 and 15 of 20 in control logic, with branches at 97%. The draw with seed 3 catches 26 of 30 with the extra
testbench, against the bar of 26, and 24 with the testbench alone, which is what a release counts, and 19 of
20 in control logic. The bars of a release are judged on the default draw, which the testbench alone meets.

The extra testbench ``tests/extra/pts_extra_tb.sv`` (``[[extra_bench]]`` of both top configurations) holds two
runs for release 1.0 logic that the testbench leaves open. ``pending_request`` raises register requests while
``rst_n`` is low and checks that ``cfg_ack`` does not rise before the synchronizers' depth after the reset
ends (two ``clk`` edges of the reset synchronizer, two of the region reset registers, two of the request
synchronizer, one of the acknowledge level, then three ``clk_cfg`` edges). The bound holds the register port to
the depths that the specification gives, so a port that answered sooner would fail it. ``cancelled_write``
cuts a CONFIG write with ``rst_cfg_n`` and changes ``cfg_wdata`` while the request falls, over 33 offsets, and
checks that CONFIG takes the first data or none. Each run fails on its mutant of the seed-3 draw at 1.0 and
0.833 ns, and the extra bench runs in well under a second. Extra benches do not count at a release.

Two further runs answer survivors in release 2.0's new logic. ``tree_carry`` sends constant spans whose
magnitudes at lags 36 to 39 (771, 763, 754 and 746) set bit 8 of both the sum and the carry of the first
carry-save step of tile 2's second quarter, so that a lost carry lowers every metric by 512. ``turning_spans``
sends a span that turns by a quarter every two samples, so that the Q part of lag 114 rounds to 210 and sets bit
7 of the square's operand. ``model/make_extra_cases.py`` writes their case files (``tests/cases/extra_*``). Each
run fails on its mutant at both periods.

The survivors that remain on release 2.0's RTL change nothing at the ports under any stimulus that the
specification allows:

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - draw, id
     - mutant
     - reason
   * - default 26, seed 3 18
     - ``rtl/pts_lane.sv:52`` and ``:53``, the first root digit's trial of 3 (sign forced, bit 1 inverted)
     - Each rounded part is at most 2,048, so the sum of squares is at most 2 × 2,048² = 2²³ and its top four
       bits at most 8. The digit 3 needs 9, so that trial never wins.
   * - seed 3, 23
     - ``rtl/pts_lane.sv:33``, the limit of a positive full-scale rounding applied to lag 3
     - Lag 3 sums at most 250 products with an I part of at least -1,984, so its sum stays above -496,000 and
       never rounds to 2,048.
   * - seed 3, 26
     - ``rtl/pts_lane.sv:56``, a bit of the first root digit's choice at lag 49
     - Lag 49 sums at most 158 products, so its magnitude stays under about 1,265, the top bits of the sum of
       squares are 0 or 1, and the digit is 0 or 1 with remainder 0.
   * - seed 3, 17
     - ``rtl/pts_span_ram.sv:25``, the write clock gate's enable stuck at 1
     - The SRAM writes only while its write enable is high, which is a term of the gate's enable; extra clock
       edges write nothing. Power only.
   * - seed 3, 91
     - ``rtl/pts_tile.sv:66``, ``last_at`` without its reset in tile 3
     - A minimum ``rst_n`` gives at least 16 reset edges in the tile. ``bc_valid_q`` clears at the first, so
       zeros shift through ``last_at`` (cycles 2 to 14) and it is empty two edges before the reset ends.
   * - default 111
     - ``rtl/pts_tile.sv:50``, the reset value of ``bc_valid_q`` inverted in tile 7
     - After the reset, every chain stage and ``bc_first`` are 0, so no product forms and no post-processing
       follows; the MAC clock runs two or three extra edges. Power only.
   * - default 113
     - ``rtl/pts_tile.sv:82``, the MAC clock enable stuck at 1 in tile 0
     - Between searches every product is 0 and the accumulators hold, and entries left in the chain never
       match a broadcast operand. Power only.

.. _verification-review-seed-2:

Review draw with seed 2
-----------------------

The sign-off command's mutants check with seed 2 on release 2.0's RTL (run record *Release 2.0*, section
*Review with seed 2*) drew its own mutants, numbered below as in that draw. Every bar is met. At the top the
testbench alone caught as many as the testbench and the extra testbench together, and the tile has no extra
testbench.

.. list-table:: Mutants caught in the draw with seed 2 (bars 85 % of all and 70 % of control mutants)
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - all
     - control
   * - ``pts_top``
     - 26 of 30, 2 more proved equivalent
     - 19 of 20
   * - ``pts_tile``
     - 29 of 30, 2 more proved equivalent
     - 17 of 20

Survivor 15 of the top can change a port. Its limit of -31,744 rounds to the operand -31 instead of -32 at
``round_shift`` 10 and to -32 at every smaller shift, so it shows only where a Gb tail sample saturates below
zero at ``round_shift`` 10. That is legal input. A span sample sums one sign-corrected sample from each
occurrence of its type, each as low as -128, and the specification sets no limit on the occurrences of a
packet (a count that reaches 255 holds there while the averaging goes on), so 257 occurrences of -128 reach
-32,896 and saturate.

The extra testbench run ``negative_saturation`` sends one packet of 257 Ga and then 257 Gb occurrences of
-128 - 128j at ``round_shift`` 10. Every span sample, the tail words included, ends on -32,768 in I and Q, so
every operand is -32 - 32j, every hypothesis has the metric 130,048 and hypothesis 0 wins. A tail sample above
the limit lowers the metrics of the hypotheses that reach it. ``model/make_extra_cases.py`` writes the case
files (``tests/cases/extra_negative_saturation.*``). The mutants check with seed 2, run again on the top with
the extra testbench that holds this run, catches survivor 15 and reaches 27 of 30 (90%), the testbench alone
still 26 of 30; control stays at 19 of 20. The other survivors are the same.

.. list-table:: ``negative_saturation`` (``tests/extra/run.sh`` and copies of the RTL)
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - 1.0 ns
     - 0.833 ns
   * - ``rtl/``
     - BENCH PASS in 0.3 s
     - BENCH PASS in 0.5 s
   * - survivor 15, limit 16'h8400 in ``u_tail_gb.g_part[0]``
     - BENCH FAIL, hypothesis 15, metric 129,923
     - BENCH FAIL, hypothesis 15, metric 129,923
   * - the same fault in ``u_tail_ga.g_part[3]``
     - BENCH FAIL, hypothesis 14, metric 129,927
     - BENCH FAIL, hypothesis 14, metric 129,927

The draw was not run again with the new run. The other survivors change nothing at the ports under any
stimulus that the specification allows. Most sit where survivors of release 1.0's draw with seed 2 did, and
each reason below was checked again against release 2.0's RTL.

.. list-table:: Survivors of the draw with seed 2 on release 2.0's RTL
   :header-rows: 1
   :widths: 9 9 32 50

   * - level
     - number
     - place
     - outcome
   * - top
     - 15
     - ``rtl/pts_span_adder.sv:26``, bit 10 of the negative limit 16'h8000 stuck at 1 in
       ``u_average.u_tail_gb.g_part[0]`` (I of the even tail samples)
     - Caught by the extra testbench run ``negative_saturation``.
   * - top
     - 6, 17
     - ``rtl/pts_register_port.sv:72`` (``reset_config`` stuck at 0 at the reset input) and
       ``rtl/pts_sync.sv:13`` (reset condition stuck), reset of the acknowledge synchronizer
       ``u_register_port.u_sync_ack`` lost
     - Equivalent, as 5 and 16 of release 1.0's draw. ``reset_config`` is high from the fourth ``clk_cfg``
       edge after ``rst_cfg_n`` falls, the request level clears at the fifth, and ``ack_level`` falls within
       one more ``clk_cfg`` cycle, because it follows the synchronized request level whatever ``rst_n`` does.
       The synchronizer holds 0 from the eighth edge. ``reset_config`` stays high until three edges after
       the pin rises, so a minimum reset of 8 cycles covers this path, and ``cfg_ack`` and ``cfg_rdata``
       keep their own reset.
   * - top
     - 13
     - ``rtl/pts_clock_gate.sv:8``, test enable at the ``SE`` pin of the MAC clock gate of
       ``u_tile_5.group[1]`` stuck at 1
     - Equivalent at the outputs, as 13 of release 1.0's draw and default 113. The MAC clock of lanes 4 to 7
       of tile 5 runs between searches, where the group valid and ``bc_first`` are 0, so every product is 0
       and the accumulators hold. The chain stages of these lanes fill with copies of lane 3's last entry,
       which is Gb-tagged or invalid, and a lane of lag k meets old entries only during the first k operands
       of the next search, which are Ga-tagged. Power only.
   * - top
     - 91
     - ``rtl/pts_tile.sv:50``, reset value of ``bc_valid_q`` inverted in ``u_tile_2``
     - Equivalent, as default 111. ``bc_valid_q`` is 1 for one edge after the tile's reset, while
       ``bc_last_q`` and ``bc_first_q`` are 0 because the top's broadcast register is reset one edge
       earlier, and every chain stage is 0. No product forms, ``last_at`` stays 0, and the MAC clock runs
       two or three extra edges.
   * - tile
     - 8
     - ``rtl/pts_lane.sv:162``, ``mask`` stuck at 0 in the rounding of lane 9
     - Equivalent with 16 lanes, as 7 of release 1.0's draw. The feeder's pass bit is then always 0, so the
       mask is ``energy``, which is 1 only for lane 0 of tile 0.
   * - tile
     - 97, 103
     - ``rtl/pts_tile.sv:83``, ``post_enable`` stuck at 1 (97 through ``|last_at[14:4]``)
     - Equivalent at the outputs. Post-processing and the adder tree form a pipeline without feedback,
       eleven registers from the accumulator to ``psum_data`` (rounding, square, four root stages,
       magnitude, quarter, half, total, ``psum_data``). The gated clock ticks at the eleven edges with
       ``last_at[4]`` to ``last_at[14]`` set, and ``psum_data`` loads only at the last of them, so it depends
       on those edges alone, at which both clocks tick alike. Power only.
   * - tile
     - 104
     - ``rtl/pts_tile.sv:158``, reset of chain stage valid lost in lane 8
     - Equivalent, as 103 of release 1.0's draw. The stage takes lane 7's valid, which is reset, so it is 0
       from the second edge of the tile's reset, and the MAC clock runs during reset. A minimum ``rst_n``
       gives at least 16 reset edges in the tile.

.. _verification-cfg-phase:

Phase moves of test=cfg_reset
-----------------------------

In the testbench of release 2.0, before each of its 204 transfers, ``test=cfg_reset`` sets ``cfg_stretch_ns`` to 0.29 ns so that one
``clk_cfg`` half period is longer and the phase between the clocks moves. The testbench's clock generator
evaluates its delay when a half period starts and clears the stretch when it ends, so the stretch is always
cleared before it is used. A copy of the testbench that prints each half period other than 2.0 ns and the
phase of the ``clk_cfg`` rise that registers each request was run on this revision's RTL in the simulator
that sign-off uses:

.. list-table:: Probe of ``test=cfg_reset``
   :header-rows: 1
   :widths: 14 14 14 44 14

   * - ``clk`` period
     - stretches set
     - stretches applied
     - ``clk_cfg`` rise after the ``clk`` rise, over 204 transfers
     - result
   * - 1.0 ns
     - 204
     - 0
     - 0.870 ns in every transfer
     - BENCH PASS
   * - 0.833 ns
     - 204
     - 0
     - 0.001 to 0.831 ns, 162 values, because 4.0 ns is not a multiple of the period
     - BENCH PASS

At 1.0 ns each reset is therefore tested at one phase only, and the offsets of 1.93 ns reach every second
``clk`` cycle.

The extra testbench run ``cfg_reset_phase`` repeats the sweep with the phase moved. Before each transfer one
``clk_cfg`` half period is stretched so that the rise that registers the request level comes 1/8, 3/8, 5/8 or
7/8 of a ``clk`` period after a ``clk`` rise. The next rise is moved by a further quarter or three quarters of a
``clk`` period, so that the acknowledge crosses at a phase of its own. The bench measures both rises and fails
a transfer whose stretch was not applied. ``rst_n`` and both resets together fall at every ``clk`` falling
edge from two ``clk_cfg`` cycles before the request level to eight cycles after it (40 offsets at 1.0 ns, 48
at 0.833 ns), and ``rst_cfg_n`` alone a quarter cycle before each of ten ``clk_cfg`` rises from one before the
request level on. Every reset is held
for its minimum length, and each offset is run for a read and a write of CONFIG (old value 5, new value 10).
The access comes at the third ``clk`` rise after the request level, and the core reset reaches the port from
the third to the fifth ``clk`` rise after the pin falls, so the outcome is fixed except in the two ``clk``
cycles between.

.. list-table:: Outcome rules of ``cfg_reset_phase``
   :header-rows: 1
   :widths: 22 78

   * - reset
     - rule
   * - ``rst_n``
     - The transfer completes. A reset that falls after the last ``clk`` rise before the request level finds
       the access done, and the transfer returns the value from before the reset. One that falls three or
       more ``clk`` rises before the request level returns the reset value. A write that returns the value from before the reset leaves
       CONFIG at 4, and one that returns 4 leaves the written value. A read leaves 4.
   * - ``rst_cfg_n``
     - A request cut before the request level rose has no effect, and a write cut after it is performed. A
       transfer acknowledged before the reset returns the value from before it. A request raised during the
       reset is served once when it ends.
   * - both
     - As for ``rst_cfg_n``, against the core's reset values. A write cut after its access is not performed
       again after ``rst_n``. Only a write cut before its access may leave the written value.

For every run of the extra testbench, the monitor also fails an acknowledge with no request open and a second
acknowledge for one request, and ``cfg_reset_phase`` checks that ``cfg_ack`` and ``cfg_rdata`` are 0 in the
first ``clk_cfg`` cycle after ``rst_cfg_n``. ``tests/extra/run.sh`` runs it at both periods:

.. list-table:: ``cfg_reset_phase`` on this revision's RTL
   :header-rows: 1
   :widths: 16 16 20 48

   * - ``clk`` period
     - transfers
     - simulated time
     - result
   * - 1.0 ns
     - 1,440
     - 198 us
     - BENCH PASS in about 2 s
   * - 0.833 ns
     - 1,728
     - 237 us
     - BENCH PASS in about 2 to 3 s

The run was seen to fail on a mutant of ``rtl/pts_register_port.sv`` in which ``rst_n`` also clears the
acknowledge level (``if (~request_sync | reset)``), which brings back fault R3 of the design review. A reset
that reaches the port just after the access clears the acknowledge before ``clk_cfg`` captures it, and the
request is performed again after the reset against the reset values.

.. list-table:: The acknowledge-level mutant
   :header-rows: 1
   :widths: 40 30 30

   * - testbench
     - 1.0 ns
     - 0.833 ns
   * - ``test=cfg_reset``, release 2.0's testbench
     - BENCH PASS
     - BENCH PASS
   * - ``test=cfg_reset``, renewed testbench
     - BENCH PASS
     - BENCH PASS
   * - ``cfg_reset_phase``
     - 8 errors (access before the reset returns 4)
     - 24 errors (as at 1.0 ns, and a write acknowledged with the old value survives the reset)

The testbench was renewed after release 2.0 with a correction of its generator: the stretch is applied, the
testbench checks that it was applied and that the phases cover the ``clk`` cycle, and two outcome checks from
the rules above are added. Before it was renewed, the correction was run on a copy of the testbench. There
``test=cfg_reset`` passed on release 2.0's RTL at both periods, with the ``clk_cfg`` rises spread over the
``clk`` cycle (widest gap 0.010 ns at 1.0 ns and 0.026 ns at 0.833 ns). It still passes on the mutant. Its
34 offsets per reset, 1.93 ns apart, put a reset in the mutant's window of about one ``clk_cfg`` cycle after
the access only in a few transfers, and there the outcome that the mutant gives is one that the rules allow
for that offset. ``cfg_reset_phase``
remains the run that covers fault R3.

.. _verification-release-2-1:

Release 2.1
===========

The patch of release 2.1 (``eco/release_2_1.patch``) carries the model, testbench and test changes with the
RTL, and sign-off runs them on the patched copy under ``pts_top_eco`` and ``pts_top_eco_fast``. The testbench
is the renewed one, with the phase correction above.

The model holds DROP_COUNT, TIMEOUT_COUNT and MARKER_ERRORS at 65,535 and gives REVISION 0x0000_0102.
``model/test_model.py`` gains tests around each limit and of PKT_COUNT and RESULT_COUNT wrapping, and the
limit tests fail on a model whose counters wrap (119 tests). The testbench keeps its twelve runs, and every run
reads REVISION. Its expected error counts saturate at 65,535, while PKT_COUNT and RESULT_COUNT keep their
wrapping checks. ``test=markers`` now ends with one long packet that carries a marker error in every word
between occurrences, so MARKER_ERRORS reaches 0xFFFF with errors in the cycles before, at and after the limit.
The run reads 0xFFFF while errors still arrive and after the packet closes, then asserts ``rst_cfg_n`` alone
during errors (the first read gives 0xFFFF) and ``rst_n`` with errors before and during it (the first read
gives 0). On release 2.0's RTL the run fails, MARKER_ERRORS reading 0x000B where 0xFFFF is right. The twelve
runs take 13.3 s together at 1.0 ns and 13.8 s at 0.833 ns.

Counters at their limit
-----------------------

A packet control that drops or times out a packet spends at least 73 or 328 words on it, so DROP_COUNT would
need about 4.8 million cycles and TIMEOUT_COUNT about 21.5 million to reach 0xFFFF, far beyond the testbench's
time. The limit of each counter is therefore shown as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - counter
     - top-level testbench
     - register-file bench
     - proof
   * - MARKER_ERRORS
     - to the limit and through both resets (``test=markers``)
     - to the limit, held for 300 events and more, cleared at the limit
     - holds (counter and register file)
   * - DROP_COUNT, TIMEOUT_COUNT
     - below the limit
     - as MARKER_ERRORS
     - holds (counter and register file)
   * - PKT_COUNT, RESULT_COUNT
     - below the wrap
     - through 0xFFFF to 0
     - wraps (register file)

The register-file bench (``tests/regfile``, ``make eco-regfile``, and in the simulator ``make
eco-regfile-sim``) drives the register file's five event inputs directly, in about 15 of 16 cycles and in
every cycle near 0xFFFF, with register writes beside them, and checks all five counters, CONFIG and the packet
number through the read data in every cycle. It ends with a reset at the limit with events in the same cycle.
It passes on the patched RTL in Verilator and in the simulator (70,250 cycles) and fails on release 2.0's RTL
with 1,120 errors.

The proofs (``tests/formal``, ``make eco-formal``) run SymbiYosys with ABC's PDR engine, an unbounded proof,
with a model of the clock-gate cell of their own (a latch that opens while the clock is low) and multiclock
timing. They take every count: with the hold the counter stays at 0xFFFF without reset, clears on reset,
counts up by one below the limit and keeps its value without an event, and without it wraps from 0xFFFF to 0.
A second proof states the same through the register file's read data for all five counters, so the hold set
on the wrong counter fails it. Cover tasks show that each case is reached. Each task has 120 s and the whole
run 900 s; an error, a time-out or an undecided task fails the target. On the patched RTL every task passes in
about 3 s. On release 2.0's RTL both hold proofs end in a counterexample at step 1, as they must. ``equiv``
then carries the RTL's behaviour to the netlist. The proofs and the bench hold ``scan_en`` low: in shift the
clock gate runs and a counter at 0xFFFF takes the scan data, as every register does.

Mutants of release 2.1
----------------------

The mutants check of ``pts_top_eco`` and ``pts_top_eco_fast`` draws over the patched RTL. In the default draw it
catches 29 of 30 with the extra testbench and 28 with the testbench alone, as at release 2.0 (one more proved
equivalent), and 18 of 20 in control logic (four more proved equivalent). The survivors are release 2.0's
(lines 53 and 174 of ``rtl/pts_lane.sv``, the latter caught by the extra testbench, and lines 50 and 82 of
``rtl/pts_tile.sv``, answered above). One mutant of the draw lies in the new enable: ``event_pulse`` stuck at
1 in ``event_pulse & ~full`` of TIMEOUT_COUNT, which ``test=timeout`` catches. Lines stay at 100% (636) and
branches at 98.8% (253 of 256).

``make signoff-review SEED=2`` on the two ECO configurations, on release 2.1's layout in the working build
folder (the same DEFs as the run *Release 2.1*), gave SIGNOFF PASS on both. Its draw catches 27 of 30 with the
extra testbench (26 by the testbench alone, two more proved equivalent) and 19 of 20 in control logic. The
survivors, lines 72 of ``rtl/pts_register_port.sv``, 8 of ``rtl/pts_clock_gate.sv``, 13 of ``rtl/pts_sync.sv``
and 50 of ``rtl/pts_tile.sv``, are among release 2.0's draw with seed 2 and are discussed in
:ref:`verification-review-seed-2`; none lies in the logic that release 2.1 changes.

.. _verification-release-3-0:

Release 3.0
===========

Release 2.1's patch is part of the main sources. The testbench is the one the patch gave, and the register-file
bench and the counter proofs run on the sources (``make regfile``, ``regfile-sim`` and ``formal``). Each also
runs on release 2.0's RTL, made by taking the patch back out of a copy of the sources
(``make release-2-0-source``), where it must fail as before.

The RTL of release 3.0 changes no port, register or latency, so the testbench, the model and the case files are
unchanged. What its measures add is checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - measure
     - check
     - seen to fail on
   * - sum gates (P1)
     - an assertion in ``pts_tile`` for each lane: when the lane's group gate is closed in a cycle in which the
       ``mac`` gate is open, the lane's products are zero, it has no match and no sum starts, so the registers
       hold what they would load
     - ``live`` taken out of the enable: fires in lanes 0, 4 and 12 in every tile-bench run
   * - lane 0 of tile 0 unclocked (P5)
     - an assertion that lane 0's gate closes only on a sum that the post stage masks, and a tile-bench check
       that at 16 lanes lane 0 of tile 0 is never clocked out of reset
     - the gate moved to tile 1 (assertion); the gate left open (bench check)
   * - product sums (P4)
     - ``equiv`` of both levels, and the tile bench's accumulator check of every lane that is summed
     - (a check of sign-off)
   * - data gates at the top (P3)
     - assertions in ``pts_averaging_lane`` and ``pts_result`` that each gated stage, when its valid bit lets
       it be read, equals an ungated copy kept in simulation
     - stage 3 of the head gated on ``head_valid``, and level 1 on ``level1_valid``, one cycle off each:
       both fire in every testbench run

The assertions run in every simulation of the RTL (tile bench and testbench), and the gate checks start
once a reset of two cycles or more has cleared the products. At 16 lanes lane 0 of tile 0 computes lag 0,
which is masked in every hypothesis, so the tile bench no longer compares that lane's accumulator there, and
it checks its magnitude (zero) and the partial sum as before.

Mutants of release 3.0
----------------------

In the default draw of the tile (mutants placed in ``u_tile_0`` of the top), the testbench catches 30 of 30
(three more proved equivalent) and 15 of 20 in control logic. The five control survivors are of the kinds
that earlier releases answered: a lost reset of a chain stage's valid bit (``rtl/pts_tile.sv``, line 208,
twice), ``bc_valid_q`` stuck at 1 and the value after its reset stuck at 1 (lines 48 and 50), and a lane's
``broadcast_valid`` stuck at 1 in its match (``rtl/pts_lane.sv``, line 84). The last now also opens the
group's sum gate. The broadcast is invalid only after the last operand of a search, and the runs that this
mutant passes show that what it lets in reaches the accumulator after the post stage has read the sum, and
that the next start clears it.

At the top (mutants placed over the whole design, the tiles as RTL), the default draw catches 29 of 30 with the
extra testbench (28 by the testbench alone) and 18 of 20 in control logic (three more proved equivalent). The
survivor of all logic is a bit of the first root step's comparison stuck at 1 (``rtl/pts_lane.sv``, line 54,
in lane 3 of tile 7), a root step that release 3.0 leaves as it was; no run was added for it. Both control
survivors lie in the new sum gates of ``rtl/pts_tile.sv``, line 152, and change power alone:

* ``sum_active[3]`` of tile 5 stuck at 1 keeps that group's gate open, and its registers then load zero products
  and add zero while the ``mac`` clock is stopped. No port shows it. The tile bench now checks that a group's
  sum clock never runs while its ``mac`` clock is stopped, and fails on this mutant.
* ``mac_enable`` stuck at 1 in the enable of tile 6 opens the gate only when a match, ``live`` or ``start`` is
  set while the ``mac`` clock is stopped. ``valid_at`` holds the ``mac`` clock for the cycles in which those
  flags fall after the last operand, so from any reset on the mutant clocks the same edges as the design. It
  differs only from an unreset power-up state, so no test can catch it.

Review draw with seed 2
-----------------------

``make signoff-review SEED=2`` on release 3.0's layouts in the working build folder, whose DEFs have the same
checksums as those of the run *Release 3.0*, gave SIGNOFF PASS on all four configurations. The tiles' runs
were made first, and the tops' were made again after the tiles' default runs in that folder passed, since the
top's ``levels`` check reads them. The draw catches 27 of 30 in the tile (16 of 20 in control logic) and 27 of
30 at the top with the extra testbench (26 by the testbench alone, 19 of 20 in control logic).

Five of the tile's seven survivors lie in release 3.0's gates and change power alone: ``sum_enable[2]`` stuck at
1, the match OR of group 0 stuck at 1, ``lane_match[11]`` inverted in group 2's OR (lane 11 matches only where
lane 8 does), lane 0's gate enable stuck at 1 and ``lane_zero_masked`` stuck at 0. The tile bench now checks
each group's sum clock against its lanes' matches and fails on the first three, and its check that lane 0 of
tile 0 stays unclocked fails on the other two. The sixth, ``post_enable`` stuck at 1, fails the tile bench's
post-processing clock check. The seventh, lane 9's mask stuck at 0, changes nothing at 16 lanes, where that
lane is never masked. The top's survivors (a reset of the register port's acknowledge synchronizer, the
synchronizer's reset, a test enable stuck at 1 and the tile's ``bc_valid_q`` reset value) lie outside the
logic that release 3.0 changes.

Release 4.0
===========

Release 4.0 lays out release 3.0's RTL again, so the RTL, the testbench, the model, the case files and the
benches are those of release 3.0, and its RTL freeze (commit f5ff203) stands. Sign-off ran the testbench at both
grades on the RTL and on both levels' synthesized and final netlists, coverage, the mutants check on the
default draw, ``equiv`` and ``rtl`` on the new layouts, first in the whole runs that recorded the figures and
then in the release run. Coverage is 100% of lines at both levels, and 97.2% (tile) and 98.8% (top) of
branches. The default draw is the same as release 3.0's, on the same RTL, and gave the same counts: 30 of 30
and 15 of 20 in the tile, and at the top 28 of 30 and 18 of 20 by the testbench alone in the release run, 29
of 30 with the extra testbench in the whole runs. No survivor is new. ``make signoff-review SEED=2`` gave
SIGNOFF PASS on the four configurations, with 27 of 30 and 16 of 20 in the tile and 27 of 30 and 19 of 20 at
the top, the counts of release 3.0's draw with seed 2.

The project's checks that the new layout touches, and their failing cases:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - check
     - what it holds
     - seen to fail on
   * - M6 band tracks (``make floorplan-check``, ``floorplan-check-top``, ``floorplan-check-abstract``)
     - each band holds at least a third of the M6 tracks over its row, rounded up, in whole pitches, and the
       band is the one that the rule gives
     - a band of the row's middle third in microns, which holds 379 of 1,139 (``floorplan-case``,
       ``floorplan-case-top``)
   * - pin plan (``make abstract-compare``)
     - both abstracts keep release 3.0's pin names, edges, layers and order, and equal release 4.0's own
       summaries shape for shape
     - a pin moved to another edge, two pins swapped, one shape moved (``abstract-compare-case``)
   * - area breakdown (``make area-breakdown``)
     - every cell is counted once, and units, kinds and regions add up to the totals
     - a DEF with an unknown master (``area-breakdown-case``)
   * - power on another tile's activity (``make power-tile``)
     - the sign-off power check on a copy of the tile's configuration with the bench instance changed
     - a tile index that the top does not hold, a missing final DEF, and a report without the figure, each
       tried once by hand

The scan shift simulation passed through every chain of both levels (four tile chains of 1,101 and 1,102
flip-flops, the top's chains of 9,389 to 9,396 and 52 cells), the four-state reset simulation passed, and the
Vt mix holds at both levels. Flat timing and the hold classes passed in the release run.

Release 4.1
===========

Release 4.1 builds release 4.0's sources again with one change to the hand-off: each level's Vt-mix report is
held to whether its flow ran Vt recovery. The RTL, the testbench, the model, the case files, the benches, the
constraints and the layout settings are release 4.0's, and release 3.0's RTL freeze (commit f5ff203) stands.
The release run rebuilt release 4.0's layouts: the tile's and the top's abstracts equal release 4.0's
summaries shape for shape (``make abstract-compare``), and the tile's Vt recovery returned the same 1,298 cells
to RVT.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - check
     - what it holds
     - seen to fail on
   * - Vt-mix report (``scripts/vt_report_check.py``, in ``make handoff``)
     - every line of a level's report parses; a level that kept its database from before Vt recovery reports
       that database's shares by Vt and leakage at TT beside the final layout's, and does not say that no
       recovery ran; a level without recovery says that its figures hold before and after
     - release 4.0's tile report for a level that kept that database, a report without its leakage before
       recovery, and one with a line that does not parse (``vt-report-case``, in CI and ``make signoff``);
       release 4.0's report passes for a level without recovery

In the release run, sign-off ran the testbench at both grades on the RTL and on both levels' synthesized and
final netlists, coverage, the mutants check on the default draw, ``equiv`` and ``rtl``, with release 4.0's
results: coverage 100% of lines at both levels and 97.2% (tile) and 98.8% (top) of branches, 30 of 30 and 15
of 20 mutants in the tile, and 28 of 30 and 18 of 20 at the top by the testbench alone. The project's checks
passed with release 4.0's figures: scan shift through every chain (tile 1,101 and 1,102 flip-flops, top 9,389,
9,396 and 52), the four-state reset, the Vt mix of both levels, flat timing at both grades and the hold
classes. ``make signoff-review`` with another seed was not run on these layouts.
