Release 2.1
===========

Release 2.1 was built and signed off by one ``make signoff THREADS=14`` in a fresh clone of commit 4a9b3e4,
with an empty ``build/``, started at 11:40 and left alone. It laid out both levels of release 2.0 on eight
threads, repeating release 2.0's layouts, then built release 2.1 on release 2.0's final top (the patch, its
synthesis, the spare rewiring, GDS and the layer comparison) and the hand-off views of both releases. It ran the
sign-off command with the release bars on the six configurations, two side by side on seven threads each, the
project's own checks on release 2.0 beside release 2.1's runs, and last the same checks on release 2.1's
layout. Every sign-off run and every check passed, and one step failed: the picture of release 2.0's GDS,
whose make rule, changed for release 2.1's picture, passed its colours with a stray backslash
(``invalid literal for int() with base 16: '\\#a8b4c8'``). Commit 2f6334d mends the rule, and the picture was
drawn again in the run's folder from its GDS. The run took 132 minutes on 14 threads (the layouts on eight).

::

   PASS tile_layout (95 s)
   PASS tile_views (5 s)
   PASS top_layout (85 s)
   PASS release_2_1 (37 s)
   PASS handoff (72 s)
   PASS abstract_compare_case (1 s)
   PASS eco_layers_case (7 s)
   PASS signoff_pts_tile_fast (1069 s)
   PASS signoff_pts_tile (1083 s)
   PASS signoff_pts_top (1928 s)
   PASS signoff_pts_top_fast (1993 s)
   PASS floorplan_tile (1 s)
   PASS floorplan_top (3 s)
   PASS floorplan_abstract (4 s)
   PASS scan_shift_tile (6 s)
   PASS scan_shift_top (22 s)
   PASS fourstate (1 s)
   PASS vt_mix_tile (3 s)
   PASS vt_mix_top (1 s)
   PASS flat_timing (901 s)
   PASS flat_timing_case (57 s)
   PASS signoff_pts_top_eco (2188 s)
   PASS signoff_pts_top_eco_fast (2204 s)
   PASS hold_classes (1571 s)
   PASS hold_classes_case (0 s)
   PASS clock_report (1 s)
   FAIL picture (1 s)
   PASS eco_checks (1967 s)
   PASS picture_eco (7 s)
   failed steps: picture
   run time: 132 min on 14 threads
   28 passed, 1 failed

Verdicts
--------

::

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (release bars)
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (release bars)
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release bars)
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release bars)
   SIGNOFF PASS pts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults   (release bars)
   SIGNOFF PASS pts_top_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults   (release bars)

