ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``, ``make eco-tile`` and ``make eco-top``) runs between detailed routing and
the final reports. It reads the routed and filled database, extracts it with the final report's rules, and
times setup at SS and hold at FF in ``func`` and ``shift``. Where a level misses its margins (setup 0 ps,
hold 10 ps in the tile and 25 ps at the top, no slew, capacitance or fanout violation) it repairs with every
existing cell locked, legalizes the new and resized cells alone, destroys the wires of the nets on changed
cells, routes them again globally and in detail, fills, extracts and times again, for at most three rounds.
It fails when a miss or a routing violation is left. With nothing to repair it writes no database, and the
routed database goes to the final reports unchanged.

Two runs were made with the stage as committed at 920daf0: one on the routed layouts of the clean sign-off
run (commit 323c4c9), and one on a top built on purpose with a hold margin of 10 ps.

Clean layouts
-------------

On the routed tile the stage found nothing to repair:

.. code-block:: text

   eco: before func  setup    20.8 ps  hold   10.0 ps (0 ends under 10 ps)  slew 0  capacitance 0  fanout 0
   eco: before shift setup  2763.4 ps  hold   10.0 ps (0 ends under 10 ps)  slew 0  capacitance 0  fanout 0
   eco: nothing to repair; the database is left unchanged

The tile therefore keeps its cells and its static IR drop of 0.93% of the 1% share. A repair that adds
cells to the tile is held to that share by the sign-off run that follows it.

On the routed top, extracted, 81 endpoints in ``func`` and 118 in ``shift`` had less than the top's 25 ps of
hold at FF (worst +18.0 and +10.3 ps), because the flow repairs hold on estimated parasitics and repairs
``shift`` only after the clock tree. A scratch run of the stage (its output not used) repaired them in one
round, which routed clean:

.. code-block:: text

   eco: before func  setup   110.8 ps  hold   18.0 ps (81 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: before shift setup   229.1 ps  hold   10.3 ps (118 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 func  setup    85.0 ps  hold   28.5 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 shift setup   228.9 ps  hold   28.5 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 routed with 0 violations

``make signoff`` now runs the stage on every build, so the top's final reports and sign-off figures come
after this repair.

A real miss: the top built with a hold margin of 10 ps
------------------------------------------------------

The top was built again in its own folder with ``HOLD_SLACK_MARGIN=10`` (the margin before commit 0feea37),
from the same netlist and tile views, through detailed routing. The stage was then run on it with the top's
signed-off margin of 25 ps (``make eco-top BUILD=... TOP_HOLD_MARGIN=25``), followed by the final reports,
flat timing and the sign-off command's ``routing`` and ``drc`` groups on that layout.

The flat-timing miss of 9.7 ps into the SRAM inputs, which the hold margin of 25 ps once answered, did not
come back: it was made by the flat-timing script's parasitics fault (``checks_flat_timing.rst``), and with the
parasitics read correctly the top built at 10 ps meets flat hold by 9.4 ps, inside a tile, exactly as the
tile does alone. Flat timing therefore offers no miss to take as a target here. It could not drive the
repair in any case: the stage works on the top's database, where each tile is a hardened block with Liberty
views, and a repair session cannot hold the tiles' netlists and parasitics under it. The stage takes the
top's own hold margin instead, which is 25 ps above the flat and block views' difference measured so far (a
few ps at the boundary). The miss that it repaired is against that margin.

.. code-block:: text

   eco: before func  setup   104.5 ps  hold   10.6 ps (1523 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: before shift setup   249.9 ps  hold    8.4 ps (1638 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: to repair: func hold, shift hold
   eco: round 1 func  setup    92.6 ps  hold   26.7 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 shift setup   252.3 ps  hold   26.7 ps (0 ends under 25 ps)  slew 0  capacitance 0  fanout 0
   eco: round 1 routed with 0 violations
   eco: 3870 cells added, 0 resized, 0 swapped in Vt, 0 moved, 0 removed, 6903 nets rerouted

The worst hold path before the stage ran from ``u_broadcast.bc_tag[7]`` to ``u_broadcast.bc_pass[3]``
(+10.6 ps); after it, from ``u_input.word_data[12]`` to ``u_input.word_data[19]`` (+26.7 ps). All 3,870 new
cells are hold buffers: 3,704 ``HB1xp67``, 162 ``HB2xp67``, one ``HB3xp67`` and three ``BUFx2``, all RVT.

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after the stage
   * - hold at FF, ``func`` / ``shift`` (top's view)
     - +10.6 / +8.4 ps
     - +26.7 / +26.7 ps
   * - endpoints under 25 ps, ``func`` / ``shift``
     - 1,523 / 1,638
     - 0 / 0
   * - setup at SS, ``func``
     - +104.5 ps
     - +92.6 ps
   * - flat timing, hold at FF (both modes)
     - +9.4 ps (inside a tile)
     - +9.4 ps (inside a tile)
   * - flat timing, worst hold across a tile's boundary
     - +33.5 ps
     - +48.5 ps
   * - flat timing, setup at SS
     - +23.5 ps (inside a tile)
     - +23.5 ps (inside a tile)
   * - detailed-routing violations
     - 0
     - 0
   * - sign-off ``routing`` and ``drc``
     - not run
     - PASS (6 of 6, 3 of 3; the deck ran on 175 of 874 windows)

Not checked on this layout: the rest of sign-off (IR, LVS, power, slack), since it is a demonstration build
and not a hand-off. The stage costs 7 s of wall time on eight threads at the top.
