.. _releases:

Releases
########

A release of Breithorn-PTS is a signed-off state of the design, recorded by its commit and by the run record
of the ``make signoff`` that built it from a clean checkout. ``make release-rebuild RELEASE=N`` rebuilds release
N from its commit in ``build/releases/N/``. The sections below, newest first, give what each release changed
and its figures, each from the run record that it names.

.. _releases-4-1:

Release 4.1
===========

Release 4.1 (commit 475cd02) is release 4.0's design with a hand-off whose Vt-mix reports say what each
level's flow ran. Since release 4.0 the tile's flow runs a Vt recovery stage, but the tile's report gave the
leakage at TT of the final layout only and said that no recovery ran. The hand-off now measures the tile's
database from before recovery with the same scripts and writes its shares by Vt and its leakage at TT beside
the final layout's; the top's flow runs none, and its report says so. ``scripts/vt_report_check.py`` stops the
hand-off on a report that lacks the figures of what its level ran. One ``make signoff THREADS=7`` from a clean
checkout of that commit, with an empty build folder, rebuilt release 4.0's layouts and gave SIGNOFF PASS with
the release bars on the four configurations (run record *Release 4.1*, ``runs/release_4_1.rst``).

.. list-table:: The tile's Vt recovery, from its hand-off report in the run *Release 4.1*
   :header-rows: 1

   * - ``pts_tile``
     - before Vt recovery
     - after (hand-off)
   * - RVT, LVT, SLVT share of cells
     - 61.3%, 27.2%, 11.5%
     - 65.5%, 27.2%, 7.3%
   * - leakage at TT
     - 45.8 µW
     - 36.8 µW (−9.0 µW, −19.7%)

