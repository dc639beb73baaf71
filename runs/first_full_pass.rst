First full pass
===============

Runs: ``make scan cts groute droute final gds`` and ``scripts/signoff_all.sh`` (``make
signoff``), from the frozen RTL. The pass takes the block from the synthesized netlist to a
routed GDS and runs sign-off in every mode, however dirty the result, so that every miss is
known and listed.

Global route
------------

With the first floorplan's 69.48 um pin channels the global route after the clock tree ended
with 36 overflows after 100 extra iterations (about 40 minutes), at the east end of channel B.
Each channel carries the address, data and control of six banks east on Metal3 and Metal5, and
Metal5 over the SRAMs was closed to the global router by the SRAMs' own Metal4 obstructions.
The global route stage now treats the SRAMs as plain cells under a Metal4 obstruction of their
outline while it routes, and both channels are 99.72 um tall (``channel_height`` 100 um, the
south strip 317.52 um in place of 378 um). The outline is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 69.48 um channels
     - 99.72 um channels
   * - global route overflow
     - 36 after 100 extra iterations
     - 0
   * - placed setup slack, slow corner
     - +0.161 ns
     - +0.135 ns

Clock tree
----------

The first tree on the stitched database (``make cts`` at commit ``61379d3``) met every figure of
the stage's own report, which looks at register and clock-gate pins with estimated wires:

.. code-block:: text

   Clock core_clk   registers  5749  latency min 2.143 max 2.735 mean 2.498 ns  skew 0.592 ns
   Clock fabric_clk registers   619  latency min 0.774 max 0.955 mean 0.916 ns  skew 0.181 ns
   Clock tck        registers    69  latency min 0.540 max 0.605 mean 0.545 ns  skew 0.065 ns
   Hold buffers: 314, 5127 um2 of 936581 um2 cell area (0.55%)

The own clock check (``make layout-checks``) measures every pin of every tree instead. On the
trial tree it found 154 pins over the 150 ps slew limit at the slow corner, all on buffers, on
two clock gates' outputs and on the ``tck`` port, whose root buffer stood 1,340 um from the pin.
After the global route, nets that the router took round the macros showed up to 0.53 ns at
register clock pins. The tree stage now repeats its repeater rounds over every input on a
clock net, starts from the port where no cell drives a net, steps at most 250 um towards far
sinks and makes the driving buffer a ``sg13g2_buf_16``, and the global route stage adds
repeaters once more in its last incremental round.

The pass kept this tree (``make cts`` at commit ``ff6f999``) and the global route of commit
``65933ba``, which no longer trims the clock groups on the routed estimate: delay buffers at a
tap also delay the gated groups below it, and the trim had taken the latest registers from
2.651 to 3.308 ns. The stage reports, with estimated wires:

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - after the tree
     - after global route
   * - core_clk register latency
     - 2.012 to 2.638 ns
     - 1.878 to 2.820 ns
   * - core_clk register skew
     - 0.627 ns
     - 0.942 ns
   * - worst slew at a tree input
     - 0.152 ns (1 over 150 ps)
     - 0.248 ns (12 over)
   * - setup, slow corner
     - +0.175 ns
     - -0.175 ns
   * - hold, fast corner
     - +0.050 ns
     - -0.069 ns
   * - hold buffers
     - 0.60% of cell area
     -

Detailed route
--------------

``make droute`` repairs antennas on the global route (278 diodes), places fill without decap,
routes, and then repeats antenna repair on the routed wires. The router went from 18,622
violations after its first iteration to none; one antenna round then cleared 34 nets, and the
check after it found none. The stage took about an hour at eight threads, beside other runs.
A first attempt stopped in its antenna round because a diode cannot join a net marked
dont_touch (the trunk); the stage now releases the trunk before routing and writes
``5_2_route.odb`` before the antenna rounds.

The final stage (``make final gds``) writes the database, DEF, netlist, one extraction with the
platform's rules and the GDS. Its own timing on that extraction: setup -0.802 ns at the slow
corner, hold -0.327 ns at the fast corner.
