Closing run D
=============

Runs: two ``make signoff SIGNOFF_ARGS=--record`` runs, each from a clean clone into an empty build
folder with eight threads, side by side on this machine, and trials on run D's databases.

* Run C is ``make signoff`` at commit ``fec0414``: the level-tap tree, the chain-end stitch
  (``d59aa9c``) and the SRAM control nets named apart from their cells (``207cf05``), that is
  trial B+'s scripts in one clean run. It ran to its final database and was stopped by hand at
  the start of its sign-off step, to give run D the cores, since run D carries every fix that
  run C has.
* Run D is ``make signoff`` at commit ``5ca7d90``: run C's scripts, plus repeaters on the
  branches from trunk buffers to far clock gates and the ECO's buffers on long nets (below). No
  stage was run by hand. It is the closing run of this record; run E of the run record
  *Closing run E* has since replaced it as the project's closing run.
* Trial D+ runs the ECO of later commits on run D's routed database (``6_final``) in a folder of
  its own. It is no ``make`` result, and its figures are marked so.

Clock tree
----------

The six slew misses of trial B+ were the delay buffers in front of four far bank clock gates on
``clock_trunk_mbist_1_out``. The tree stage's repeaters skipped every trunk net, so these
branches, 540 to 640 um long on Metal4 and Metal5, were never split. Since ``5ca7d90`` a trunk
net gets repeaters for its loads that are no trunk buffers, as any clock net does, wherever an
estimated slew exceeds 120 ps. On the same placement (runs C and D are equal up to the trunk):

.. list-table::
   :header-rows: 1

   * - slow corner, ``core_clk``
     - run C (``fec0414``)
     - run D (``5ca7d90``)
   * - tree stage: repeaters
     - 6
     - 22
   * - tree stage, after repair
     - registers 2.483 to 2.764 ns (0.280)
     - registers 2.479 to 2.764 ns (0.284)
   * - global route, after rebalancing
     - registers 2.470 to 2.750 ns (0.280), 4 pins over 150 ps (0.222 ns)
     - registers 2.451 to 2.818 ns (0.368), none over 150 ps
   * - final extraction before the ECO, every sink
     - 2.408 to 2.940 ns (0.532; registers 0.459), 4 pins over (0.390 ns at the far gates' delay buffers)
     - 2.394 to 2.965 ns (0.571; registers 0.565), 3 pins over (0.249 ns at ``clock_repeater_13/A``)
   * - ECO database, every sink (``make layout-checks``)
     - not measured (stopped)
     - 2.534 to 2.964 ns (0.431; registers 0.337), 3 pins over

The far gates' misses are gone. What remains at run D's ECO database is one long wire between
two repeaters (``clock_repeater_7`` to ``clock_repeater_13``: 0.249 ns at slow, 0.203 ns at
typical and 0.169 ns at fast), which the estimate at the tree and global route stages kept
under 150 ps, and two tree pins at 152 and 155 ps at the slow corner. The ECO balances groups
and adds no repeater. Repeaters added in the ECO on the extraction were tried (trial D+ below)
and dropped.

SRAM clocks at run D's ECO database lie within -0.076 to +0.102 ns of their read-data registers
at the slow corner, -0.036 to +0.071 ns at typical and -0.025 to +0.046 ns at fast (window
-0.15 to +0.15 ns). ``fabric_clk``'s registers arrive at 2.542 to 2.631 ns against
``core_clk``'s mean of 2.696 ns, with no ECO delay buffer. ``tck`` has 0.067 ns of skew.

Electrical
----------

Trial B+'s sign-off had 8 slew misses (bank 12's ``A_DIN[19]`` and ``A_BIST_DIN[19]`` at
0.668 ns against 0.595, and a ``nand2_1`` driving five gates 450 um away) and 7 capacitance
misses (``u_ingest.wr_addr[4]`` at 343 fF against 300, the state RAM's ``A_DOUT`` outputs up to
80 fF against 64). Each was a long net that ``repair_design`` left: it judges a net by its own
Steiner estimate at the platform's 0.19 fF/um (slow corner), while the extracted wires carried
0.26 to 0.28 fF/um, and nets that the ECO rerouted came back longer than estimated. The ECO
now gives every signal net from 90% of a limit (80% for a net that it reroutes) one buffer,
halfway to its far loads and at most 200 um from the driver. Run D's ECO::

    Electrical violations: 35 slew, 27 capacitance, 32 fanout     (before the ECO)
    Electrical violations: 0 slew, 15 capacitance, 0 fanout       (after repair_design)
    Long nets split: 100
    Electrical violations: 0 slew, 3 capacitance, 0 fanout       (after the splits)