The specification, the interface and the integration notes were corrected in the same release: the packet
spacing bound (2P ≥ L + 4,097), that ``res_valid`` and ``res_drop`` never come in the same cycle, the origin of
``search_cycles`` for a packet closed by the time-out, and six gaps (the close word's marker, reset counted in
clock edges, the register-port handshake time, requests during ``rst_cfg_n``, the tile's chain between searches
and the tile's reset length). The RTL already did what the corrected text says.

.. _releases-4-0:

Release 4.0
===========

Release 4.0 (commit 7ecb000) is an area recovery of both levels with release 3.0's function, ports, register
map, clocks, port budgets and power goals. The specification's limits add a die-area goal of at most
8,000 µm² for the tile and 94,000 µm² for the top. One ``make signoff THREADS=7`` from a clean checkout of that
commit, with an empty build folder, gave SIGNOFF PASS with the release bars on the four configurations and
passed every one of the project's own checks (run record *Release 4.0*, ``runs/release_4_0.rst``).

An area breakdown of release 3.0 (``make area-breakdown``, ``doc/plan.rst``, section *Release 4.0*) came
first. The lanes hold 94% of the tile, and the top is set by the tiles and the dimensions around them, since
its own cells fill 12% of the spine's rows. The measures:

* The tile's outline is derived again by the outline rule from release 3.0's frozen area, 109.674 × 72.900 µm
  (7,995.2 µm², 56%), against release 2.0's 112.806 × 75.060 µm.
* The top's channels go from 10 to 5.4 µm, its west and east margins from 8 to 4 µm and its north and south
  margins from 4 to 2.16 µm, each to the need that sets it. The spine stays at 40 µm, set by the SRAM column.
  The top is 462.896 × 190.120 µm, 88,006 µm², against 98,510 µm².
* The M6 bands are laid on whole track pitches, so that each holds a third of the tracks over its row, which
  the middle third in microns no longer did on the new outline (the design review's X1).
* The tile's flow gains a Vt recovery stage after its ECO stage, which returned 1,298 cells to RVT, and the
  tile's leakage at TT fell from 47.7 to 36.8 µW.

The pins keep their names, edges, layers and order, and their coordinates change, so a chip planned with
release 3.0 places the block again. ``make abstract-compare`` holds both abstracts to release 3.0's pin plan
and to release 4.0's own, both kept as summaries in ``tests/cases/abstracts``. Of release 3.0's open items,
the tile's setup slack at 1.2 GHz (+9.3 ps, now +13.4 ps) and its leakage are closed, and the tile-3 figure
rebuilds from committed files with ``make power-tile``. The power of both levels rose a little
(tile 7.08 to 7.13 mW, top 76.07 to 76.49 mW at 1.0 GHz), and both goals hold. The figures are in the README's
targets table and in the run record.

.. _releases-3-0:

Release 3.0
===========

Release 3.0 (commit 1adc605) is a power recovery of both levels. On the testbench's workload the tile draws 12%
less and the top 11% less than in release 2.1. One ``make signoff THREADS=7`` from a clean checkout of that
commit, with an empty build folder, built both levels to GDS and the hand-off views and gave SIGNOFF PASS with
the release bars on ``pts_tile``, ``pts_tile_fast``, ``pts_top`` and ``pts_top_fast``, the power goals
included, together with every one of the project's own checks: 24 of 24 steps in 112 minutes (run record
*Release 3.0*, ``runs/release_3_0.rst``).

Release 3.0 keeps release 2.1's function and register map (REVISION 0x0000_0102), release 2.0's outlines,
pins, pin order, M6 bands and abstracts, and both clock grades, so a chip planned with release 2.0 takes it
unchanged. Release 2.1's patch is now part of the sources, and ``eco/release_2_1.patch`` stays as the record.
The specification adds a power goal on the testbench's workload run at TT for each configuration.

A breakdown of release 2.1's power by kind and unit (``scripts/power_breakdown.py``, ``make power-breakdown``)
came first. Sign-off takes the tile's power on tile 0's activity, where every lane matches in nearly every
search cycle, and the top counts all eight tiles at that figure, so the measures had to save power in lanes
that work all the time. They are, in ``doc/plan.rst``, section *Release 3.0*:

* P4: each lane registers the real and imaginary parts of its product (two 13-bit sums) instead of the four
  partial products, 352 fewer flip-flops in the tile; 0.98 mW less on tile 0.
* P2: the tile's clock tree is built of BUFx4 to BUFx8; 0.15 mW less.
* P1: a clock gate for each group of four lanes runs the products and accumulators only while a lane of the
  group matches. It costs tile 0 0.14 mW and saves 0.41 mW in tile 3, where half the lanes' operands do not
  match.
* P5: lane 0 of tile 0 computes lag 0, which is masked in every hypothesis at 16 lanes, and stays unclocked;
  0.14 mW less on tile 0, nothing elsewhere. The top counts it eight times.
* P3: clock gates on the valid bits of the averaging lanes' head pipeline and the result path's tree.

Each new gate has an RTL assertion that what it holds back is never read (or that its registers hold what
they would load), seen to fire on a moved enable (``doc/verification.rst``, section *Release 3.0*). Two
reviews (``doc/design_review.rst``, section *Release 3.0*) worked the measures through, and the first
one's finding that tile 0 sets the figure led to P4 and P5. The synthesized tile shrank from 4,516.1 µm² to
4,259.2 µm² (flip-flops counted as scan flip-flops), so release 2.0's outline stands. The top's figure counts
tile 0 eight times and lies an estimated 7 to 10 mW above what the eight tiles draw together.

Every figure below comes from the run *Release 3.0* (``runs/release_3_0.rst``) at commit 1adc605, and those
of releases 2.0 and 2.1 from their runs. Figures through the tile's views or the SRAM's typical-only view are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit or goal
     - release 2.0 / 2.1, 1.0 / 1.2 GHz
     - release 3.0, 1.0 / 1.2 GHz
   * - power of ``pts_tile`` at TT, workload run
     - 7.25 / 8.65 mW
     - 8.06 / 9.62 mW
     - 7.08 / 8.44 mW
   * - power of ``pts_top`` at TT, workload run
     - 78.5 / 93.6 mW
     - 85.3 / 101.8 mW
     - 76.07 / 90.74 mW, of which tiles 56.6 / 67.5 mW and SRAMs 15.6 / 18.6 mW (estimate)
   * - setup at SS, 5% OCV, ``func``, tile
     - slack at least 0
     - +75.2 / +14.8 ps
     - +101.0 / +9.3 ps
   * - setup at SS, 5% OCV, ``func``, top
     - slack at least 0
     - +221.3 / +54.3 ps (2.0), +199.4 / +32.4 ps (2.1) (estimate)
     - +228.1 / +61.1 ps (estimate)
   * - hold at FF, both modes, tile and top
     - slack at least 0
     - +10.6 ps, +10.8 ps (estimate)
     - +10.6 ps, +10.7 ps (estimate)
   * - flat timing of both levels, setup at SS and hold at FF
     - slack at least 0
     - setup +171.3 / +10.7 ps, hold +9.5 ps
     - setup +172.1 / +5.1 ps, hold +9.7 ps
   * - static IR drop, worse rail, tile and top
     - 1% and 2%
     - 0.53% / 0.63%, 1.45% / 1.73% (estimate)
     - 0.54% / 0.65%, 1.28% / 1.52% (estimate)
   * - ``clk`` insertion delay at SS, tile and top
     -
     - 286.9 ps, 401.9 ps
     - 246.4 ps, 364.1 ps
   * - clock and hold buffers, tile and top
     -
     - 240 and 570, 190 and 1,756
     - 306 and 630, 217 and 1,924
   * - Vt mix (RVT at least 30%, SLVT at most 32%), tile and top
     -
     - 66.9% / 9.7%, 81.5% / 8.8%
     - 60.9% / 12.5%, 82.0% / 8.5%
   * - leakage at TT, tile and top's own cells
     -
     - 39.1 µW, 17.0 µW
     - 47.7 µW, 17.2 µW
   * - synthesized cells of the tile, die area
     - die at most 8,468 µm²
     - 29,189, 8,467.2 µm²
     - 28,126, 8,467.2 µm²
   * - mutants caught, all and control, tile and top
     - 85%, 70%
     - 100%, 75%; 96.7%, 90%
     - 100%, 75%; 93.3% by the testbench alone (96.7% with the extra testbench in the whole runs that
       recorded the figures), 90%
   * - search cycles
     - at most 4,160
     - 4,135
     - 4,135

``make handoff`` writes release 3.0's views of both levels at both grades to ``build/handoff/``, and
``make abstract-compare`` holds both abstracts to release 2.0's, kept as summaries in ``tests/cases/abstracts``.
The clock insertion delays changed, and the integration notes give the new ones.

.. _releases-2-1:

Release 2.1
===========

Release 2.1 (commit 4a9b3e4) changes two things in the register map of release 2.0 (``doc/interface.rst``, section *Error
counters*). DROP_COUNT, TIMEOUT_COUNT and MARKER_ERRORS hold at 0xFFFF instead of wrapping, so software can
tell a count that reached the limit from a small one. ``rst_n`` still clears them and ``rst_cfg_n`` still keeps
them. PKT_COUNT and RESULT_COUNT still wrap, and REVISION reads 0x0000_0102. Ports, pins, budgets, clocks,
reset rules, scan chains and the tiles are those of release 2.0.

The change reaches silicon whose base layers are made, so it is a metal-only ECO on release 2.0's final top,
which ``make signoff`` builds unchanged first. Release 2.0's RTL, testbench, constraints and scripts stay as they
are. The RTL, model and test changes are one patch, ``eco/release_2_1.patch``, which make applies to a copy of
the sources and synthesizes there. A map (``flow/pts_top/eco_release_2_1.tcl``, given as a table in
``doc/plan.rst``, section *Release 2.1*) puts the change onto ten of the top's spares and five moved pins: per
error counter a NOR2 that forms count = 0xFFFF from two nets that the incrementer already has, and a NAND2 and
an AO22 (or an inverter and a NOR2) that gate the clock gate's enable; for REVISION one AO22, and an AND4 pin
moved onto its neighbour's net. ``flow/eco_spares.tcl`` cuts the spares' ties, connects the map's pins, routes
only the touched nets, on M2 to M4, and times both grades before and after. No cell is added, removed, moved
or resized. The review of the change before the patch (``doc/design_review.rst``, section *Release 2.1*) moved
the gating beside the clock gates, where its first place would have missed 833 ps.

.. image:: ../runs/pts_top_release_2_1_eco.png
   :alt: release 2.1's wiring beside the register file: the final M1 to M4 and vias in grey, what the change added in red, what it removed in blue

The ECO has two sign-off configurations of its own, ``pts_top_eco`` (1.0 GHz) and ``pts_top_eco_fast``
(1.2 GHz), which include the top's locked limits unchanged, take the tile's runs as their ``levels`` input,
and hold the result to a ``[frozen]`` table against release 2.0's final DEF: ports, pins, pin order, outline,
placement, base layers and clock tree kept, and V4 to V9, M5 to M9 and the pad layer unchanged. The masks
that change are V1, M2, V2, M3, V3 and M4.

Every figure below comes from the run *Release 2.1* (``runs/release_2_1.rst``) at commit 4a9b3e4. The table
gives the top's figures where release 2.1 differs from release 2.0 and the ECO's own targets; every other
figure is release 2.0's below. Figures through the tile's views or the SRAM's typical-only view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - target
     - limit or goal
     - release 2.0, 1.0 / 1.2 GHz
     - release 2.1, 1.0 / 1.2 GHz
   * - setup at SS, 5% OCV, ``func``
     - slack at least 0
     - +221.3 ps / +54.3 ps (estimate)
     - +199.4 ps / +32.4 ps (estimate), TIMEOUT_COUNT's new enable path
   * - hold at FF, both modes
     - slack at least 0
     - +10.8 ps (estimate)
     - +10.8 ps (estimate)
   * - flat timing of both levels
     - slack at least 0
     - setup +171.3 / +10.7 ps, hold +9.5 ps
     - the same
   * - static IR drop, worse rail
     - 2%
     - 1.45% / 1.73% (estimate)
     - 1.45% / 1.73% (estimate)
   * - power at TT on the workload run
     -
     - 85.3 mW / 101.8 mW
     - 85.3 mW / 101.8 mW
   * - cells added, removed, moved, resized
     - 0 each
     -
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 48
     -
     - 44: 24 that the change touches, 19 tie nets, 1 moved by the router
   * - spares used, spares left
     -
     - 150 free
     - 10 used, 140 free (39 INV, 28 NAND2, 26 NOR2, 17 AO22, 30 scan flip-flops)
   * - mutants caught, all and control
     - 85%, 70%
     - 96.7%, 90% (the testbench alone 93.3%, 90%)
     - 93.3%, 90% by the testbench alone in the release run, 96.7% with the extra testbench in the whole runs
       that recorded the figures; the new enable's mutant caught
   * - REVISION
     -
     - 0x0000_0101
     - 0x0000_0102

Each error counter's hold is shown at its limit: MARKER_ERRORS by the testbench (``test=markers`` takes it to
0xFFFF and through both resets), all three by a bench of the register file and by proofs on the counter and
the register file, since DROP_COUNT and TIMEOUT_COUNT need millions of cycles to reach 0xFFFF
(``doc/verification.rst``, section *Release 2.1*). ``equiv`` proves the ECO's netlist equal to the patched RTL
as synthesized. ``make handoff`` also writes release 2.1's top views at both grades to
``build/handoff/release_2_1``; their abstract equals release 2.0's pins and bands, and a pin moved in a copy
fails that comparison.

