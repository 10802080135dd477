Top: SRAM floorplan against the spine's congestion, first routed layout
=======================================================================

With the tile's own views in place of the provisional ones (``make views-tile``, one session of the layout tool a corner,
from the routed tile and an SDC without its driving cells), the top (RTL 4df9e24, constraints 4302afe) was
taken from synthesis to a routed, merged GDS. The first global route on the plan's SRAM floorplan overflowed
as before, and the SRAMs were placed afresh until global routing was nearly clean. Every figure that passes
through a tile or an SRAM rests on the tile's abstract and on the SRAM's typical-only view, and is an estimate.

.. code-block:: text

   make views-tile synth-top place-top cts-top grt-top route-top finish-top THREADS=8
   make floorplan-check-top scan-check-top picture-top-routed handoff THREADS=8

Cause of the overflow
---------------------

Global routing of the plan's floorplan ended with 1,894 tracks of overflow on 906 gcell edges, all horizontal,
between x 100 and 110 µm across the whole height of the spine (tightest 138% at 104.9, 88.9 µm). Over an SRAM
the macro blocks M1 to M4, so M6 is the only layer that runs east and west there, and the top's M6 straps
take about a sixth of it. In the plan's floorplan both pairs faced their own channel and all the logic that
reads and writes them lay east of bank B, so the 290 or so nets of each pair crossed the pair's east macro on
M6, and pair A's nets crossed bank B as well. At ``u_ram_b_gb`` some 600 SRAM nets and the west pins' traffic
met about 350 tracks of M6 and the two narrow strips beside the macro.

Fix
---

The pairs now stand apart with the averaging lanes and the feeder between them, and every macro's pins face
that logic: bank A's east, bank B's west. Only the outer macro of each pair (``u_ram_a_ga``, ``u_ram_b_gb``)
sends its nets over the inner one, about 146 nets a pair. Pair A starts 59 µm past the west margin, east of
the pins that tiles 0 and 7 turn to the spine (x 52.7 to 64.3 µm), whose vertical routes otherwise came down
through its channel. M6 keeps 20% of its tracks in hand at global route, where the platform keeps 25% on
every layer. ``scripts/top_floorplan_check.py`` now checks the macro order, the logic gap and the pin sides.

.. list-table::
   :header-rows: 1

   * - SRAM floorplan (channel 16 µm in each pair unless noted)
     - overflow after global route (tracks)
   * - plan: pairs side by side from x 38 µm, pins to each pair's channel
     - 1,894 on 906 edges
   * - pairs apart, pins to each pair's channel, gap 60 / 80 / 90 / 100 / 110 / 130 µm
     - 3,403 / 11 / 281 / 228 / 32 / 6
   * - pins toward the logic between the pairs, gap 80 / 100 / 120 / 140 µm
     - 3,662 / 89 / 1 / 1
   * - the same, gap 80 and 100, with a placement guide for the averaging and feeder registers
     - 109,390 and 33,181
   * - pins toward the logic, gap 140, channel 12 / 20 µm
     - 1 / 80
   * - pair A east of the tiles' spine pins (start 59 µm), gap 110 / 120 / 130
     - 3 / 1 / 1

At a gap of 80 µm and below, the placer put part of the averaging lanes and the feeder east of bank B, whose
nets then crossed it again; from 120 µm on they all stood between the pairs. A guide could hold only the
named registers of those units, since synthesis leaves their gates unnamed, and splitting registers from their
logic was far worse. The last track of overflow stays at the pin edge of ``u_ram_a_gb`` (tightest 105% at
96.9, 80.9 µm) in every variant, whatever the margins on M4 to M6; detailed routing was started on it.

Detailed routing
----------------

