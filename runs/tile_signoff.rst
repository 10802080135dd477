Tile sign-off
=============

The whole sign-off run of ``pts_tile`` (``signoff run signoff/pts_tile.toml --record``) passed on the routed tile
built by ``make finish-tile``, with the checkout at commit 4fa4966. The tile RTL is that of commit 56437f9 with
``LANES`` taken from ``rtl/pts_pkg.sv``; the top RTL around it in the testbench is that of commit 4df9e24.

::

   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 77 windows; --seed draws others
           note: 11311 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS pts_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack (SS, func)
     - +26.6 ps
     - 0
   * - hold slack (FF, both modes)
     - +10.0 ps
     - 0
   * - clock skew, latency
     - 10.7 ps, 240 ps
     -
   * - clock-pin slew (TT)
     - 26.0 ps
     - 60 ps
   * - static IR drop
     - 0.93% (6.5 mV)
     - 1%
   * - power (workload run)
     - 6.36 mW
     -
   * - utilization
     - 58.2%
     -
   * - router violations, DRC markers judged
     - 0, 0
     - 0
   * - lines, branches covered
     - 100%, 96%
     - 90%, 90%
   * - mutants caught (all, control)
     - 96.7%, 75%
     - 85%, 70%

Two earlier whole runs on the same layout failed. The first stopped in ``gatesim`` and ``mutants``. Its
netlist runs from a random start hit an RTL assertion in the averaging lanes before the reset had acted.
The assertions now start only after a reset of eight cycles. The mutant check's run without a mutant failed the
back-to-back run, which had caught a real fault: a dropped packet's first marker set the span-type flags of the
previous packet's bank (fixed in commit 11acc2e). ``record`` failed because ``runs/signoff.csv`` had no row yet.

The IR drop leaves 7% of the tile's share of the budget. The drop is computed with ideal supplies at the tile's
seven M6 pin shapes, so the top's own drop adds to it (the top is budgeted 2%). The surviving mutants are listed
in ``doc/verification.rst``.