``make signoff-review SEED=2`` now covers the six configurations. On the two ECO configurations, on release
2.1's layout in the working build folder, whose DEFs are those of the clean run, it gave SIGNOFF PASS on both;
its survivors are among release 2.0's draw with seed 2, and none lies in the changed logic
(``doc/verification.rst``). Release 2.0's four configurations were reviewed with seed 2 at release 2.0, on
the layouts that this run repeated.

.. _releases-2-0:

Release 2.0
===========

Release 2.0 (commit cf5fe7d) runs release 1.1's function with a ``clk`` of 833 ps (1.2 GHz), so that a search's result
(4,135 cycles) is out 3.4 µs after the packet closes. Ports, the register map, budgets in nanoseconds, resets
and the pins' edges and order are those of release 1.1 (``doc/plan.rst``, section *Release 2.0*). One layout
of each level is judged at both grades: ``pts_tile`` and ``pts_top`` at 1.0 GHz, ``pts_tile_fast`` and
``pts_top_fast`` at 1.2 GHz. The RTL answers each path that 833 ps breaks: four registered partial products
and a carry-save accumulate on a prefix adder in the lanes (still one operand a cycle), one root digit a stage,
a tile adder tree in quarters, and prefix adders at the top. The lane's magnitude leaves at cycle 11, the
result latency is 20 cycles and a search 4,135 cycles. Both levels carry spare cells for metal-only changes
(``doc/integration.rst``). The tile's outline was fixed from its own synthesis at the RTL freeze, 1.5:1 at 56%,
and the locked limits of both tile configurations carry it.