Every run compared its figures with ``runs/signoff.csv`` (``record``, 18 of 18 items at each ECO
configuration). The figures of the ECO configurations were recorded beforehand, in whole runs of ``pts_top_eco`` and
``pts_top_eco_fast`` on the same layout in the working build folder (both SIGNOFF PASS, 30 and 29 checks, the
latter without the lock, which that run's checkout had no copy of), and committed with ``runs/signoff.csv``.
Release 2.0's four configurations compared with release 2.0's recorded figures.

Spare map as built
------------------

The map of ``doc/plan.rst`` (section *Release 2.1*) was built as given. The ECO's report
(``eco_spares.rpt``):

::

   eco_spares: 10 spares used, 19 ties left unloaded, 5 pins rewired, 24 nets routed again, 0 routing violations, 0 cells changed
   eco_spares: 19 tie nets left with their tie alone and no wire
   eco_spares: nets moved by the router to make way: 1 _03933_
   eco_spares: spare spare_nor2_13    NOR2x1_ASAP7_75t_R   at  337.554  101.250  A=_04569_ B=_00235_ Y=eco_timeout_full
   eco_spares: spare spare_nand2_13   NAND2x1_ASAP7_75t_R  at  334.476   99.900  A=eco_timeout_full B=net785 Y=eco_timeout_open
   eco_spares: spare spare_ao22_13    AO22x1_ASAP7_75t_R   at  338.850   99.900  A1=net6119 A2=eco_timeout_open Y=eco_timeout_enable
   eco_spares: spare spare_nor2_22    NOR2x1_ASAP7_75t_R   at  340.794  103.950  A=_04528_ B=_00219_ Y=eco_marker_full
   eco_spares: spare spare_nand2_22   NAND2x1_ASAP7_75t_R  at  341.874  105.300  A=eco_marker_full B=net6093 Y=eco_marker_open
   eco_spares: spare spare_ao22_14    AO22x1_ASAP7_75t_R   at  352.890   99.360  A1=net6118 A2=eco_marker_open Y=eco_marker_enable
   eco_spares: spare spare_nor2_14    NOR2x1_ASAP7_75t_R   at  350.730  102.330  A=_04490_ B=_00203_ Y=eco_drop_full
   eco_spares: spare spare_inv_9      INVx1_ASAP7_75t_R    at  351.918   93.150  A=net1341 Y=eco_drop_event_n
   eco_spares: spare spare_nor2_9     NOR2x1_ASAP7_75t_R   at  349.866   92.340  A=eco_drop_event_n B=eco_drop_full Y=eco_drop_counted
   eco_spares: spare spare_ao22_8     AO22x1_ASAP7_75t_R   at  356.238   96.120  A1=_03906_ A2=_03902_ Y=eco_revision_bit1

The new nets are 2.3 to 17.2 µm long as routed, and the nets that gained a load kept their wire, the router adding
the branch. The longest touched net, the drop event ``net1341`` (79.0 µm), lost its pin at the OR2 and was
routed anew from its buffer to the spare inverter beside it.

.. image:: pts_top_release_2_1_eco.png
   :alt: the window beside the register file: release 2.1's M1 to M4 and vias in grey, added shapes in red, removed in blue

Frozen figures and masks
------------------------

::

   PASS  frozen       19 of 19 items passed (ports, pins, pin_order, outline, placement, base_layers, clock_tree,
                      layer/V4 ... layer/Pad: 0 changes)
   goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0); nets_rerouted 44 (at most 48)

``make eco-layers`` compares the final DEF's wiring and vias with the start's by layer:

::

   eco_layers: 44 nets with changed wiring
   eco_layers: layer M1: 44 nets
   eco_layers: layer M2: 44 nets
   eco_layers: layer M3: 31 nets
   eco_layers: layer M4: 14 nets
   eco_layers: layer V1: 44 nets
   eco_layers: layer V2: 31 nets
   eco_layers: layer V3: 14 nets
   eco_layers: frozen layers unchanged: V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

The DEF counts the M1 enclosures of the vias on the cells' pins. A comparison of the two GDS over the whole die
by merged polygons (``scripts/eco_picture.py`` with the die as its window, run once by hand in the working build
folder, 16 minutes) found the M1 mask unchanged and every layer from V4 up unchanged:

::

   eco_picture: shapes added and removed by GDS layer, 19: +0 -0, 21: +29 -38, 20: +49 -34, 25: +63 -23,
   30: +54 -13, 35: +40 -3, 40: +21 -1, 45: +0 -0, 50: +0 -0, ... 90: +0 -0

The masks that change from release 2.0's are therefore V1, M2, V2, M3, V3 and M4.

Timing before and after
-----------------------

The ECO script's own extraction, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - grade, mode
     - setup before
     - setup after
     - hold before
     - hold after
   * - 833 ps, func
     - +50.4 ps
     - +19.3 ps
     - +11.1 ps
     - +11.1 ps
   * - 833 ps, shift
     - +196.7 ps
     - +158.6 ps
     - +11.1 ps
     - +11.1 ps
   * - 1,000 ps, func
     - +177.9 ps
     - +177.9 ps
     - +11.1 ps
     - +11.1 ps
   * - 1,000 ps, shift
     - +363.7 ps
     - +325.6 ps
     - +11.1 ps
     - +11.1 ps

