Release 1.1
===========

Release 1.1 adds OCCURRENCES (0x09) and REVISION (0x0A) to the top as a functional ECO on release 1.0's final
top (specification section *Release 1.1*). ``make signoff SIGNOFF_RECORD=1`` ran on a fresh clone with an
empty ``build/`` and eight threads, from commit 89f79f5. It rebuilt release 1.0 as before, then release 1.1:
the patch applied to a copy of the sources, their top synthesized, the cone list, the functional ECO, the
timing stage, the variant's GDS, its hand-off set, the sign-off command's whole run on ``pts_top_eco``, the
project's checks on its layout and sources, and the release bars. While release 1.0 was signed off, the
clone was brought to commit 0c8632e, which changes only the inputs of release 1.1's floorplan check, so no
input of either layout changed. It took 128 minutes. The run wrote release 1.1's hand-off set with ``make
handoff-eco``; since then ``make handoff`` writes it too.

::

   PASS tile_layout (79 s)
   PASS tile_views (6 s)
   PASS top_layout (64 s)
   PASS handoff (26 s)
   PASS signoff_tile (537 s)
   PASS signoff_top (1319 s)
   PASS floorplan_tile (1 s)
   PASS floorplan_top (3 s)
   PASS floorplan_abstract (3 s)
   PASS scan_shift_tile (4 s)
   PASS scan_shift_top (5 s)
   PASS fourstate (0 s)
   PASS vt_mix_tile (2 s)
   PASS vt_mix_top (1 s)
   PASS flat_timing (638 s)
   PASS flat_timing_case (45 s)
   PASS clock_report (0 s)
   PASS picture (3 s)
   PASS release_tile (547 s)
   PASS release_top (1267 s)
   PASS eco_layout (39 s)
   PASS eco_handoff (21 s)
   PASS signoff_eco (1300 s)
   PASS eco_checks (606 s)
   PASS eco_picture (2 s)
   PASS release_eco (1199 s)
   failed steps: none
   run time: 128 min
   26 passed, 0 failed

::

   SIGNOFF PASS pts_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pts_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pts_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first four lines are release 1.0's whole runs and release bars, with the same figures as the run *Release
1.0* (``runs/signoff.csv`` kept every row). The last two are release 1.1's whole run, with ``frozen``,
``levels`` and the goals, and its release bars. The whole run's figures of ``pts_top_eco`` are recorded in
``runs/signoff.csv``.

Cone list
---------

The patched top synthesizes to 7,168 cells against release 1.0's 7,160. Synthesis rebuilt much of the
top's logic in another form, so 973 endpoints have cones of another structure; z3 proved 967 of them
unchanged. The six left, and 18 more whose simulation already differed, are the D pins of
``u_register_port.read_hold[0]`` to ``[23]``, as the change reads two new addresses into bits 0 to 23. The
new cones hold 310 gates, and 40 of their nets are taken from release 1.0's netlist where z3 proved them equal.

::

   eco_cones: old build/pts_top/synth/pts_top.v: 7160 cells, 5641 endpoints
   eco_cones: new build/eco/synth/pts_top.v: 7168 cells, 5801 endpoints
   eco_cones: 80 new registers, 24 changed endpoints on 24 existing cells, 310 new gates
   eco_cones: 78 gates of the old netlist are left without loads
   eco_cones: z3 proved 967 of 973 endpoints of another structure unchanged (0 undecided, taken as changed),
              and 40 of 40 nets of the new cones equal to old ones

``make eco-cones-case`` runs the list on release 1.0's netlist against itself (no change) and against a copy
with one AND2 turned OR2 (73 changed endpoints on two registers).

Functional ECO and timing stage
-------------------------------

The functional ECO added the 80 flip-flops and 310 gates, removed 202 cells of the replaced read-data cones
(78 gates, and the buffers and hold cells on their nets), moved no start cell and routed 740 nets again
without a violation. The new flip-flops went 20 to each ``clk`` chain.

::

   eco_function: before func  setup    85.0 ps  hold   28.5 ps
   eco_function: before shift setup   228.9 ps  hold   28.5 ps
   eco_function: after  func  setup  -199.8 ps  hold   10.1 ps
   eco_function: after  shift setup     2.1 ps  hold   10.1 ps
   eco_function: 390 cells added (80 registers), 202 removed, 0 moved, 740 nets routed again, 0 routing violations
   eco_function: chain scan_in[0] 561 -> 581 flops
   eco_function: chain scan_in[1] 560 -> 580 flops
   eco_function: chain scan_in[2] 560 -> 580 flops
   eco_function: chain scan_in[3] 560 -> 580 flops
   eco_function: chain scan_in[4] 52 -> 52 flops

The worst path after the functional ECO runs from ``u_input.marker_gb`` to ``bank_gb_count[0][5]`` (-199.8
ps). The new count enables take ``marker_gb`` at the end of its existing buffer chain, nine buffers from the
register, and the new gates stand where their other inputs pull them. The worst ``read_hold`` path keeps 2.1
ps. The timing stage of release 1.0, with the start's cells dont_touch, then buffered the new nets and
repaired hold and slew in one round:

::

   eco: before func  setup  -199.8 ps  hold   10.1 ps (5 ends under 25 ps)  slew 83  capacitance 0  fanout 0
   eco: before shift setup     2.1 ps  hold   10.1 ps (5 ends under 25 ps)  slew 83  capacitance 0  fanout 0
   eco: round 1 func  setup    46.1 ps  hold   28.5 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 shift setup    46.1 ps  hold   28.5 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 routed with 0 violations
   eco: 463 cells added, 0 resized, 0 swapped in Vt, 0 moved, 0 removed, 848 nets rerouted