The top's hold margin is set by path class from measured figures (``doc/plan.rst``, section *Tile port
budgets*): the tile's 10 ps, and 12 ps on port paths, in place of 25 ps. It took the top's hold buffers from 3,538
to 1,756.

Every figure below comes from the run *Release 2.0* (``runs/release_2_0.rst``) at commit cf5fe7d. Figures
through the tile's views, the SRAM's typical-only view or the assumed supply feed points are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit
     - ``pts_tile``, 1.0 / 1.2 GHz
     - ``pts_top``, 1.0 / 1.2 GHz
   * - setup at SS, 5% OCV, ``func``
     - slack at least 0
     - +75.2 ps / +14.8 ps
     - +221.3 ps / +54.3 ps (estimate)
   * - setup at SS, ``shift`` (100 MHz)
     - slack at least 0
     - +2,673.7 ps
     - +380.9 ps / +213.9 ps (estimate)
   * - hold at FF, both modes
     - slack at least 0
     - +10.6 ps
     - +10.8 ps (estimate)
   * - flat timing of both levels, setup at SS and hold at FF, both modes
     - slack at least 0
     -
     - +171.3 ps / +10.7 ps setup and +9.5 ps hold, inside a tile;
       across tile boundaries +282.8 ps / +182.6 ps setup in ``func``, +3,382.0 ps in ``shift``, +59.5 ps hold
   * - hold at FF of every top endpoint, own and flat, flow's and sign-off's parasitics
     - slack at least 0, class margin
     -
     - pass, worst +10.8 ps, and every endpoint at its class margin in the flow's own timing
   * - static IR drop, worse rail
     - 1% tile, 2% top
     - 0.53% / 0.63%
     - 1.45% / 1.73% (estimate)
   * - Vt mix, SLVT and RVT share of cells
     - at most 32%, at least 30%
     - 9.7%, 66.9%
     - 8.8%, 81.5%
   * - leakage at TT, before and after Vt recovery
     -
     - 39.1 µW (no recovery needed)
     - 17.0 µW own cells (no recovery needed)
   * - power at TT on the workload run
     -
     - 8.06 mW / 9.62 mW
     - 85.3 mW / 101.8 mW, 80.1 / 95.6 mW of it in tiles and SRAMs (estimate)
   * - ``search_cycles`` (testbench ``test=workload``)
     - at most 4,160
     - 4,135
     - 4,135
   * - result latency after the last operand
     - at most 40 cycles
     -
     - 20 cycles (RTL assertion)
   * - cells after synthesis, flip-flops
     - estimates 28,000 and 12,000
     - 29,189, 4,767
     - 7,691 own, 2,373; 241,164 cells with the tiles
   * - cells placed, taps and fill aside, and their area
     -
     - 31,731, 4,759.7 µm²
     - 15,551 own (1,756 hold buffers), 1,995.6 µm²
   * - die
     - tile 1.5:1 at 56%, at most 8,468 µm²
     - 112.806 × 75.060 µm (8,467.2 µm²)
     - 497.224 × 198.120 µm
   * - ``clk`` insertion delay at SS, clock-pin slew at TT
     - slew 60 ps
     - 286.9 ps, 26.6 ps
     - 401.9 ps, 25.5 ps
   * - global-route overflow, routing and DRC violations
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - line and branch coverage
     - 90%, 90%
     - 100%, 97.0%
     - 100%, 98.8%
   * - mutants caught, all and control
     - 85%, 70%
     - 100%, 75%
     - 96.7%, 90% (the testbench alone 93.3%, 90%)
   * - scan chains, flip-flops in each
     -
     - 1,191, 1,192, 1,192, 1,192
     - 10,109, 10,116, 10,116, 10,116 and 52