The first detailed route left 829 violations after seven rounds, all at the pin edges of ``u_ram_a_gb`` and
``u_ram_b_gb``: M4 spacing, end-of-line and short markers between the pin wires and the macro's own M4
supply stripes, which end 24 nm from the pins. Those two macros had their pin column on an M5 track, and the
router dropped V4 vias onto the pins, whose M4 enclosure reached the stripes; the two clean macros' pins lay
between M5 tracks and were reached on M4 from the side. The macro script now moves every SRAM by up to 24 nm
so that its pin column stands between two M5 tracks, and the next route closed with no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 1 track of overflow on 1 gcell edge
   * - detailed route
     - 0 violations, 152,130 µm of wire, 115,903 vias, 0 antenna violations
   * - after the tree (flow estimate)
     - setup +20.0 ps at SS, hold +4.6 ps
   * - after global route and repair (flow estimate)
     - setup +108.9 ps, hold +4.1 ps
   * - routed, extracted (flow's final report)
     - setup +120.8 ps, hold +4.0 ps, TNS 0

The GDS merge takes the tile's GDS as the hardened block and leaves the fakeregfile empty
(``GDS_ALLOW_EMPTY``). The routed DEF's 18,757 M6 shapes (wires, vias and straps) keep clear of both bands,
which the floorplan check now reads from the routed DEF; on a copy with one M6 wire put into the south band it
failed (``south M6 band holds 2 routed shapes of 1 nets (_00001_)``). The scan check traced all five chains.
``runs/pts_top_routed.png`` shows the routed top.

First whole sign-off
--------------------

The first whole run (``signoff run signoff/pts_top.toml -j 6``, after the tile's whole run had passed) ended
in ``SIGNOFF FAIL`` with 22 checks passed and eight failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 28 unread inputs not listed under [[allow]] ...: cfg_wdata[10], ...
   FAIL  crossings    fail reset/rst_n: rst_n to u_reset.core_reset: stage 1 of 2 (u_reset.core_reset) must feed
                      one flip-flop of its own clock and nothing else ...
                      fail synchroniser/u_register_port.request_level: ... logic between stage 1 ... and
                      u_register_port.u_sync_request.q takes u_register_port.u_sync_request.q
   FAIL  slack        fail hold/shift/SS: -0.066797 ns, rst_n to u_reset.u_sync_rst_n.stage$_DFF_P_/D
   FAIL  lvs          fail gds/cells: ... pts_tile is not drawn as in its library
   FAIL  drc          fail gds/cells: (the same); fail rule/M6.AUX.3: 24 of 'M6 may not bend' ...
   FAIL  equiv, rtl   fail macros: 4 of 928 macro inputs differ ...: u_tile_0/scan_in[0] ... [3]
   ERROR record       runs/signoff.csv has no row for pts_top

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - fix
   * - structure, unread inputs
     - only CONFIG[3:0] is writable, so the register port holds ``cfg_wdata[3:0]`` alone
     - ``[[allow]]`` for ``cfg_wdata[4]`` to ``[31]``, with that reason
   * - crossings, reset
     - synthesis folds the ``test_mode`` mux and the reset register's inverter into one OA222 whose reset-pin
       term ``test_mode`` = 0 masks; constant propagation keeps the pin in the register's fan-in
     - an entry of scheme ``other`` for the two reset registers in func, ahead of the reset entry, which still
       judges both synchronizers; shift has its own entry, since ``test_mode`` = 1 bypasses them there
   * - crossings, request synchronizer
     - ``rst_n`` clears ``u_sync_request`` only while its own output is low
     - that output under ``gated_by``
   * - slack, hold in shift
     - the reset pins were timed as synchronous inputs in shift, and the flow repairs hold on them only in func
     - the tester holds the resets while the chains shift, so their bound of one core period and the
       hold exception now hold in both modes; the bound then had to grow to the shift period (a 1 ns bound
       failed setup by 3.74 ns against the 4 ns input delay)
   * - lvs and drc, ``pts_tile`` not drawn as in its library
     - the GDS merge joins cells of one name, and the tile's generated via cells took on the top's vias of the
       same name: the merged tile differed on M6 along y 66.24 µm, and the 24 M6 bend markers came from it
     - the merge now reads a copy of the tile's GDS whose own cells carry the tile's name
       (``scripts/top_tile_gds.py``); its tile equals the tile's GDS on every layer
   * - equiv and rtl, macro inputs
     - stitching ends the top's chains on tile 0's scan inputs, which the RTL ties to the top's ``scan_in``
     - ``u_tile_0/scan_in*`` held at 0 under ``[[inserted]]``; the tile reads them only in shift
   * - record
     - no row for the top in ``runs/signoff.csv`` yet
     - the next whole run records

Partial runs after the fixes passed structure, crossings and equiv (``--out build/signoff/top_logic``), then
timing, lvs and rtl but for setup in shift (``top_fix``), and slack, sdc, constrained and exceptions once the
bound was mended (``top_fix2``).

.. list-table::
   :header-rows: 1

   * - figure (first whole run)
     - value
   * - setup slack, func, SS / TT / FF
     - +124.0 / +292.7 / +364.5 ps (worst path ``u_result.level1[51]`` to ``u_result.level2[34]``)
   * - hold slack, func, SS / TT / FF
     - +16.6 / +9.8 / +4.0 ps (``u_input.word_valid`` to ``u_input.word_data[0]``, scan input)
   * - clock latency and skew (clk, SS)
     - 450.6 ps, 25.5 ps; port skew 13.6 ps of 50
   * - power at TT on the workload
     - 71.3 mW, of which the tiles and SRAMs (macros) 66.5 mW
   * - static IR drop, VDD / VSS
     - 1.65% / 1.56% (limit 2%), at 315 feed points under 16 µm pads on the M9 straps
   * - cells, area
     - 14,425 placed (7,148 synthesized), 1,876 µm² of cells, 73.8% of the core with the macros
   * - wire
     - 152,131 µm, 115,903 vias, 0 router violations, no open or short

The feed points stand for the chip's supply bumps, which no document gives yet: 16 µm pads on every other
M9 strap pair (43.2 µm) in rows 55 µm apart, VSS between the VDD columns, five points along the strap under
each pad. The drop figures hold for that plan only.

Second whole sign-off
---------------------

The whole run again, with ``--record``, on the layout above and the mended constraints and configuration:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 43 s
   PASS  crossings    10 of 10 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1876.1 wire_length_um=1.5213e+05 power_mw=71.279 period_ns=1
            setup_slack_ns=0.12397 hold_slack_ns=0.003998 timed_endpoints=12927 exceptions=9 ...
   SIGNOFF PASS pts_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

DRC read 258 rules and found 81,419 markers, all of rules that stock blocks break as well; the merged tile
equals its own GDS, and levels found the tile's whole run passed on that GDS and RTL. Hold at FF in func keeps
4.0 ps, the thinnest margin of the run. Timing through the tiles and the SRAMs rests on the tile's abstract
views and on the SRAM's typical view (derated 10%), so those slacks are estimates. Flat timing across the
hierarchy was not run with this layout.

Not done
--------

The last track of global-route overflow at ``u_ram_a_gb`` was not removed, although detailed routing closed
clean. ``make handoff`` collected both levels' GDS, LEF, Liberty by corner, netlist, SPEF and SDC under
``build/handoff``, but nothing downstream has read them.

Hold margin of 25 ps
--------------------

The first flat timing of the routed top missed hold at FF by 9.7 ps on paths into the SRAM inputs, so the top's
repair was given a hold margin of 25 ps (commit 0feea37) and the layout was rebuilt from the clock tree on. The
flat analysis was later found to be wrong: each tile's parasitics replaced the previous ones, and the top's own
nets had no wire load (``runs/checks_flat_timing.rst``). With the parasitics read correctly the flat top meets
hold by 9.4 ps. The margin was kept, because it widens the thinnest figure of the sign-off run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - margin 0 (commit 4302afe)
     - margin 25 ps (commit 7537630)
   * - setup slack at SS
     - +124.0 ps
     - +127.4 ps
   * - hold slack at FF
     - +4.0 ps
     - +8.1 ps
   * - top cell area
     - 1,876.1 µm²
     - 1,995.5 µm²
   * - wire length
     - 152,131 µm
     - 152,502 µm
   * - power
     - 71.28 mW
     - 71.43 mW
