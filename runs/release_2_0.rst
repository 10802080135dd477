Release 2.0
===========

Release 2.0 was built and signed off by one ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of
commit cf5fe7d, with an empty ``build/``, started at 04:45 and left alone. It built both levels from synthesis
to GDS with the ECO stage, wrote the views and the hand-off set, ran the sign-off command's whole run on the
four configurations, then the project's own checks on half the threads beside the release bars of the four
configurations. Every one of the 26 steps passed, in 161 minutes.

An earlier start of the same run, at commit 236979f, stopped in ``pts_top``'s sign-off when the machine's disk
filled (``drc`` could not write its windows); the old build folders that had filled it were removed and the run
was started again from an empty folder. Commit cf5fe7d differs from 236979f in ``doc/plan.rst`` only.

::

   PASS tile_layout (102 s)
   PASS tile_views (7 s)
   PASS top_layout (88 s)
   PASS handoff (40 s)
   PASS signoff_tile (767 s)
   PASS signoff_top (1760 s)
   PASS signoff_tile_fast (673 s)
   PASS signoff_top_fast (1658 s)
   PASS floorplan_tile (1 s)
   PASS floorplan_top (4 s)
   PASS floorplan_abstract (4 s)
   PASS scan_shift_tile (5 s)
   PASS scan_shift_top (7 s)
   PASS fourstate (1 s)
   PASS vt_mix_tile (2 s)
   PASS vt_mix_top (1 s)
   PASS release_tile (674 s)
   PASS flat_timing (661 s)
   PASS flat_timing_case (54 s)
   PASS hold_classes (1323 s)
   PASS hold_classes_case (1 s)
   PASS clock_report (0 s)
   PASS picture (3 s)
   PASS release_top (1672 s)
   PASS release_tile_fast (639 s)
   PASS release_top_fast (1604 s)
   failed steps:
   run time: 161 min
   26 passed, 0 failed

Verdicts
--------

::

   SIGNOFF PASS pts_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pts_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pts_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pts_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (release bars)
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (release bars)
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release bars)
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (release bars)

The whole runs recorded their figures in ``runs/signoff.csv`` (``--record``), so none of them judged
``record``. The release bars then judged it against that file, together with everything else.

Figures
-------

.. list-table:: Figures of the four whole runs (1.2 GHz / 1.0 GHz where they differ)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``pts_tile_fast`` / ``pts_tile``
     - ``pts_top_fast`` / ``pts_top``
   * - setup at SS, ``func``; ``shift``
     - +14.8 / +75.2 ps; +2,673.7 ps
     - +54.3 / +221.3 ps; +213.9 / +380.9 ps (estimate)
   * - hold at FF, both modes
     - +10.6 ps
     - +10.8 ps (estimate)
   * - flat timing of both levels, setup at SS and hold at FF, both modes
     -
     - +10.7 / +171.3 ps and +9.5 ps inside a tile; across boundaries +182.6 / +282.8 ps (``func``),
       +3,382.0 ps (``shift``), +59.5 ps
   * - static IR drop, worse rail
     - 0.63% / 0.53%
     - 1.73% / 1.45% (estimate)
   * - power at TT on the workload
     - 9.62 / 8.06 mW
     - 101.81 / 85.32 mW, tiles and SRAMs 95.56 / 80.09 mW (estimate)
   * - cells after synthesis; placed, taps and fill aside; cell area
     - 29,189; 31,731; 4,759.7 µm²
     - 7,691; 15,551; 1,995.6 µm²
   * - die, utilization of the core
     - 112.806 × 75.060 µm (8,467.2 µm², goal at most 8,468), 59.4%
     - 497.224 × 198.120 µm, 75.7% with the macros
   * - ``clk`` insertion delay at SS, clock skew, clock-pin slew at TT
     - 286.9 ps, 10.5 ps, 26.6 ps
     - 401.9 ps, 39.3 ps, 25.5 ps
   * - coverage (lines, branches), mutants caught (all, control)
     - 100%, 97.0%; 100%, 75%
     - 100%, 98.8%; 96.7% (93.3% by the testbench alone), 90%
   * - ``search_cycles``
     - 4,135
     - 4,135
   * - scan chains
     - 1,191, 1,192, 1,192, 1,192
     - 10,109, 10,116, 10,116, 10,116 and 52, every flip-flop on a chain but the spares
   * - routing violations, DRC
     - 0, pass
     - 0, pass