Sign-off verdicts: ``pts_tile`` SIGNOFF PASS (27 checks) and ``pts_tile_fast`` SIGNOFF PASS (27 checks), the
die-area goal included; ``pts_top`` SIGNOFF PASS (29 checks) and ``pts_top_fast`` SIGNOFF PASS (29 checks),
each with the tile's ``levels`` check. With the release bars: SIGNOFF PASS at all four, with 28 checks at each tile and 30 at each top, ``record`` included. The project's own checks passed:
floorplan and bands of both levels and both abstracts, scan shift through every chain, the four-state reset,
the Vt mix with leakage at TT, flat timing of both levels at both grades and in both modes, and the hold
classes of the top (``make hold-classes``).

``make signoff-review SEED=2``, the sign-off command on the four configurations with another draw of DRC
windows and mutants, gave SIGNOFF PASS on all four on the same layouts. Its survivors are answered in
``doc/verification.rst`` (section *Review draw with seed 2*): one, a Gb tail adder's negative limit, by the
extra testbench run ``negative_saturation`` added after the release, and eight as changing nothing at the
ports.

The hand-off set is built, not committed: ``make handoff`` writes both levels to ``build/handoff/`` (GDS,
abstract, Liberty at SS, TT and FF, layout and simulation netlists, SPEF for each RC corner, the timer's SDC of
each mode, clock grade and corner, the Vt-mix report and a MANIFEST). ``doc/integration.rst`` describes it.

