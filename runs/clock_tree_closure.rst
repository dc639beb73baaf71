Clock tree closure
==================

Runs: one ``make signoff`` from a clean checkout into an empty build folder, a second one that
stopped, and trials of the tree stage on the stitched placement of build ``r5``.

* Run A is ``make signoff`` at commit ``4c84385``: the ECO in the chain and the tree scripts of
  the second full pass. It ran to the end and is the closing run of this record. Run E of the
  run record *Closing run E* has since replaced it as the project's closing run.
* Run B is ``make signoff`` started at commit ``a12749b`` with the new tree. During its tree
  stage its checkout was fast-forwarded to ``0738311``, which changed only the global route and
  ECO scripts (capped rebalancing, below) ahead of their stages. It stopped in the final stage
  with STA-1652: the planned SRAM enable buffers had nets named like their cells, and SPEF read
  those nets back as the cells' pins. Commit ``207cf05`` names the nets apart.
* Trial B+ continues run B by hand to get its figures: the 77 nets renamed on run B's routed
  database, then the final stage, the own clock check and the ECO with the scripts of
  ``0738311``. It is no ``make`` result, and its figures are marked so.
* The tree trials ran the trunk, tree and global route stages by hand in folders of their own.

Causes
------

The trunk to the channel taps was about twelve ``sg13g2_buf_16`` stages, six on the field
segment and six more on segments of 123 to 1,143 um, while the tree step then delayed every
group to the latest. The clock path of the latest register of the second pass shows it
(extracted, slow corner, ECO database of build ``r6``)::

    clock_trunk_root        in 0.046
    clock_trunk_field_1     in 0.199
    ...
    clock_trunk_west_6      in 1.388
    clock_delay_922837      in 1.486   (four delay buffers)
    clock_tree_599          in 1.888   (four tree levels, 0.19 ns each)
    clock_repeater_16       in 2.682   (three repeaters)
    g_bank[11].compare_q    in 3.102

The trunk now gets a buffer every 450 um and no more. The west tap's region took in the corner
under the macro field and every register between the banks, so its tree crossed the field and
needed repeaters. The west strip is now two taps, the corner under the field one of its own, the
registers between the banks go to the nearest channel, and the east logic is split in two
halves. Its group, spread over 0.36 ns before, went to two groups of 75 and 85 registers.

The balancing step treated every trunk net with a delay buffer or repeater on it as a tap, so a
group then held the registers of every tap downstream and a delay there delayed them all. Taps
are now only the trunk's end nets. Balancing on the global route's parasitics, all at once in
steps of 0.13 ns, took the latest register of a trial from 2.886 to 3.198 ns. The rebalancing
after the global route and in the ECO now uses steps of 0.2 ns and never delays a group past
the latest register, so skew can only shrink there.

Each SRAM clock is tapped level with its read-data registers (specification, section Read path
budget), and ``fabric_clk`` is built to the mean of ``core_clk``'s registers at the tree stage.

Figures
-------

``core_clk`` register latency at the slow corner, min to max (skew), in ns. The tree stage and
the global route use the flow's estimates; the last row reads the final extraction
(``make layout-checks``).

.. list-table::
   :header-rows: 1

   * - stage
     - run A (old tree)
     - trial: trunk, level SRAM, fabric
     - trial: eight-way tree, west split
     - run B (new tree)
   * - tree stage
     - 2.430 to 2.934 (0.504)
     - 2.531 to 2.950 (0.419)
     - 2.295 to 2.882 (0.587)
     - 2.483 to 2.764 (0.280)
   * - global route, before rebalancing
     - 2.349 to 2.945 (0.596)
     - 2.385 to 2.965 (0.580)
     - 2.256 to 2.886 (0.630)
     - 2.334 to 2.747 (0.413)
   * - global route, after rebalancing
     - none
     - none
     - 2.378 to 3.198 (0.820), steps of 0.13 ns all at once
     - 2.455 to 2.767 (0.312)
   * - final extraction before the ECO, every sink (registers alone)
     - not measured
     -
     -
     - trial B+: 2.410 to 3.004 (0.594; registers 0.549)
   * - final extraction of the ECO database, every sink (registers alone)
     - 2.043 to 2.935 (0.892; registers 0.635)
     -
     -
     - trial B+: 2.563 to 2.993 (0.431; registers 0.357)