Of the 463 cells, 195 are hold cells and 268 buffers.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.1
   * - cells added
     - at most 1,250
     - 853 (390 of the cones, 463 of the timing stage)
   * - cells removed
     - at most 250
     - 202
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 2,500
     - 1,585

The ``[frozen]`` check kept ports, pins, their order, the outline, the placement of every start cell, the clock
tree, and M8, M9 and V8, with the 80 new flip-flops and the 202 removed cells as the only exceptions, and no
exception unused.

Sign-off and checks
-------------------

From the whole run of ``pts_top_eco``:

::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   ir drop/VDD 1.6489 % (at most 2), 11.5 mV at u_tile_5 (280.563, 41.747)
   ir drop/VSS 1.5579 % (at most 2), 10.9 mV at u_tile_1 (169.557, 145.497)
   clocks slew/func/TT 48.737 ps (at most 60), u_packet.bank_gb_count[0][4]$_DFFE_PP_/CLK; 0 of 2373 pins over
   clocks port_skew/func/SS/clk 0.0096101 ns (at most 0.05); 0 of 82 port registers over
   mutants all 29 of 30 caught (1 others proved equivalent), control 18 of 20 caught (3 others proved equivalent)
   figures: synth_cells=7156 cell_area_um2=2213.3 wire_length_um=1.6941e+05 power_mw=71.64
            setup_slack_ns=0.066168 hold_slack_ns=0.028255

Setup at SS is +66.2 ps in both modes, on the register-port path from ``address`` into ``read_hold``, which is
timed by its own bound in both modes (release 1.0: +91.6 ps in ``func`` on another path). Hold at FF stays
+28.3 ps. The clock-pin slew rose from 31.8 to 48.7 ps, at a new bank count register on a leaf whose wire now
reaches farther, and stays under the 60 ps limit. The wire length grew by 14,911 µm (9.7%), mostly on M6 and
M4, since the new cones join the packet control, the feeder, the result path and the register port across the
spine.

The project's checks on release 1.1 (``make eco-checks`` and ``make handoff-eco abstract-compare-case``):

::

   scan_shift: chain 0 length 7053 inverts 1: 0 of 300 bits wrong
   scan_shift: chain 1 length 7052 inverts 0: 0 of 301 bits wrong
   scan_shift: chain 2 length 7052 inverts 0: 0 of 301 bits wrong
   scan_shift: chain 3 length 7052 inverts 0: 0 of 301 bits wrong
   scan_shift: chain 4 length 52 inverts 0: 0 of 7301 bits wrong
   SCAN SHIFT PASS
   vt_mix: PASS SLVT at most 32 %, RVT at least 30 %   (RVT 88.8 %, SLVT 5.3 %)
   vt_mix: leakage RVT 1.813 uW, LVT 0.791 uW, SLVT 8.531 uW
   flat_timing: pts_top func slow setup wns 23.5 ps, fast hold wns 9.4 ps
   flat_timing: pts_top func slow worst setup slack across block boundaries 259.6 ps
   flat_timing: pts_top shift slow worst setup slack across block boundaries 3982.5 ps
   flat_timing: pts_top func fast worst hold slack across block boundaries 43.6 ps
   FOURSTATE PASS (random_1, r1_distance_1, on the patched RTL)
   top floorplan: 0 failed
   check_abstract: pts_top build/views/release_1_1/pts_top.lef: 0 failed
   compare_abstract: 172 pins, size 450.136 BY 183: PASS against build/views/pts_top.lef
   compare_abstract: FAIL pin VDD differs   (the failing case, one pin shape moved)

The picture of release 1.1's merged GDS is ``runs/pts_top_release_1_1_gds.png``.

Review run with another seed
----------------------------

``signoff run signoff/pts_top_eco.toml --seed 2`` on the same clone and layout drew other DRC windows and
mutants:

::

   PASS  mutants      2 of 2 items passed, 942 s
   PASS  drc          3 of 3 items passed, 1185 s
   mutants all 27 of 30 caught (2 others proved equivalent), control 19 of 20 caught
   SIGNOFF PASS pts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its four survivors (5, 13, 16 and 91) are those of release 1.0's draw with seed 2, at the same places, and are
argued in ``doc/verification.rst``.

What failed on the way
----------------------

The procedure was first run on a trial form of the change, whose bank counts shared one incrementer behind
the bank select. After the functional ECO it missed setup by 155 ps through ``packet_bank``'s fan-out and an
8-bit increment chain, which led to each bank's own incrementers in the patch. Its first runs showed three
faults of the ECO script, each fixed before the run above:

* The clock leaves of the new flip-flops kept their old wires, because only signal nets were routed again, and
  258 nets had no or partial parasitics. Every net but the supplies on a new or rewired cell is now routed
  again.
* The new flip-flops were created with plain brackets in their names, which DEF writes as bus bits, so the
  parasitics no longer matched the layout and power and IR could not run. Their names are now stored with
  escaped brackets, as synthesis gave the others.
* The chain trace stopped at the first hold cell on a link (HB1xp67), so the chains read 1 to 8 flip-flops
  long. The trace now follows buffers and hold cells.

The first run of the project's checks on release 1.1 failed the top floorplan check on the M6 keep-outs,
because the final DEF holds no routing blockages. The check now reads release 1.0's placed DEF for the
floorplan, which the ECO keeps, and release 1.1's routed DEF for the metal in the bands.

The ECO's goals are derived from the synthesized patch's cone list, as the specification gives them, but they
were written after the trial runs had shown the procedure's cell counts. The mutant draw with seed 3 on the
patched design, which misses the bar in release 1.0's logic, is in ``doc/verification.rst``.