The floorplan checks passed at both levels (tile placed at 57.9%, both M6 bands of the top empty of its 23,782
M6 shapes, pins on their edges), and so did both abstracts against the bands and its failing case, the
four-state reset simulation from all-unknown state, and flat timing's failing case.

Top hold margin by path class
-----------------------------

The top's flow and ECO stage had padded hold to 25 ps everywhere, on the strength of one flat-timing reading of
release 1.0. ``make hold-classes`` (``scripts/hold_classes.tcl`` and ``scripts/hold_classes.py``) times every
endpoint of the routed top at FF in four ways, at both grades and in both modes: the top's own timing through
the tile and SRAM views, and flat timing with the tiles' netlist and parasitics under each instance, each with
the flow's parasitics (``6_final.spef``) and with those that sign-off extracts. It classes each endpoint by its
worst path and gives, for each class, the largest drop of hold slack from the flow's own timing to the other
three. On release 2.0's first top (25 ps, 3,538 hold buffers):

::

   class                ends     own  own so    flat flat so   view   extr   both   near  needs margin
   top flop to flop     2220    25.9    24.9    25.9    24.9   -0.4   -8.1   -8.1   -5.9    7.9     10
   top scan shift       2368    26.1    22.9    26.1    22.9    0.0   -5.9   -5.9   -5.9    7.9     10
   to tile pins          312    60.3    62.7    60.3    63.3   -2.6  -14.4  -16.1      -    0.0     10
   from tile pins        132    60.8    55.7    60.7    54.0   -8.9   -8.9  -13.1      -    0.0     10
   to SRAM pins          320    27.6    26.2    27.6    26.2    0.0   -7.5   -7.5   -4.3    6.3     10
   ports                2507    29.8    27.2    37.8    28.8   -8.9  -20.0  -20.0   -9.9   11.9     12

``view`` is the drop from the top's own timing to flat timing with the same parasitics, ``extr`` from the
flow's parasitics to the sign-off extraction in the top's own timing, and ``both`` to flat timing with the
sign-off extraction. ``near`` is the largest drop among the endpoints under 50 ps, the ones that a repair
pads, and a class's margin must cover it with 2 ps to spare. With the tile's views written one corner a
session, the views cost at most 0.5 ps on the top's own paths and 2.6 ps into the tiles; the rest is the
extraction. The largest drops overall sit on long paths with a hundred picoseconds or more of slack, such as
``scan_en`` into the tiles in ``shift``. Ports take their budgets from the mean clock arrival at the
registers, which flat timing takes over the tiles' registers too, so their ``view`` column moves with that
reference and their margin follows the extraction alone.

The margin became the tile's 10 ps for every class and 12 ps for port paths. The flow gets the 2 ps through
``PORT_HOLD_EXTRA_PS``, which the top's SDC subtracts from every port's minimum delay in the flow only;
sign-off and the hand-off SDC leave it unset (``flow/pts_top/config.mk``, ``constraints/pts_top.sdc``). A top
built with 10 ps and no port extra first gave ports a ``near`` drop of 7.6 ps, within its margin; the figures
of the first top set the 12 ps.