The eight-way tree saved one level on the large groups, but with repeaters on all eight
branches it took 4,158 tree buffers against 2,758, more skew and 34 overflow rounds in the
global route against 7. It was dropped.

Against the limits on the final extraction, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run A, ECO database
     - trial B+, before the ECO
     - trial B+, ECO database
   * - insertion delay, ``core_clk``
     - 3.0 ns
     - 2.935 ns, pass
     - 3.004 ns, miss by 4 ps
     - 2.993 ns, pass
   * - skew over every ``core_clk`` sink
     - 0.6 ns
     - 0.892 ns, miss
     - 0.594 ns, pass
     - 0.431 ns, pass
   * - clock-tree slew over 150 ps
     - none
     - 1 pin (172 ps at ``clock_tree_602/A``)
     - 6 pins (503 ps at delay buffers on ``clock_trunk_mbist_1_out``)
     - 4 pins (478 ps, the same delay buffers)
   * - SRAM clock against its read-data registers
     - window of the design
     - 0.288 to 0.452 ns lead (window 0.3 to 0.5 ns then)
     - -0.092 to +0.086 ns (window -0.15 to +0.15 ns)
     - -0.081 to +0.106 ns
   * - ``fabric_clk`` mean against ``core_clk``'s
     -
     - the ECO's 14 delay buffers, 0.18 ns early after them
     - 2.576 against 2.528 ns, built so by the tree stage
     - 2.580 against 2.693 ns, no ECO buffer needed