.. _releases-1-1:

Release 1.1
===========

Release 1.1 (commit f8530e7) adds two read-only registers to the top. OCCURRENCES (0x09) gives the Ga and Gb occurrence counts
that were averaged into the spans of the latest result, and that result's packet number, so that the channel
estimator can scale its noise estimate. REVISION (0x0A) reads 0x0000_0101, where release 1.0 reads 0. Ports,
pins, budgets, clocks, reset rules and the tiles are those of release 1.0 (``doc/interface.rst``, section
*Occurrence counts*).

The change was made as a functional ECO on release 1.0's final top, which release 1.1's ``make signoff`` builds
unchanged first. At release 1.1's commit the RTL, model, testbench and case files of the change are one patch
(``eco/release_1_1.patch``) that make applies to a copy of the sources; since release 2.0 they are part of the
main line. The patched top is synthesized, its changed endpoints and new cones are
found by comparing the two netlists (with proofs by z3), and an ECO script builds the cones into release 1.0's
routed database with every start cell locked, sweeps the replaced logic, adds the 80 new flip-flops to the
``clk`` tree and the scan chains, and routes only the touched nets. Release 1.0's timing stage then repairs
the new logic (``doc/plan.rst``, section *Release 1.1*). Its own sign-off configuration,
``signoff/pts_top_eco.toml`` at release 1.1's commit, holds the result to release 1.0's limits and to a ``[frozen]`` table against
release 1.0's layout.

