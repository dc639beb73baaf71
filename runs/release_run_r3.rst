Release run R3
==============

Run: ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` (eight threads, the flow's
default) at commit ``b7b2537``, from a clean clone beside the locked copy into an empty build
folder, started at 12:58, through the ECO's GDS at 14:33 and sign-off at 15:02. It is the first full run of the
tree stage's cluster copies (run record *Tree stage budget*). Its synthesis, floorplan,
placement and scan databases are byte for byte equal to release run R2's, as the placement
stage's trial switch is off.

Result: **SIGNOFF FAIL** on slack and on the record check (28 checks passing), and the own
layout check fails on one clock pin's slew. R3 is therefore no release. Release 1.0 (R2, commit
``7910264``) stands.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - R3
     - R2
   * - tree stage, after repair
     - registers 2.390 to 2.663 ns (0.273 ns); SRAM clocks 2.452 to 2.722 ns (bank 6, 0.092 ns
       after its registers); setup +0.131 ns, hold +0.037 ns (fast); hold buffers 2.05%
     - registers 2.390 to 2.774 ns (0.384 ns); setup +0.132 ns, hold +0.033 ns; 2.02%
   * - global route, after rebalancing
     - registers 2.351 to 2.646 ns (0.295 ns); no overflow; setup -0.012 ns (one endpoint),
       hold +0.025 ns
     - 2.360 to 2.755 ns (0.395 ns); no overflow; setup +0.002 ns, hold +0.025 ns
   * - detailed route, ``6_final``
     - 0 violations; setup +0.080 ns, hold -0.005 ns (fast), flow SDC on the extraction
     - setup -0.162 ns, hold +0.009 ns
   * - ECO
     - 8 groups delayed by one buffer each, latest register 2.708 ns in the ECO's view; 259
       and 150 splits of long nets; setup +0.070 ns in the ECO's view; antennas 45 nets, then
       1, then 0
     - latest register 2.803 ns; setup +0.152 ns in the ECO's view
   * - ``7_final``, final extraction
     - setup -0.076 ns (TNS -0.202 ns), hold +0.001 ns (fast)
     - setup +0.126 ns, hold +0.039 ns

Sign-off
--------

``scripts/signoff_all.sh`` with ``--release``::

    FAIL  slack        102 of 105 items passed, 201 s
            fail setup/func/slow_1p08V_125C: -0.075443 ns (at least 0),
            u_tracker.state[1]$_DFFE_PN0P_/Q to u_sequencer.state[0]$_DFFE_PN0P_/D;
            3 of 15198 endpoints miss, by 0.2016 ns in all
            (the same in mbist and tap)

The verdict was ``SIGNOFF FAIL notchback_ddt (not signed off): 28 passed; failed: slack,
record``. The record check held R3's figures to run I's ``runs/signoff.csv``::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 15485, recorded as 15477 (within 0.02)
            fail setup_slack_ns: -0.075443, recorded as 0.28386 (within 0.167)

DRC (974 s, the density rules on the filled GDS included), LVS, antenna, routing, IR and every
other check passed. Of the own checks, the four-state reset check and the simulations on the
routed netlist (scan flush of every chain, the full MBIST through the TAP) passed. The own
layout check (``make layout-checks``)::

    clock_tree_check slow func: insertion 2.712 ns, skew 0.344 ns, worst slew 0.152 ns: FAIL
    Clock slew: 13839 pins, worst 0.152 ns at clock_repeater_5/A, 1 over 0.150 ns: FAIL

Insertion (2.712 against R2's 2.792 ns) and skew over every sink (0.344 against 0.395 ns) came
out better than R2's.

Causes
------

Setup: the path from the tracker's state register to the sequencer's runs through two
overloaded gates, an ``sg13g2_nand3_1`` (1.746 ns) and an ``sg13g2_nor4_2`` (1.316 ns), and is
launched from the tracker's main gate at 2.437 ns and captured at 2.305 ns. The ECO's own view
read it at +0.070 ns, 0.146 ns better than the final extraction, since the ECO routes every
clock net and every touched net again after its repair; in R2 that gap was 0.026 ns on the
worst path. Its repair has no setup margin, so it left the path alone.

Clock slew: the global route's repeater for a detoured clock wire (``clock_repeater_33_net``,
1,227 um on its guides) goes halfway along it, and left ``clock_repeater_5/A`` 657 um from its
driver on the path round the macros, at 0.152 ns on the final extraction. The ECO repairs no
clock slew.

Fixes tried (commits ``8462574`` and ``ce93771``): the ECO gives a tree or repeater buffer whose
load reads over 0.140 ns on the extraction, or stands over 600 um away round the macros, a
repeater halfway along that path (placed by ``insert_buffer``) ahead of its rebalancing, and
repairs setup to a margin of 0.15 ns. Their run is recorded as run R3e below.

R3e
---

Run R3e: ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` at commit ``ce93771`` in a copy of
R3's build folder, started at 14:54. Only ``flow/eco.tcl`` differed from ``b7b2537`` among the
stages' inputs, so make rebuilt from the ECO on; the run was stopped once the ECO's GDS
was written (15:33), when its final stage's report read setup -0.113 ns, and sign-off's slack
group and the own layout checks were then run on its ``7_final`` (``signoff run --only slack``
with an output folder of its own, and ``make layout-checks``). A first start at ``8462574``
stopped in the ECO on ``EST-0104`` (inconsistent parasitics state): its repeater was made in odb,
which the session's parasitics did not take, so ``ce93771`` places it by ``insert_buffer``.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - R3e
     - R3
   * - repeaters for long clock wires on the extraction
     - 1 (``clock_repeater_36_net``, 657 um round the macros to ``clock_repeater_5``)
     - none
   * - ECO's clock rebalancing
     - 1 group delayed, latest register 2.637 ns in the ECO's view
     - 8 groups, 2.708 ns
   * - setup in the ECO's view after its repairs
     - +0.241 ns
     - +0.070 ns
   * - ECO's detailed route, antennas
     - 18.5 min; 40 nets, then clean
     - 14.0 min; 45, 1, then clean
   * - insertion delay, skew over every sink (``make layout-checks``)
     - 2.693 ns, 0.334 ns; every layout check passes in every corner and mode (hold buffers
       2.15%, utilization 0.6212, TopMetal2 spacing)
     - 2.712 ns, 0.344 ns
   * - clock-tree slew
     - 0.141 ns at ``clock_tree_1071/A``: pass
     - 0.152 ns at ``clock_repeater_5/A``: fail
   * - sign-off's setup (``--only slack``)
     - -0.113 ns on the same path, 3 endpoints, -0.309 ns in all: fail
     - -0.075 ns, 3 endpoints: fail

