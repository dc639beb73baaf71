Tree stage budget
=================

The specification's clock tree budget (section Clock tree) gives the tree stage 2.55 ns of
insertion delay and 0.45 ns of skew for the latest branch, lane 1's clock gate, and leaves
0.30 ns and 0.15 ns to routing drift and the ECO. The target set for the tree stage is at most
2.7 ns of insertion and 0.45 ns of skew, so that the final extraction stays under 3.0 and
0.6 ns. This record gives the segment figures of release runs R2 and R3 against that budget,
the cause of R2's miss and the attempts that followed. Every figure is at the slow corner. The
tree stage figures are the tree stage's own estimate (placement parasitics, Metal4 clock
wires, flow SDC), read with ``scripts/clock_group_report.tcl`` (``LAYOUT_PARASITICS=placement``)
and the stage's log; the final figures read the final extraction of ``7_final``.

R2: the segments against the budget
-----------------------------------

Lane 1's main gate (761 registers over 853 x 748 um, 2,968 um of trunk from the root) at R2's
tree stage:

.. list-table::
   :header-rows: 1

   * - segment
     - budget, ns
     - R2 tree stage, ns
     - R2 final extraction, ns
   * - trunk to the gate's clock pin
     - 1.30
     - 1.376
     - 1.527
   * - clock gate and the buffer at its output
     - 0.45
     - 0.435
     - 0.404
   * - tree below the gate, latest register
     - 0.80
     - 0.709
     - 0.788
   * - latest register of the branch
     - 2.55
     - 2.521
     - 2.718

The branch that the budget was written for landed within it (2.521 against 2.55 ns). The tree
stage as a whole did not: its registers came to 2.390 to 2.774 ns (skew 0.384 ns), and with
the SRAM clock pins to 2.390 to 2.774 ns as well (bank 6's clock at 2.722 ns), so the
insertion missed the 2.7 ns share by 0.074 ns while the skew met its 0.45 ns share. R2's final
extraction read 2.792 ns and 0.395 ns, within the 3.0 and 0.6 ns limits, because routing and
the ECO added only 0.018 ns to the latest register, not the 0.30 ns of the budget's drift.

Cause
-----

The latest registers of R2's tree stage sat below MBIST's south-west gate copy: 64 registers
over 562 x 306 um, in two clusters 400 um apart, the run counters at x = 10 to 121 um and the
address and data registers of the state RAM's BIST port at x = 521 to 572 um. The tree below the
gate cuts its sinks in halves of equal count across their height, since upright clock wires
cannot cross the macro field, and that put three registers of the west cluster (``busy``,
``done``, ``toggle_last``) into the east cluster's branch. Their branch ran 440 um east with a
slew repeater and came back west: 2.773 to 2.774 ns, against 2.419 ns for the group's first
register (a spread of 0.355 ns in one group).

Attempts
--------

All on R2's placement (its ``3_scan`` database), against R2's tree stage:

.. list-table::
   :header-rows: 1

   * - attempt
     - tree stage registers, ns
     - kept
   * - R2 (as released)
     - 2.390 to 2.774 (0.384)
     -
   * - the tree's splitter cuts between two clusters more than 250 um apart rather than by count
     - 2.343 to 2.743 (0.400); the far cluster's branch alone still took a slew repeater
     - no
   * - the tree's branch repeaters with the division in real numbers (a repeater for each
       350 um of branch rather than for each 700 um, ``flow/cts.tcl``)
     - 2.468 to 2.795 (0.327); the large gated trees grew deeper and the balancing's target,
       the latest group mean, rose from 2.484 to 2.559 ns
     - no; its comment now states the integer division
   * - both of the above
     - 2.414 to 2.775 (0.361)
     - no
   * - the trunk stage gives each cluster of eight registers or more that lies over 200 um
       from the rest of its region's registers a gate copy of its own (``flow/clock_trunk.py``)
     - 2.390 to 2.663 (0.273); MBIST's south-west registers at 2.535 to 2.547 and their new
       copy's at 2.592 to 2.595 ns; one more copy for 31 registers of lane 0
     - built at commit ``b7b2537`` (release run R3), taken out again after R3 and R3e

The comment-only change of ``flow/cts.tcl`` left the tree stage's database byte for byte equal
to R2's. With the cluster copies the global route (after its rebalancing) read 2.351 to 2.646 ns
(0.295 ns) against R2's 2.360 to 2.755 ns, with no overflow, setup -0.012 ns on one endpoint
(R2 +0.002 ns) and hold +0.025 ns at fast.

R3: the segments against the budget
-----------------------------------

Release run R3 (commit ``b7b2537``, run record *Release run R3*) built the cluster copies from a
clean clone. Its tree stage database is byte for byte equal to the trial's above.