At the typical corner trial B+ reads 1.952 ns insertion and 0.408 ns skew before the ECO and
1.941 ns and 0.317 ns after it, and at the fast corner 1.376 and 0.324 ns before and 1.360 and
0.249 ns after. The ECO's rebalancing on the extraction delayed 45 groups by 55 buffers, capped
at the latest register (2.959 ns in the ECO's view), which took the skew from 0.594 to 0.431 ns
without raising the insertion delay. Its final stage read setup -0.161 ns at the slow corner in
the flow's view (TNS -0.747 ns), hold +0.020 ns.

Sign-off ran on trial B+'s ECO database in ``signoff run --only
slack,electrical,clocks,routing,antenna`` (a folder of its own, not recorded):

.. list-table::
   :header-rows: 1

   * - check
     - run A, ECO database
     - trial B+, ECO database
   * - slack
     - setup -0.116 ns in tap mode (2 endpoints)
     - every item passes (setup +0.156 ns, hold +0.035 ns at worst); the check fails only on
       the pending row written for run A
   * - electrical
     - 4 slew (bank 9's enables, 0.726 ns), 9 capacitance
     - 8 slew (bank 12's ``A_DIN[19]`` and ``A_BIST_DIN[19]``, 0.668 ns against 0.595), 6
       capacitance at slow (worst ``u_ingest.wr_addr[4]``, 343 fF) and the state RAM's
       ``A_DOUT[39]`` at 72 fF against 64 at typical
   * - clocks, routing, antenna
     - pass (routing and antenna on stale rows)
     - pass, 0 opens and 0 markers

The planned SRAM enable buffers removed every enable-pin miss; the data pins that one register
drives into two ports of a bank (``A_DIN`` and ``A_BIST_DIN``) are the next slew misses.

The six slew misses of trial B+ are the groups' delay buffers that the global route's
rebalancing put in front of far clock gates. The gates hang on the nearest trunk buffer that
feeds no tap, up to 500 um away, and each delay buffer sits at its gate, so the trunk net
``clock_trunk_mbist_1_out`` now drives five long wires to them. A repeater at the trunk
buffer, or the delay placed at the trunk end of that wire, would remove them.

Budget
------

At the tree stage run B's latest register sits at 2.764 ns against the budget's 2.55 ns for the
latest branch's mean, and its skew is 0.280 ns against 0.45 ns. From the tree stage to the final
extraction the insertion rose by 0.24 ns and the skew over every sink came to 0.594 ns, so the
drift share of 0.30 ns insertion and 0.15 ns skew held for the insertion and not for the skew.

Routing of the ECO
------------------

The ECO database of the second full pass had 16 open nets and 21 minimum-area markers, all on
clock trunk and delay nets, which the ECO had not changed::

    16 of 67882 signal nets open: clock_trunk_lanes_1_out (clock_trunk_lanes_1/X on Metal1 at
    310.020 17.015 um does not reach ANTENNA_351/A), clock_trunk_tracker_1_out ...
    Min Area/Metal4: clock_trunk_channel_a_1_out at 44.640 1139.040 um

The incremental detailed route tore up parts of those double-width nets near the changes and
left them unjoined. The ECO now takes the wires off every clock net and routes them whole with
the touched nets, and frees the trunk for antenna diodes as the detailed route stage does.

.. list-table::
   :header-rows: 1

   * - ECO database
     - opens
     - router markers
     - antenna nets
   * - second full pass, ``r6`` (old ECO)
     - 16
     - 21
     - 0
   * - the same layout with the new ECO (trial, ``signoff run --only routing,antenna``)
     - 0
     - 0
     - 0
   * - run A
     - 0
     - 0
     - 0
   * - trial B+
     - 0
     - 0
     - 0

Rerouting every clock net costs about 2,700 more nets in the ECO's route (4,428 nets in run A
against 1,880 in the second pass) and the three antenna rounds after it took 41 minutes in
trial B+.

Power and IR of run A
---------------------

``make sim-checks`` in run A read each mode's own activity on the ECO database at the typical
corner (Verilator runs of the tracking workload, the full MBIST and a scan flush)::

    mode       total mW  internal  switching  leakage  macros  window
    tracking     66.891    49.312     17.563   0.0159   3.452  1000 cycles of 8.334 ns
    mbist        60.384    49.684     10.684   0.0161  19.433  1000 cycles of 8.334 ns
    shift        29.730    20.645      9.068   0.0162   0.205  200 cycles of 40.000 ns
    highest: tracking at 66.891 mW

Tracking draws most. Sign-off's power check read 57.95 mW on its own workload window and its
static IR check 0.417% (5.00 mV) at that power. Static drop with ideal supplies scales with the
current, so at 1.25 times tracking's 66.89 mW (83.61 mW) the drop is 0.417% x 83.61 / 57.95 =
0.60%, against the specification's 2%.

Acceptance runs on run A
------------------------

``make sim-checks`` with the scripts of commit ``a0fb00b`` ran on run A's final database after
its sign-off (zero delay, Verilator). The chain definition was traced from ``7_final``, and the
TAP was driven by the delivered SVF files alone::

    0  scan_in[0]  scan_out[0]  868  1  16  core_clk 0-852, fabric_clk 853-867
    7  scan_in[7]  scan_out[7]  868  1   2  core_clk 0-264, fabric_clk 265-867
    SCAN_CHAINS PASS: 8 chains traced in 7 s
    SCAN_CFG test_mode = 1 through the scan setup SVF: 4 scans, 69 TCK cycles
    chain 0: length 868, 1825 bits checked, 0 mismatches, walking one seen 1 times
    SCAN_SHIFT PASS
    MBIST_STATUS 500f0001: done 1, busy 0, fail 0000, cycles 20495, read 25144 core cycles after the start
    SVF played: 9 scans, 4336 TCK cycles, 0 mismatches
    GATE_MBIST PASS
    fault 9:301:17:1: SVF mismatch and FAIL on bank 9 as required

The traced file shows the crossings miss of run A: chain 0 ends on 15 ``fabric_clk`` flops.
SDF was not annotated on run A. On the second pass's ECO database the Icarus flush with the SDF
of the final extraction passed at the slow and fast corners with the kit's own cell models
(cell delays, about 31 minutes a corner); the benches' own cell models have no specify blocks,
Verilator ignores ``$sdf_annotate``, and Icarus checks no setup or hold.

What was not run
----------------

After run A's sign-off, a ``make sim-checks`` started with this repository's later scripts and
run A's build folder as ``FLOW_BUILD`` rebuilt synthesis, floorplan, placement, the scan stage
(with its chain file) and the trunk there, since their scripts' stamps had changed, before it
was stopped. The tree stage and everything after it, with the final databases, are untouched
(file dates), and every figure of this record was read before. The acceptance runs on run A's
final database then ran with that database given as ``SIM_DB`` from a folder of their own.

The lanes and the tracker are still placed as the placer leaves them (lane 0 under the south-west
banks and along the south edge, the tracker over the east half). Region guides were not tried,
so whether their spread costs insertion delay is not shown.
