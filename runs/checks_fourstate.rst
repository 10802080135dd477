Four-state reset simulation of the top
======================================

The testbench ``tests/fourstate/fourstate_tb.sv`` starts the top from an unknown state in every register and
SRAM word, with all inputs known. Both clocks run from time 0 (``clk`` at 1 GHz, ``clk_cfg`` at 250 MHz with a
0.3 ns offset). ``rst_n`` is low for exactly 16 ``clk`` cycles and ``rst_cfg_n`` for exactly 8 ``clk_cfg``
cycles, together. From the release of ``rst_n``, ``res_valid``, ``res_drop`` and ``scan_out`` are checked at
every ``clk`` cycle, and from the release of ``rst_cfg_n``, ``cfg_ack`` at every ``clk_cfg`` cycle. Result and
read data must be known whenever their valid or acknowledge is high. CONFIG is then read back over the register
port (reset value 4), written with the case's ``round_shift`` where that differs, and one reference case is
streamed. The first result must match the case's expected packet, hypothesis and metric.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - case
     - first result (packet, hypothesis, metric)
     - result
   * - ``fourstate``
     - RTL 11acc2e
     - ``random_1``
     - 0, 6, 490 after 4,059 idle cycles
     - pass
   * - ``fourstate``
     - RTL 11acc2e
     - ``r1_distance_1`` (CONFIG written to 0)
     - 0, 6, 0 after 4,067 idle cycles
     - pass
   * - ``fourstate-gates``
     - synthesized netlists of the top and the tile
     - both
     - as above
     - pass
   * - ``fourstate-case``
     - RTL copy without the reset of ``res_valid`` in ``pts_result``
     - ``random_1``
     - correct
     - fails as required: ``res_valid`` unknown for the five cycles between the release of ``rst_n`` and the
       end of the synchronized reset

The RTL run follows the language, in which an unknown condition takes the ``else`` branch, so it can hide an X.
The gate-level run has no such optimism and passed as well, which covers the forced-on clock-gate enables of
design review R2 (chain valid bits reach a known value during reset, and the first search is correct).

Not covered: the resets applied in mid-traffic and from a random state, which the top-level testbench runs.