.. list-table::
   :header-rows: 1

   * - segment, lane 1's main gate
     - budget, ns
     - R3 tree stage, ns
     - R3 final extraction, ns
   * - trunk to the gate's clock pin
     - 1.30
     - 1.375
     - 1.396
   * - clock gate and the buffer at its output
     - 0.45
     - 0.436
     - 0.401
   * - tree below the gate, latest register
     - 0.80
     - 0.709
     - 0.776
   * - latest register of the branch
     - 2.55
     - 2.520
     - 2.573

.. list-table::
   :header-rows: 1

   * - whole tree, slow corner
     - share or limit
     - R2
     - R3
   * - tree stage, registers
     - 2.7 ns, 0.45 ns
     - 2.390 to 2.774 ns (0.384 ns)
     - 2.390 to 2.663 ns (0.273 ns)
   * - tree stage, every sink (SRAM clock pins included)
     - 2.7 ns, 0.45 ns
     - 2.390 to 2.774 ns (0.384 ns)
     - 2.390 to 2.722 ns (0.332 ns): bank 6's SRAM clock, 0.092 ns after its read-data
       registers and inside the 0.15 ns window, misses the 2.7 ns share by 0.022 ns
   * - global route, every sink
     -
     - 2.360 to 2.755 ns
     - registers 2.351 to 2.646 ns, SRAM clocks up to 2.662 ns
   * - final extraction, every sink (``make layout-checks``)
     - 3.0 ns, 0.6 ns
     - 2.792 ns, 0.395 ns
     - 2.712 ns, 0.344 ns

On R3's final extraction the latest registers are bank 6's read-data registers (2.712 ns), and
MBIST's south-west registers end at 2.505 and 2.580 ns in their two groups. In R3 the tree stage met
its 2.7 ns share over the registers; over every sink it missed it by 0.022 ns on bank 6's
SRAM clock pin, which the SRAM clock trim (section Read path budget of the specification) holds
within 0.15 ns of its registers but not below the registers' latest. The route and the ECO
took R3's final figures well inside both limits.

R3 and the ECO run R3e that followed it failed sign-off on setup, on a path from the tracker's
state register to the sequencer's, outside the groups that the cluster copies changed; R2's
reports do not list that path, and why it lost its margin between R2 and R3 was read only as
far as R3e's reroute (run record *Release run R3*). The record check also held R3's figures to
the recorded ones. The cluster copies were then taken out of ``flow/clock_trunk.py`` again for
a time (commits ``f97902d`` to ``12a79d4``), which built release 1.0's tree, and the share
stood open in ``signoff/pending``.

Trial T1: cluster copies, and the SRAM clocks trimmed after the repairs
-----------------------------------------------------------------------

Trial T1 builds the cluster copies again, and trims the SRAM clocks once more at the end of the
tree stage (``flow/cts.tcl``): an SRAM clock pin that lags its read-data registers by more than
0.08 ns after the stage's repairs sheds the delay buffers that the stage gave it, and hold is
repaired again behind it. In R3 bank 6's clock pin had moved from 0.024 ns to 0.092 ns after its
registers between the tree and the end of the stage, and bank 1's from 0.019 to 0.096 ns. T1 ran
``make eco`` with eight threads in a clone of the flow's state at the commit that records it,
in a build folder seeded with release run R2's databases; make rebuilt every stage from
placement on (its placement and scan databases came out as before).

.. list-table::
   :header-rows: 1

   * - tree stage, slow corner
     - share
     - R3
     - T1
   * - registers
     - 2.7 ns, 0.45 ns
     - 2.390 to 2.663 ns (0.273 ns)
     - 2.390 to 2.663 ns (0.273 ns)
   * - SRAM clock pins
     - within 0.15 ns of their registers
     - 2.452 to 2.722 ns; bank 6 0.092 ns and bank 1 0.096 ns after their registers
     - 2.452 to 2.667 ns; bank 6 0.007 ns and bank 1 0.033 ns ahead of their registers, the
       latest, bank 12, 0.025 ns after its registers
   * - every sink
     - 2.7 ns, 0.45 ns
     - 2.390 to 2.722 ns (0.332 ns): missed
     - **2.390 to 2.667 ns (0.277 ns): met**
   * - setup, hold (fast), hold buffers after the stage
     -
     - +0.131 ns, +0.037 ns, 2.05%
     - +0.131 ns, +0.050 ns, 2.07% (the late trim shed two delay buffers and took 14 more hold
       buffers)

Lane 1's main gate in T1's tree stage (``scripts/clock_group_report.tcl`` with
``LAYOUT_PARASITICS=placement`` on ``4_cts``): trunk 1.375 ns, gate and its buffer 0.436 ns,
tree below the gate 0.709 ns, latest register 2.520 ns, against the budget's 1.30, 0.45, 0.80
and 2.55 ns. The latest register of the stage sits below the tracker's state channel copy
(2.663 ns). The tree stage's estimate still reads one tree pin over 150 ps
(``clock_tree_2210/A``, 0.154 ns, as in R2 and R3); the limit is judged on the final extraction.

T1's later stages and its sign-off run are recorded in the run record *Trial T1*.