.. list-table:: The top before and after (before: first pass, 25 ps; after: this run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - hold margin 25 ps
     - 10 ps, 12 ps on ports
   * - hold buffers (``hold*`` instances)
     - 3,538
     - 1,756
   * - the top's cells, taps and fill aside
     - 17,343
     - 15,551
   * - the top's cell area
     - 2,135.2 µm²
     - 1,995.6 µm²
   * - power at TT on the workload, 1.0 / 1.2 GHz
     - 85.48 / 102.00 mW
     - 85.32 / 101.81 mW
   * - the top's own cells' share of it (SRAMs and tiles aside), 1.0 GHz
     - 5.39 mW
     - 5.23 mW
   * - setup at SS, ``func``, 1.0 / 1.2 GHz
     - +202.3 / +45.0 ps
     - +221.3 / +54.3 ps
   * - hold at FF, both modes
     - +22.9 ps
     - +10.8 ps

In this run the check gave:

::

   class                ends     own  own so    flat flat so   view   extr   both   near  needs margin
   top flop to flop     2220    14.8    15.8    14.8    15.8   -0.5   -6.0   -6.0   -5.2    7.2     10
   top scan shift       2368    11.1    10.8    11.1    10.8    0.0   -6.1   -6.1   -5.2    7.2     10
   to tile pins          312    60.8    62.4    60.8    63.0   -2.6  -13.4  -15.2      -    0.0     10
   from tile pins        132    67.7    63.3    67.6    61.7  -10.1   -6.4  -11.9      -    0.0     10
   to SRAM pins          320    31.4    29.4    31.4    29.4    0.0   -9.6   -9.6   -4.5    6.5     10
   ports                2507    21.1    19.0    21.1    19.0   -9.9  -19.3  -19.3   -8.2   10.2     12
   hold_classes: pass

Hold at FF passes at every endpoint in the top's own timing and in flat timing, at both grades and in both
modes, with both sets of parasitics.

IR drop at both grades
----------------------

Static drop at the workload's power, with ideal supplies at the feed points of ``signoff/pts_top_bumps.toml``
(top) and at the M6 pins (tile), limits 2% and 1% of 0.7 V:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - 1.2 GHz, VDD and VSS
     - 1.0 GHz, VDD and VSS
   * - ``pts_tile``
     - 0.46%, 0.63%
     - 0.38%, 0.53%
   * - ``pts_top`` (estimate)
     - 1.54%, 1.73% (12.1 mV at ``u_tile_4``)
     - 1.29%, 1.45%

Vt mix and leakage
------------------

From ``make vt-mix-tile`` and ``vt-mix-top`` on the final DEFs, taps, fill and decap cells aside, with the
leakage at TT. Neither level needed the recovery stage, so the leakage before and after it is the same.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - level
     - RVT
     - LVT
     - SLVT (at most 32%)
     - leakage at TT
   * - ``pts_tile`` (31,731 cells)
     - 66.9%
     - 23.4%
     - 9.7%
     - 39.1 µW
   * - ``pts_top`` own cells (15,551)
     - 81.5%
     - 9.6%
     - 8.8%
     - 17.0 µW (SLVT 14.2 µW)

Hand-off
--------

``make handoff`` wrote ``build/handoff/pts_top/`` and ``build/handoff/pts_tile/``, 20 files each, and one
``MANIFEST`` of SHA-256 sums: GDS, abstract, Liberty at SS, TT and FF (each written in a session of its own),
layout and simulation netlists, SPEF for each corner, the timer's SDC of ``func`` at 1,200 and 1,000 MHz and of
``shift``, each at SS, TT and FF, and the Vt-mix report. ``doc/integration.rst`` describes them, and its pin
and spare-cell tables (``doc/pins.inc``, ``doc/spares.inc``) were generated from this run's abstracts and final
DEFs.

Review with seed 2
------------------

``make signoff-review SEED=2`` then ran the sign-off command on the four configurations, on the layouts of
this run and at commit cf5fe7d, with another draw of DRC windows and mutants, in 72 minutes:

::

   SIGNOFF PASS pts_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pts_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The draw caught 26 of 30 mutants at the top (86.7%, control 95.0%) and 29 of 30 in the tile (96.7%, control
85.0%), with ``record`` passing against this run's figures. Survivor 15 of the top, a Gb tail adder's negative
limit, can change a port; the extra testbench run ``negative_saturation`` was added for it after the release,
and the mutants check with seed 2, run again on the top with it, catches it (27 of 30). The other survivors
change nothing at the ports (``doc/verification.rst``, section *Review draw with seed 2*).

Not run
-------

``make release-rebuild RELEASE=2.0`` was not run; this run is the release. The extra testbench run
``negative_saturation`` was added after the release for survivor 15 of the draw with seed 2; the mutants check
with seed 2 was run again with it on the top alone (27 of 30 caught), not as part of a whole run. The four-state simulation of the
synthesized netlists (``make fourstate-gates``) and the Vt recovery stage on a copy of the tile
(``make vt-recovery-tile``) are not part of ``make signoff`` and were not run on this layout.

.. image:: pts_top_release_2_0_gds.png
   :alt: merged GDS of pts_top release 2.0

