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

Sign-off
--------

Sign-off ran on ``6_final`` in six ``signoff run --only`` groups side by side (function, logic,
timing, layout, decks, project), each with an ``--out`` folder of its own; the decks took
longest (83 minutes for DRC, 25 for LVS). The first logic run failed ``structure`` (two lockup
latches and eight unread AHB-Lite inputs not yet written down) and ``crossings`` (no crossing
list); with both written down the re-run passes them. The timing group failed ``constrained``
and ``exceptions`` on the scan ports outside the scan modes, which now have the pilot stream's
budget there.

.. code-block:: text

   FAIL  slack        74 of 105 items passed
         setup/func/slow_1p08V_125C: -1.5493 ns, u_history_banks.g_bank[0].expect_q to
         u_history_banks.bist_fail[9]; 46 of 14074 endpoints miss
         hold/func/fast_1p32V_m40C: -0.27678 ns, u_tracker.lane_dstep[1][19] to
         g_lane[1].u_lane.phasor.doppler_adder.b[19]; 125 of 14063 endpoints miss
   FAIL  electrical   15 of 46 items passed
         slew/func/slow_1p08V_125C: 247 pins over; worst _58510_/B1 3.603 ns (at most 2.507)
         capacitance/func/slow_1p08V_125C: 51 pins over; worst ch_data[9]/Q 521.2 fF (at most 300)
   PASS  clocks       55 of 55 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed        power_mw=51.456
   PASS  ir           2 of 2 items passed        ir_drop_pct=0.444
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  rtl          4 of 6 items passed

A later run of ``make signoff`` (all checks in one ``signoff run``, with the constraints of
this record's commit, 75 minutes) ends ``SIGNOFF FAIL notchback_ddt (not signed off): 25
passed; failed: clocks, record; open: rtl, slack, electrical``. Its ``record`` fails because
``runs/signoff.csv`` holds only the four figures of an ``--only`` run. It fails ``clocks``: the chain-end register in lane 1 that drives
``scan_out`` became a port register once ``scan_out`` had a budget outside the scan modes, and
its clock arrives 0.547 ns after the mean (0.5 ns allowed).

The worst setup path of all is in the tap mode (-3.665 ns): there the MBIST enable is free, and
its falling-edge register drives the banks' enable registers across the field in half a cycle
over a net that the function-mode repair never buffered. ``rtl`` does not show 1,927 registers
equal to the RTL although ``equiv`` (final against synthesized) and ``gatesim`` pass; its cause
is not found yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - core_clk insertion delay (3.0 ns)
     - 3.201 ns slow, 2.204 ns typical, 1.620 ns fast: fails at the slow corner
   * - core_clk skew with the macro taps (0.6 ns)
     - 1.343 ns slow, 0.955 ns typical, 0.707 ns fast: fails
   * - clock-tree slew at every tree pin (150 ps)
     - 52 pins over at the slow corner, worst 466 ps at a clock repeater's input: fails
   * - hold buffers (10%)
     - 0.71% of standard-cell area
   * - utilization
     - 60.2% with 64,290 cells and the 14 macros; outline as specified
   * - TopMetal2 spacing
     - no pair under 2 um, the bars' closest neighbor at 5.000 um
   * - scan shift, routed netlist
     - all eight chains flush (795 and 796 flops)
   * - full MBIST through the TAP, routed netlist
     - status 500f0001, 20,495 cycles, no fail bit; a stuck bit in bank 9 fails it
   * - power by mode (typical, final extraction)
     - tracking 59.84 mW, MBIST 48.89 mW, shift 27.50 mW: tracking draws most
   * - four-state reset
     - no unknown control output over 422 core cycles

Every clock check gives the same figures in all five modes, since no mode's case analysis
touches a clock path. The latest register is in lane 1 (3.201 ns), the earliest sink the state
RAM's clock pin (1.859 ns). The slowest clock-tree inputs are repeaters that the global route
stage added on wires that the router took round the macros; they start from the detoured wire,
so the long stretch stays ahead of them.

ECO
---

``make eco`` repaired on the extracted wires (218 cells, 446 nets rerouted) but its detailed
route stopped with DRT-1231, no access point on state RAM pins, so there is no ECO database.
Destroying the wires of those pins' nets as well and routing again is the usual remedy; it is
not tried yet.

Not done in this pass: a full run with ``--record``, a second clock tree, and any fix of the
timing misses.