Run D's sign-off has no slew miss left, in any mode or corner. Four outputs stay over their
capacitance limit at the slow corner (one at typical), and a check that passed before now
fails (``signoff run``, electrical)::

    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst fanout24770/X 338.9 fF (at most 300), place17969/X 307.1 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout24770/X 305.1 fF (at most 300)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2]

The four are ``fanout24770/X`` (338.9 fF), ``place17969/X`` (307.1 fF), ``fanout24782/X``
(306.4 fF) and the state RAM's ``A_DOUT[21]`` (67.7 fF against 64). ``fanout24770`` and
``fanout24782`` are ``sg13g2_buf_1`` cells that the ECO's own ``repair_design`` added (they are
not in ``6_final``), driving 8 and 4 loads on nets that the ECO judged on global-route
estimates and then routed. ``place17969`` (a ``sg13g2_buf_1`` of the placement stage) and the
state RAM output were not split, so they stood under the thresholds in the ECO's view; whether
the ECO rerouted their nets was not traced. The flow's own count after the ECO was 3 capacitance
misses, so on nets that the ECO routes its estimates still run up to 40% under the extraction.

``port_buffers`` is new: the stitch hooks each scan input straight to its first flop's ``SCD``
(so it stands in run D's stitched database), and only a later repair puts a cell between. The
check passed in run A and trial B+, whose scan inputs were not traced here. In run D the hold
repair put a delay cell on ``scan_in[1]`` (``hold24448``) and left ``scan_in[0]`` and
``scan_in[2]`` on their flops, with an antenna diode beside each. The stitch now puts a
buffer beside each chain's first flop (commit ``a0e99b2``, below).

Sign-off
--------

``signoff run signoff/notchback_ddt.toml --record`` on run D's ECO database, in 71 minutes (DRC
took 70 of them)::

    PASS design, size, placement, structure, bench, antenna, equiv, grid, crossings, coverage,
         parasitics, slack, corners, rtl, macros, gatesim, exceptions, clocks, constrained, sdc,
         routing, power, ir, mutants, lvs, drc, goals
    FAIL electrical   35 of 46 items passed
    figures: ... power_mw=60.881 period_ns=8.333 setup_slack_ns=0.20722 hold_slack_ns=0.042849 ...
    SIGNOFF FAIL notchback_ddt (not signed off): 27 passed; failed: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Lock is N/A in the clone, which has no locked copy beside it (``make ci`` runs it in the
project). Slack passes in all five modes at all three corners: setup +0.207 ns at slow in
func, mbist and tap (a lane's phasor adder), +1.42 ns in shift and capture; hold +0.043 ns at
fast (tracker to lane 0's phasor step) and +0.123 ns at slow. Run A's tap-mode miss (-0.116 ns
from the MBIST enable) is gone. Crossings passes with every chain ending on a ``core_clk`` flop.
DRC (the kit's deck, no waiver) and LVS pass on the ECO database, routing has no open and no
marker, and antenna passes. The run wrote its 15 figures to ``runs/signoff.csv``.

Own checks
----------

``scripts/signoff_all.sh`` ran the own checks beside sign-off::

    reset-x: PASS
    layout-checks: FAIL
      clock_tree_check slow func: insertion 2.964 ns, skew 0.431 ns, worst slew 0.249 ns: FAIL   (alike in every mode)
      clock_tree_check typ func: insertion 1.897 ns, skew 0.283 ns, worst slew 0.203 ns: FAIL
      clock_tree_check fast func: insertion 1.313 ns, skew 0.199 ns, worst slew 0.169 ns: FAIL
      Hold-repair area: 22927 um2 of 1043657 um2 standard-cell area, 2.20%, limit 10%: PASS
      Standard cells 69338 (1043657 um2, without fill and decap), macros 14: utilization 0.6188
      tm2_spacing_check: PASS
    sim-checks: PASS

Insertion delay (2.964 ns against 3.0) and skew over every ``core_clk`` sink with the SRAM clock
pins (0.431 ns against 0.6; registers alone 0.337 ns) pass at the slow corner; the clock check
fails on slew alone: 3 pins at slow, ``clock_repeater_13/A`` at typical and fast. Each own
check also failed as it must on its bad input.

Acceptance runs on run D
------------------------

``make sim-checks`` ran inside run D's sign-off step on its ECO database (zero delay, Verilator),
with the chain definition traced from ``7_final`` and the TAP driven by the delivered SVF files
alone::

    0  scan_in[0]  scan_out[0]  868  2  12  core_clk 0-851, fabric_clk 852-866, core_clk 867-867
    7  scan_in[7]  scan_out[7]  868  2   2  core_clk 0-263, fabric_clk 264-866, core_clk 867-867
    COMPARE 0 differences from build/flow/scan_chains.txt
    SCAN_CFG test_mode = 1 through the scan setup SVF: 4 scans, 69 TCK cycles
    chain 0: length 868, 1825 bits checked, 0 mismatches, walking one seen 1 times   (all 8 alike)
    SCAN_SHIFT PASS
    MBIST_STATUS 500f0001: done 1, busy 0, fail 0000, cycles 20495, read 25144 core cycles after the start
    SVF played: 9 scans, 4336 TCK cycles, 0 mismatches
    GATE_MBIST PASS
    fault 9:301:17:1: SVF mismatch and FAIL on bank 9 as required

Chains 0 and 7 now end on a ``core_clk`` flop after their two lockup latches, which is what
passed crossings. ``make scan-shift-sdf`` with the scripts of ``5ca7d90`` ran on run D's ECO
database afterwards, from a folder of its own, in Icarus with the kit's cell models and the SDF
of the final extraction: all eight chains pass at the slow and at the fast corner (1,825 bits a
chain, 0 mismatches; 7,047 SDF warnings, all on timing checks that Icarus does not support, so
it checks no setup or hold), and the slow run with every chain one flop too long fails as it
must. The full MBIST run was not simulated with SDF.

Power and IR of run D
---------------------

``make sim-checks`` read each mode's own activity on run D's ECO database at the typical
corner::

    mode       total mW  internal  switching  leakage  macros  window
    tracking     69.994    51.857     18.120   0.0167   3.452  1000 cycles of 8.334 ns
    mbist        63.524    52.460     11.047   0.0169  19.433  1000 cycles of 8.334 ns
    shift        31.270    21.963      9.291   0.0169   0.205  200 cycles of 40.000 ns
    highest: tracking at 69.994 mW

Tracking draws most. Sign-off's power check read 60.88 mW on its own workload window, and its
static IR check 0.41% on VDD (4.93 mV) and 0.42% on VSS (5.03 mV) at that power, fed at the six
TopMetal2 points of each rail. Static drop with ideal supplies scales with the current, so at
1.25 times tracking's 69.99 mW (87.49 mW) the worse rail drops 0.42% x 87.49 / 60.88 = 0.60%,
against the specification's 2%.

After run D
-----------

* Commit ``a0e99b2``: the stitch puts a buffer beside each chain's first flop on its
  ``scan_in`` port. On run D's placement the stitch builds the same 8 chains of 868 and traces
  them through the new buffers; the next full run rebuilds it.
* Trial D+: the ECO with the tree stage's repeater step repeated on the extraction, after its
  repairs, on run D's ``6_final``. It added 4 repeaters, but a new repeater's own input wire read
  0.216 ns at the slow corner (1 pin over, and 0.173 ns at typical), and the insertion delay rose
  to 3.037 ns against 3.0 (skew 0.504 ns), since repeaters delay their groups after the
  rebalancing. The step was dropped and is not in the repository.
* Trial D+ also tried one more electrical round at the end of the ECO, on trial D+'s own ECO
  database: the routed layout extracted with the platform's rules in the session, then a buffer
  on every net from 95% of a limit and a second incremental route. The extraction found 2 slew
  and 3 capacitance misses and the round split 45 nets, but the second detailed route stopped
  on DRT-1010 (``Unsupported non-orthogonal wire`` on Metal2 and Metal4, for example on
  ``rpt_tdata[18]``), wires that the router read from the ECO database. The cause was not found
  in this session, and the round is not in the repository.

What was not run
----------------

* Run C's sign-off was stopped at its start; its figures above are the flow's own, and its ECO
  database was never signed off.
* ``signoff run --release`` was not run, since electrical fails and the clock check misses slew:
  release 1.0 is not made.
* The full MBIST run was not simulated with SDF; only the scan flush was, and Icarus checks no
  setup or hold.
* The lanes and the tracker are still placed as the placer leaves them; region guides were not
  tried.