Sign-off, with its own extraction: setup +199.4 ps at 1.0 GHz and +32.4 ps at 1.2 GHz, against release 2.0's
+221.3 and +54.3 ps; hold +10.8 ps in both releases. The worst setup path of release 2.1 is TIMEOUT_COUNT's new
enable: count[0] through the incrementer's carry to count[14:0] all ones, then the three spares, into the clock
gate's ENA. Antennas: the kit's LEF has no antenna rules, so ``check_antennas`` counts 0 before and after and
sign-off's ``antenna`` check has nothing to judge.

IR drop at the workload's power, worse rail: VSS 1.45% at 1.0 GHz and 1.73% at 1.2 GHz, VDD 1.29% and 1.54%, as
in release 2.0.

What failed on the way
----------------------

* The review before the patch found that the hold gated at the error counters' enable NAND2s, 70 µm from the
  counters, would miss 833 ps by about 35 and 65 ps. The map gates beside the clock gates instead.
* The first ECO runs routed every touched net anew. Nets that only gain a load then lost wire on M4 as well, and
  with all touched nets held to M2 and M3 they still did. The script now keeps the wire of a net that only gains
  a load; only new nets and nets that lose a pin are routed anew, on M2 to M4. M4 and V3 still change, since
  three nets that lose a pin had wire on M4.
* With the tie nets deleted, sign-off counted the 19 unloaded tie cells as removed (``cells_removed`` 19 against
  0), because a cell with no connection drops out of its netlist. Each tie now keeps its own net, with no load
  and no wire, and ``cells_removed`` is 0.
* An early ``make handoff-eco`` in the working build folder failed its abstract comparison on VDD and VSS,
  because that folder's release 2.0 views predated its layout; with the views written again it passed. The
  clean run writes both in order.
* Release 2.0's layout ran on eight threads; the clean run pins its layouts to eight threads, so that the spares
  stand where the map names them. The ECO itself gave the same DEF on four and on eight threads.

Review draw with seed 2
-----------------------

``make signoff-review SEED=2 THREADS=6`` on ``pts_top_eco`` and on ``pts_top_eco_fast``, side by side in the
working build folder on the same layout (its DEFs have the clean run's checksums), beside the clean run's last
checks:

::

   SIGNOFF PASS pts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pts_top_eco_fast: 31 passed; not applicable: antenna, rebuilt, faults
   mutants: all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent); control 95 %, 19 of 20
   note: all: 86.7% by the design's own bench alone

The survivors (``rtl/pts_register_port.sv:72``, ``rtl/pts_clock_gate.sv:8``, ``rtl/pts_sync.sv:13``,
``rtl/pts_tile.sv:50``) are release 2.0's, discussed in ``doc/verification.rst``.


The project's own checks on release 2.1
---------------------------------------

``make eco-checks`` in the same run: the floorplan check with the routed bands passed; scan shift through every
chain at release 2.0's lengths (10,109, 10,116, 10,116, 10,116 and 52, 0 bits wrong); the four-state reset on the
patched RTL; the Vt mix and leakage at TT:

::

   vt_mix: RVT    12681  81.5 %
   vt_mix: SLVT    1375   8.8 %
   vt_mix: leakage at TT 532.554 uW
   vt_mix: PASS SLVT at most 32 %, RVT at least 30 %

flat timing of both levels at both grades (worst inside a tile, as in release 2.0):

::

   flat_timing: 833 ps pts_top func slow setup wns 10.7 ps tns 0.0 ps, hold wns 27.6 ps tns 0.0 ps
   flat_timing: 833 ps pts_top func fast worst hold slack across block boundaries 59.5 ps
   flat_timing: 1000 ps pts_top func slow setup wns 171.3 ps tns 0.0 ps, hold wns 27.6 ps tns 0.0 ps

and the hold classes, with the extraction of ``pts_top_eco_fast``:

::

   hold_classes: own func 833 ps, 5462 endpoints, worst hold 10.78 ps
   hold_classes: flat shift 833 ps, 122075 endpoints, worst hold 10.63 ps
   hold_classes: pass