Every figure below comes from the run *Release 1.1* (``runs/release_1_1.rst``), one ``make signoff`` from a
clean checkout at commit 89f79f5, which rebuilt release 1.0 with the same figures and then release 1.1 (the clone
was brought to 0c8632e, a change of release 1.1's floorplan check only, before its release 1.1 steps). The
table gives the top's figures where the two releases differ; the tile and every other figure are those of
release 1.0 below. Figures that pass through the tile's views, the SRAM's typical-only view or the assumed
supply feed points are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - target
     - limit
     - ``pts_top`` release 1.0
     - ``pts_top`` release 1.1
   * - setup at SS, 5% OCV, ``func`` and ``shift``
     - slack at least 0
     - +91.6 ps, +239.0 ps (estimate)
     - +66.2 ps, +66.2 ps (estimate), both on the register-port path into ``read_hold``
   * - hold at FF, both modes
     - slack at least 0
     - +28.3 ps (estimate)
     - +28.3 ps (estimate)
   * - flat timing across tile boundaries, setup in ``func`` and ``shift``, hold
     - slack at least 0
     - +260.7 ps, +4,066.5 ps, +44.6 ps
     - +259.6 ps, +3,982.5 ps, +43.6 ps (inside a tile +23.5 ps and +9.4 ps, as before)
   * - static IR drop, VDD and VSS
     - 2%
     - 1.65%, 1.56% (estimate)
     - 1.65%, 1.56% (estimate)
   * - Vt mix, SLVT and RVT share of the top's cells
     - at most 32%, at least 30%
     - 5.5%, 88.5%
     - 5.3%, 88.8%
   * - leakage of the top's own cells at TT
     -
     - 11.1 µW
     - 11.1 µW
   * - registers, cells after synthesis
     - cells about 12,000
     - 2,293, 7,148
     - 2,373, 7,156
   * - cells placed, taps and fill aside, and their area
     -
     - 18,342, 2,138.7 µm²
     - 18,993, 2,213.3 µm²
   * - wire length
     -
     - 154,497 µm
     - 169,407 µm
   * - clock-pin slew at TT, skew of the ``clk`` port registers at SS
     - 60 ps, 50 ps
     - 31.8 ps, 13.5 ps
     - 48.7 ps (at a new bank count register), 9.6 ps
   * - scan chains, flip-flops in each
     -
     - 7,033, 7,032, 7,032, 7,032 and 52
     - 7,053, 7,052, 7,052, 7,052 and 52
   * - branch coverage, mutants caught (all, control)
     - 90%; 85%, 70%
     - 98.7%; 96.7%, 90%
     - 98.8%; 96.7%, 90%
   * - power at TT on the workload run
     -
     - 71.5 mW (estimate)
     - 71.6 mW (estimate)
   * - frozen figures against release 1.0: cells added, removed, moved, resized, nets rerouted
     - at most 1,250, 250, 0, 0, 2,500 (goals)
     -
     - 853, 202, 0, 0, 1,585

The search cycle count (4,132), line coverage (100%) and the die are those of release 1.0. Release 1.1 is
routed without a violation and passes DRC and LVS as release 1.0 does.

Sign-off verdicts of that run (26 steps passed in 128 minutes): ``pts_tile`` and ``pts_top`` SIGNOFF PASS
with 27 and 29 checks and with their release bars, as in release 1.0; ``pts_top_eco`` SIGNOFF PASS with 30
checks, ``frozen``, ``levels`` and the goals on its frozen figures included, and SIGNOFF PASS with the release
bars (31 checks, ``record`` included). A second run of the sign-off command on ``pts_top_eco`` with seed 2
(another draw of DRC windows and mutants) on the same layout gave SIGNOFF PASS with 31 checks.

At release 1.1's commit ``make handoff-eco`` writes release 1.1's hand-off set to
``build/handoff/release_1_1/pts_top/``. Its abstract
equals release 1.0's in size, pins and obstructions, so a chip floorplanned with release 1.0 takes it
unchanged.

.. _releases-1-0:

Release 1.0
===========

Release 1.0 is the layout of both levels that ``make signoff`` built from a clean checkout at commit 6784604,
with the ECO stage, the sign-off command's whole run and its release bars at each level, the project's own
checks and the hand-off views (run record *Release 1.0*, ``runs/release_1_0.rst``). Every figure below comes
from that run. The run *Release 1.1* rebuilt release 1.0 from a clean checkout at commit 89f79f5 with every
figure in ``runs/signoff.csv`` equal and the same verdicts, and so did the rebuild of release 1.1 from its
commit (``runs/release_1_1_rebuild.rst``). Figures that pass through the tile's views, the SRAM's typical-only view or the assumed
supply feed points are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - limit
     - ``pts_tile``
     - ``pts_top``
   * - setup at SS, 0.63 V, 100 °C, 5% OCV, ``func`` and ``shift``
     - slack at least 0
     - +26.6 ps, +2,766.3 ps
     - +91.6 ps, +239.0 ps (estimate)
   * - hold at FF, 0.77 V, 0 °C, ``func`` and ``shift``
     - slack at least 0
     - +10.0 ps, +10.0 ps
     - +28.3 ps, +28.3 ps (estimate)
   * - flat timing of both levels, setup at SS and hold at FF, both modes
     - slack at least 0
     -
     - +23.5 ps, +9.4 ps (inside a tile)
   * - static IR drop, VDD and VSS
     - 1% tile, 2% top
     - 0.93%, 0.92%
     - 1.65%, 1.56% (at the assumed feed points, estimate)
   * - Vt mix, SLVT and RVT share of cells
     - at most 32%, at least 30%
     - 9.7%, 65.2%
     - 5.5%, 88.5%
   * - leakage at TT, before and after Vt recovery
     -
     - 24.6 µW, 24.6 µW (no recovery needed)
     - 11.1 µW own cells, the same (no recovery needed)
   * - ``search_cycles`` (testbench ``test=workload``)
     - at most 4,160
     - 4,132
     - 4,132
   * - result latency after the last operand
     - at most 40 cycles
     - 17 cycles (RTL assertion)
     -
   * - cells after synthesis
     - estimates 28,000 and 12,000
     - 24,305
     - 7,148 own; the eight tiles add 194,440
   * - cells placed, taps and fill aside
     -
     - 25,529
     - 18,342 own
   * - die
     - tile 1.5:1 at 56%, at most 6,820 µm²
     - 101.034 × 67.500 µm (6,819.8 µm²)
     - 450.136 × 183.000 µm
   * - global-route overflow, routing and DRC violations
     - none beyond a stock block's
     - 0, 0, 0
     - 0, 0, 0
   * - line and branch coverage
     - 90%, 90%
     - 100%, 96.0%
     - 100%, 98.7%
   * - mutants caught, all and control
     - 85%, 70%
     - 96.7%, 75%
     - 96.7%, 90%
   * - power at TT on the workload run
     -
     - 6.36 mW
     - 71.5 mW, 66.5 mW of it in tiles and SRAMs (estimate)

Sign-off verdicts of that run: ``pts_tile`` SIGNOFF PASS with 27 checks, the outline goal included, and
SIGNOFF PASS with the release bars (28 checks, ``record`` included); ``pts_top`` SIGNOFF PASS with 29 checks,
the tile's ``levels`` check included, and SIGNOFF PASS with the release bars (30 checks). A second run of the
sign-off command with seed 2 (another draw of DRC windows and mutants) gave SIGNOFF PASS at both levels
(``runs/release_1_0.rst``).

The hand-off set is built, not committed: ``make handoff`` writes it to ``build/handoff/`` (GDS, abstract,
Liberty at SS, TT and FF, the layout and simulation netlists, SPEF for each RC corner, the timer's SDC of each
mode, clock grade and corner, the Vt-mix report and a MANIFEST for each level). ``doc/integration.rst``
describes it.
