Global routing of the top: no overflow left
===========================================

The README listed one track of global-route overflow at the pin edge of ``u_ram_a_gb``. It came from the
line that ``make grt-top`` printed, the last ``GRT-9038`` line of ``5_1_grt.log``:

.. code-block:: text

   [INFO GRT-9038] Overflow: 4 tracks on 4 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 4/30
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 5/30
   ...
   Total          4832607        270620            5.60%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (96.9, 80.9) (99.2, 83.2) um: 104% of what detailed routing can fill; 0.2% of the die is above 100%.

That line reports the state before the fifth extra round, and the router prints no such line for the round
that clears the last track. The final congestion table of the same log reads 0 / 0 / 0 on every layer, the
message that the router gives for overflow left after a route (``GRT-9010``) does not appear, neither after the
first route nor after the incremental routes that follow repair, and the flow writes no congestion report,
which it does whenever overflow is left. The log of the clean sign-off run (commit 323c4c9) reads the same.
Global routing of the top has therefore ended without overflow since the SRAM pairs were placed apart. The
tile's log reads the same way: its last progress line showed 7 tracks, which the run table carried, and its
final table shows none.

``make grt-top`` and ``make route-top`` now print the final table's ``Total`` line and any ``GRT-9010``
message instead of the last progress line (commit ee6d431).

Congestion at the SRAM pair
---------------------------

The tightest area (104% of what detailed routing fills with ease, an area measure and not an edge overflow)
lies over ``u_ram_a_gb``, the inner macro of pair A, at the rows of the pins of ``u_ram_a_ga``. Over an SRAM
M6 is the only horizontal layer, since the macro obstructs M1 to M4. The route guides of the top built at
the current commit, counted along a line across the middle of ``u_ram_a_gb`` (x = 95.5 µm), show 272 nets on
M6 over the macro and 38 in the strips above and below it (20 on M2, 18 on M4). By rows of four gcells
(2.28 µm, 28 tracks of adjusted M6 capacity where no supply strap runs):

.. list-table::
   :header-rows: 1

   * - y (µm)
     - M6 nets
     - what lies there
   * - 76.4 to 78.7
     - 27
     - ``rdata_out`` pins of both macros
   * - 80.9 to 83.2
     - 28
     - ``rdata_out`` pins
   * - 83.2 to 85.5
     - 25
     - ``wdata_in`` pins
   * - 87.8 to 90.1
     - 25
     - ``wdata_in`` pins
   * - 92.3 to 94.6
     - 26
     - ``wdata_in`` pins, addresses
   * - 99.2 to 101.5
     - 11
     - ``wmask_in`` pins
   * - 101.5 to 108.3
     - 4 to 10
     - ``wmask_in`` pins, controls

Rows with an M6 strap pair of the grid carry 16 to 19 nets. About 130 of the nets over the macro belong to
``u_ram_a_ga`` (read data straight from its pins, write data and addresses through buffers in the channel
between the macros); the rest join the west end of the spine (input registers, the west-edge ports, the
spine pins of tiles 0 and 7) to the logic between the pairs. The router keeps them in the rows where they
start and end, which is the shorter path, so M6 is full in the rows of the outer macro's pins while the
upper third of the macro and the strips stay mostly empty. Over the whole height, M6 above the macro is
about 71% used.

What was tried
--------------

Before the progress line was recognized, each of these floorplan changes was built to global routing: a
deeper row cut in front of the SRAM pins (3.24 and 5.4 µm), SRAM channels of 24 and 32 µm, a spine of 44 and
48 µm, pair A at other positions and both pairs at the die's ends, the inner macros flipped vertically, no
M6 supply straps over the SRAMs' middle, and the pin edge aligned with the gcell grid. Read by their final
tables and ``GRT-9010``, about half of them also ended without overflow. The flipped inner macros (their pin
rows then meet the outer macro's on M6), the spine of 44 µm, pair A at x 28 and 57 µm, both pairs at the
die's ends with a gap of 340 µm, and a pair gap of 100 µm left one or two tracks over the adjusted capacity,
with free tracks, after the first route or after repair. None was kept, since the floorplan as built already routes without overflow, and each
would have needed its own timing and IR checks. The layout and its routed figures are unchanged.
