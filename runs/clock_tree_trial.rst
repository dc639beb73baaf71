Clock tree trial
================

Run: ``make cts`` (``flow/clock_trunk.py`` then ``flow/cts.tcl``) on a copy of the placed
database of the 22:21 placement, before the multipliers were restructured and without the scan
chains. It is a trial of the tree's structure; the clock tree stage of the full pass still has
to run on the stitched database.

The core clock enters at the southwest corner. A trunk of placed buffers runs from the root to
the macro field (with branches along the west strip and into channels A and B), to the lanes
and on to the tracker. The lane, tracker and MBIST clock gates move to the middle of their
registers, and each bank's read-data gate gets a copy for its one far register. Below the taps
the tree builder makes clusters of at most eight sinks. Each SRAM's clock pin hangs on the tree
ahead of its read-data registers:

.. code-block:: text

   SRAM clock u_history_banks.g_bank\[0\].u_sram.u_macro    1.931 ns, read-data registers  32 at 2.350 ns, lead 0.420 ns
   SRAM clock u_history_banks.g_bank\[6\].u_sram.u_macro    2.183 ns, read-data registers  32 at 2.603 ns, lead 0.419 ns
   SRAM clock u_tracker.u_state_ram.u_macro                 1.895 ns, read-data registers  25 at 2.344 ns, lead 0.449 ns
   Clock core_clk   registers  5748  latency min 2.137 max 2.645 mean 2.413 ns  skew 0.508 ns
   Clock fabric_clk registers   618  latency min 0.742 max 0.953 mean 0.913 ns  skew 0.211 ns
   Clock tck        registers    69  latency min 0.987 max 1.036 mean 0.995 ns  skew 0.049 ns
   Clock pins 6475, worst slew 0.129 ns, 0 over 0.150 ns
   Hold buffers: 378, 6171 um2 of 927588 um2 cell area (0.67%)
   Setup at slow: worst slack 0.610 ns, total negative slack 0.000 ns
   Hold at fast: worst slack 0.047 ns, total negative slack 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless said)
     - limit
     - trial
   * - core_clk insertion delay
     - 3.0 ns
     - 2.137 to 2.645 ns
   * - core_clk skew at registers
     - 0.6 ns
     - 0.508 ns
   * - clock-pin slew
     - 150 ps
     - 129 ps worst
   * - hold buffers
     - under 10% of cell area
     - 0.67%
   * - setup after repair
     - 0
     - +0.610 ns
   * - hold after repair, fast corner
     - 0
     - +0.047 ns

These figures come from the stage's own measurement in its log, with estimated wires, not from
the routed layout; the own measuring script on the final layout at every corner and mode is not
built yet.

Global routing of this database (``make groute``, layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above) ran its extra iterations for about 40 minutes and still ended with 36
overflows, 30 of them on Metal4, so the stage stopped with GRT-0116:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          207828         93902           45.18%             0 /  0 /  0
   Metal3          367841        172878           47.00%             1 /  0 /  1
   Metal4          520078         76361           14.68%             0 /  1 / 30
   Metal5          824330         99911           12.12%             1 /  0 /  5
   Total          1920077        443052           23.07%             2 /  1 / 36

The overall usage is low, so the overflow sits in a few places (the earlier trial put it at the
east end of channel B and on nets that cross the macro field). Detailed routing waits until
global routing has no overflow.
