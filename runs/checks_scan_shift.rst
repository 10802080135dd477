Scan shift through every chain
==============================

``scripts/scan_shift.py`` reads the gate netlist of a level and of its blocks, traces every chain from
``scan_in[c]`` through buffers, inverters, scan flops (SI to QN) and tile instances to its output port, and
fails on an open chain, a fork, a loop, a chain that ends on another port's bit, or a scan flop that lies on no
chain. It then writes a testbench that holds ``scan_en`` (and ``test_mode`` at the top) at 1, runs the shift
clocks at 100 MHz and shifts an independent random pattern into every chain at once. Every bit must leave
``scan_out[c]`` exactly the chain length later, inverted when the chain holds an odd number of inverting
stages. ASAP7's SDFH has only QN, so every scan flop inverts. The gate simulation starts from X and compares
with four-state inequality, so a bit that is unknown at the output fails as well.

Cell models are the kit's slow Liberty of all three Vt flavours read by Yosys, plus the project's own
clock-gate model under the name of every ICG cell, since that conversion leaves clock gates out.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - chains (flops, inverting)
     - bits compared a chain
     - result
   * - tile
     - routed (``6_final``), RTL 8557f57
     - 4 x 809, all inverting
     - 300
     - pass
   * - top
     - after global route (``5_1_grt``), with the routed tile netlist in all eight places
     - chain 0: 7,033 (inverting); chains 1 to 3: 7,032; chain 4 (``clk_cfg``): 52
     - 300 (chain 4: 7,281)
     - pass

At the top, chains 0 to 3 pass 561, 560, 560 and 560 of the top's own ``clk`` flops before the eight tiles
(8 x 809), and all 28,181 scan flops of the top and its tiles lie on a chain. The top was also run on its clock
tree database (``4_cts``) with the same result.

``make scan-shift-case`` cuts one chain in a copy of the tile netlist (the first scan flop in the file gets
``SI`` tied low, which falls at flop 740 of chain 1). The trace refuses it, and the simulation of the cut copy
against the intact chain lengths fails on that chain alone:

.. code-block:: text

   scan_shift: FAIL chain 1: chain open after 739 flops from scan_in[1] in pts_tile (net _02174_)
   scan_shift: FAIL not every scan flop lies on a chain
   scan_shift: chain 0 length 809 inverts 1: 0 of 300 bits wrong
   scan_shift: chain 1 length 809 inverts 1: 162 of 300 bits wrong
   SCAN SHIFT FAIL: 1 chains

Not covered: capture through the functional paths, and shift timing, which sign-off checks in shift mode.
The top's routed database did not exist yet, so ``scan-shift-top`` has to be run again on it.