The clock wire repair did its work. The setup margin did not reach the path: in the ECO's view
(``6_final``'s extraction) the path from the tracker's state to the sequencer's had +0.240 ns,
over the margin, and after the ECO's rerouting its data path came out 0.36 ns slower (the
``sg13g2_nor4_2`` from 1.125 to 1.274 ns, the ``sg13g2_inv_1`` before it from 0.800 to 0.886
ns, the ``sg13g2_nand3_1`` from 1.607 to 1.651 ns), since nets whose pins the ECO changes are
routed again and came out longer than the ECO's estimate. A margin on the ECO's view cannot see
that; a second round on the ECO's own extraction, or sizing of those overloaded gates before
routing, would. Neither fitted in this session, and R3e's figures also differ from the recorded
ones (``runs/signoff.csv``) in ways that the record check holds (R3's excepted endpoints,
15,485 against 15,477; the two cluster copies are the likely cause, not traced), which needs a run with ``--record`` of its
own first.

The cluster copies (``flow/clock_trunk.py``) and the ECO's two steps were therefore taken out
again, and the flow is back at release 1.0's in every stage input (see *Tree stage budget*).

A clean build of commit ``5509ac4``, with both taken out (trial rep2, ``make eco`` from a clean
clone into an empty folder, eight threads, 15:47 to 17:27), gave every database from synthesis
to ``7_final`` (netlist, floorplan, placement, scan, trunk, tree, global and detailed route,
final stage, ECO) byte for byte equal to release run R2's. Its GDS was not compared and
sign-off was not run on it.

Both came back at commit ``b5740be``, together with a second ECO round that resizes cells on the
first round's own extraction (run records *ECO sizing round* and *Trial T1*).
