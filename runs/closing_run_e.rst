Closing run E
=============

Runs: ``make signoff SIGNOFF_ARGS="--record --release"`` at commit ``1695884``, from a clean
clone into an empty build folder with eight threads (run E), and trials on the databases of
runs D and E in folders of their own (three or four threads). No flow stage of run E was run
by hand. Its sign-off step stopped at once: ``signoff`` takes ``--record`` and ``--release`` in
separate runs only (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). ``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D
final=7_final --record`` was then run by hand in run E's checkout on its ECO database, and its
verdict below is that run's. Trials are no ``make`` results, and their figures are marked so.

Causes found on run D
---------------------

Run D failed on three clock-slew pins and four capacitance misses (run record *Closing run D*).
Their causes, read on run D's databases:

* ``clock_repeater_13/A`` (0.249 ns at slow): its driver ``clock_repeater_7`` stands below the
  state RAM and it stands above bank 10, 338 um apart. Metal4 is closed over the SRAMs and Metal5
  runs east to west, so the global and the detailed route both took the wire west under the
  state RAM, up its west end, east along the 11 um strip between the state RAM and bank 10, up
  the gap east of bank 10 and back west: 1,060 um (875 ohm, 209 fF in sign-off's extraction).
  The tree stage had placed ``clock_repeater_13`` one step of 250 um towards its loads, inside
  bank 10, and the legaliser moved it to the bank's far side.
* ``clock_delay_32123121/A`` (0.152 ns): the same kind of wire, 896 um round bank 3 for 506 um
  between the ends.
* ``clock_tree_474/A`` (0.155 ns): a tree branch 471 um long, no detour. Reading every clock pin
  of run D's final database with the placement estimate and then with the extraction (slow
  corner), pins on short wires agree within 10 ps, while the four branches of 470 to 490 um
  read 0.099 to 0.102 ns estimated against 0.143 to 0.155 ns extracted, and the two detoured
  wires 0.047 and 0.055 ns against 0.249 and 0.142 ns.
* Capacitance: ``place17969``'s net had 241 fF of wire in ``6_final`` and 294 fF after the ECO
  rerouted it; the state RAM's ``A_DOUT[21]`` net went from 49 to 64 fF of wire the same way.
  Both stood under the ECO's split threshold (90% of the limit) before they were rerouted.
  ``fanout24770`` and ``fanout24782`` were added by the ECO's ``repair_design`` on estimates at
  the platform's 0.19 fF/um, against 0.26 to 0.28 fF/um extracted.

Changes (``1695884``)
---------------------

* Tree stage: each clock wire is measured along a path round the macro field (along the
  driver's row, up or down the nearest free column, a gap between macros or beyond the field's
  ends, and along the load's row). A wire over 450 um on that path gets a repeater even where
  its estimated slew is under 120 ps, and a repeater for a detoured wire stands halfway along
  the path (at most 500 um on), on a row; a straight step that ends over a macro is taken back
  towards the driver until it stands on a row.
* Global route: a clock wire whose guides, traced from driver to load, run over 450 um and more
  than 100 um beyond the straight distance gets one ``sg13g2_buf_16`` halfway along the guided
  path, on a row. It is added after the groups are balanced, and the ECO balances them again.
* ECO: estimated capacitance (the nets that the ECO makes or changes) raised 1.4 times, so that
  ``repair_design`` and the splits judge new nets as the extraction will; every net split from
  75% of a limit; a second split pass after the timing repairs, for the nets that they changed,
  then setup and hold repaired again; each split buffer placed along the path round the macro
  field, on a row.

Trials on run D's databases
---------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - e21
     - the ECO with the raised estimates and the 75% splits (no path placement, no repair after
       the second splits) on run D's ``6_final``, then ``signoff run --only electrical``
     - ``repair_design`` left 6 capacitance misses against 15 in run D; 227 and 151 splits;
       setup -0.045 ns after the second splits (not repaired then). Sign-off: 12 slew misses
       (2.656 ns at ``eco_split_11``'s input: a split buffer on the straight line over bank 10
       and the state RAM, legalised 314 um from its ``nand2_1`` driver, across both macros) and
       1 capacitance miss (319 fF). The path placement comes from this.
   * - e23
     - tree stage and global route from run D's trunk database, with the 450 um rule and the
       path round the macros (gaps open)
     - tree stage: 47 repeaters, registers 2.459 to 2.709 ns (0.250); global route: one wire
       routed round the field's west end (1,289 um on its guides for 454 um), 0.208 ns at
       global route
   * - e24
     - as e23, plus one ``sg13g2_buf_8`` 500 um along a detoured guided path
     - global route: latest register 2.841 ns, skew 0.425 ns, no pin over 150 ps on the
       estimate; the wire after the repeater 678 um long
   * - e25
     - repeaters from 400 um (not 450) and a chain of repeaters along detoured paths
     - tree stage: 64 repeaters, skew 0.322 ns; global route: the chain made its branch the
       latest, 3.021 ns, skew 0.628 ns. Dropped
   * - e26
     - e24's tree, the chain added before the balancing at global route
     - latest register 2.882 ns before the last balancing and 3.026 ns after it. Dropped
   * - e27
     - e24's tree with the global-route step of ``1695884`` (one ``sg13g2_buf_16`` halfway)
     - global route: registers 2.416 to 2.804 ns (0.388), no pin over 150 ps on the estimate;
       no clock wire over 450 um on its guides but the trunk's own stages and the two halves of
       the detoured wire (621 and 646 um)
   * - e28
     - the ECO of ``1695884`` on run D's ``6_final``, its final stage, the own clock check and
       ``signoff run --only electrical``
     - ECO: 6 capacitance misses after ``repair_design``, then no slew or capacitance miss in
       its own count; setup +0.154 ns, hold +0.050 ns (fast) on its estimates, +0.139 ns and
       -0.032 ns on the final extraction of the flow SDC (``scan_in[6]`` straight into its first
       flop's ``SCD``, as run D's stitch left it). Sign-off electrical: 45 of 46 items pass, no
       slew and no capacitance miss at any corner; ``port_buffers`` fails on five scan inputs of
       run D's stitch (the stitch of ``a0e99b2`` buffers them). Clock check: 3 pins over 150 ps
       (run D's tree, 0.213 ns at ``clock_repeater_13/A``)

A probe of the trunk stage (not in the repository): gates fed by the trunk buffer nearest along
the path round the macros, rather than as the crow flies. With feeds capped at six loads each,
bank 10's gate still hung 1,019 um round the field from its feed (520 um straight), bank 7's
895 um; only trunk buffers in every channel would end such branches. Left for a later change.

Run E: clock tree
-----------------

.. list-table::
   :header-rows: 1

   * - slow corner, ``core_clk``
     - run D (``5ca7d90``)
     - run E (``1695884``)
   * - tree stage: repeaters
     - 22
     - 47, and 2 after the SRAM clocks
   * - tree stage, after repair
     - registers 2.479 to 2.728 ns (0.248)
     - registers 2.459 to 2.709 ns (0.250)
   * - global route, after rebalancing and repeaters
     - registers 2.451 to 2.818 ns (0.368), none over 150 ps
     - registers 2.416 to 2.810 ns (0.394), none over 150 ps; one wire round the field's
       west end (1,246 um on its guides) got a repeater halfway
   * - final extraction before the ECO, every sink
     - 2.394 to 2.965 ns (0.571), 3 pins over (0.249 ns)
     - 2.343 to 3.059 ns (0.716), 2 pins over (0.153 ns), latest bank 6's ``A_CLK``
   * - ECO database, every sink (``make layout-checks``)
     - 2.534 to 2.964 ns (0.431), 3 pins over
     - 2.557 to 3.031 ns (0.474; registers 0.375), 2 pins over (0.150 ns)

The long and detoured wires are gone: no clock pin of run E's ECO database reads over 0.150 ns
at the slow corner (0.100 ns at typical, 0.067 ns at fast), against 0.249 ns in run D. Two pins
sit at the limit and fail it by under 1 ps: ``u_history_banks.g_bank[4].u_gate.u_icg/GCLK`` and
``clock_tree_2301/A`` on the same net, an ``sg13g2_slgcp_1`` gate driving the ``sg13g2_buf_16``
at the top of its tree 16 um away. The tree stage builds every such top buffer at
``sg13g2_buf_16``, and the gate has no stronger variant.

The insertion delay misses: bank 6's clock pin at 3.031 ns against 3.0. Bank 6's gate hangs on
``clock_trunk_channel_a_2`` in pin channel A and its registers lie in the channel below bank 6,
across two rows of banks. The tree stage counted the 20 um gap between the bank columns as open
and the global route took the wire round the field's west end instead (1,246 um); the repeater
that the global route stage put halfway kept its slew at 0.150 ns or under, but the branch,
balanced on the placement estimate with four delay buffers in front of the gate and five in
front of its SRAM's clock buffer, came last. The ECO's balancing only delays the other groups
(48 groups by 54 buffers, latest register 2.975 ns on the extraction), and bank 6's SRAM clock
pin, 0.093 ns after its registers, stays the latest sink. Skew (0.474 ns) and every SRAM window
(-0.093 to +0.140 ns) pass.

Run E: electrical
-----------------

The ECO's own count::

    Electrical violations: 32 slew, 20 capacitance, 45 fanout      (before the ECO)
    Electrical violations: 0 slew, 3 capacitance, 0 fanout         (after repair_design, estimates raised 1.4x)
    Long nets split: 212
    Long nets split after timing repair: 150
    ECO cells: 621 added, 25 resized, 0 removed, 6630 nets rerouted (3516 clock nets)

Sign-off (``signoff run --record``, electrical)::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout24824/X 322 fF (at most 300), u_tracker.u_state_ram.u_macro/A_DOUT[21] 65.14 fF (at most 64)

alike in all five modes at the slow corner; no slew miss, ``port_buffers`` passes (the scan
input buffers of ``a0e99b2``), and typical and fast pass. Both misses are nets that the route
took further than the ECO judged:

* ``fanout24824`` is an ``sg13g2_buf_1`` that the ECO's ``repair_design`` added for fanout. It
  drives six loads beside it and two 360 um north across banks 12 and 9, about 440 um away
  both as the crow flies and on the path round the macros, which counts the gap between the
  bank columns as open; 322 fF says the route went further round, as the clock wire of bank 6
  did.
* The state RAM's ``A_DOUT[21]`` drives one buffer 505 um east along the RAM's foot. Its wire
  read 42 fF in the flow's extraction of ``6_final``, under the 75% split threshold (48 fF), and
  61.5 fF after the ECO rerouted it; the same pin missed in run D.

Run E: sign-off
---------------

``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --record`` on run
E's ECO database, by hand in its checkout (see the top of this record), in 76 minutes for DRC::

    PASS design, size, placement, structure, bench, antenna, grid, equiv, parasitics, crossings,
         slack, corners, macros, coverage, rtl, exceptions, constrained, clocks, sdc, gatesim,
         routing, power, mutants, ir, lvs, drc, goals
    FAIL electrical   41 of 46 items passed
    figures: ... power_mw=61.333 period_ns=8.333 setup_slack_ns=0.37572 hold_slack_ns=0.026877 ...
    SIGNOFF FAIL notchback_ddt (not signed off): 27 passed; failed: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Slack passes in all five modes at all three corners (setup +0.376 ns, hold +0.027 ns). DRC
(the kit's deck, no waiver) and LVS pass on the ECO database, routing and antenna pass, and
crossings passes. The run wrote its 15 figures to ``runs/signoff.csv``.

Run E: own checks and acceptance runs
-------------------------------------

``scripts/signoff_all.sh`` in run E::

    reset-x: PASS
    layout-checks: FAIL
      clock_tree_check slow func: insertion 3.031 ns, skew 0.474 ns, worst slew 0.150 ns: FAIL   (alike in every mode)
      clock_tree_check typ func: insertion 1.930 ns, skew 0.305 ns, worst slew 0.100 ns: PASS
      clock_tree_check fast func: insertion 1.327 ns, skew 0.213 ns, worst slew 0.067 ns: PASS
      Hold-repair area: 22682 um2 of 1051122 um2 standard-cell area, 2.16%, limit 10%: PASS
      Standard cells 69804 (1051122 um2, without fill and decap), macros 14: utilization 0.6210
      tm2_spacing_check: PASS
    sim-checks: PASS
      COMPARE 0 differences from build/flow/scan_chains.txt
      SCAN_SHIFT PASS        (8 chains of 868, 1,825 bits a chain, 0 mismatches)
      GATE_MBIST PASS        (20,495 cycles, SVF played with 0 mismatches; bank 9's fault found)

Each own check also failed as it must on its bad input. ``make views`` built every view from
``7_final`` and read the five stand-alone SDCs back with no error.

Power by mode on run E's ECO database at the typical corner (``make sim-checks``): tracking
70.43 mW, MBIST 64.55 mW, shift 31.53 mW; tracking draws most. Sign-off's power check read
61.33 mW and its static IR check 0.41% on VDD (4.95 mV) and 0.42% on VSS (5.05 mV) at that
power, fed at the six TopMetal2 points of each rail. Scaled with the current to 1.25 times
tracking's 70.43 mW (88.03 mW), the worse rail drops 0.42% x 88.03 / 61.33 = 0.60%, against the
specification's 2%.

After run E
-----------

The insertion miss comes from delay buffers that the tree stage put in front of a gate and an
SRAM clock on the placement estimate, which the later balancing can only add to. The commit
after this record lets the balancing take them out again:

* At the global route and in the ECO, a gate's group that has come last, more than 0.08 ns
  after the next, gives up the delay buffers in front of its gate, one at a time (up to eight),
  before the other groups are delayed. The resizer's ``remove_buffers`` takes each out by name:
  removed by odb alone, a cell left the parasitics estimate inconsistent (EST-0104 in the first
  try of trial e30).
* An SRAM clock pin that lags its read-data registers by more than 0.08 ns gives up the
  ``sg13g2_buf_2`` delay buffers in front of its SRAM clock buffer while it still lags so.

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - e30
     - the ECO of the commit after this record on run E's ``6_final``, its final stage and the
       own clock check
     - the ECO's balancing took 2 delay buffers out of the latest group and delayed 6 groups
       by 6 buffers, latest register 2.770 ns on the extraction (run E's own ECO: 48 groups by
       54 buffers, 2.975 ns). On the final extraction at the slow corner: insertion 2.753 ns
       (pass), skew 0.310 ns (pass), but 6 clock pins over 150 ps, up to 0.158 ns, all at a bank
       gate's output or the ``sg13g2_buf_16`` that it drives (banks 10 and 11); typical 0.103 ns
       and fast 0.068 ns pass. Flow SDC on the final extraction: setup +0.446 ns, hold +0.015 ns
       (fast). Sign-off was not run on it
   * - e31
     - the global route stage of the same commit on run E's tree database
     - one delay buffer taken out; registers 2.416 to 2.734 ns (0.317), no pin over 150 ps on
       the estimate, setup +0.057 ns (run E's global route: 2.416 to 2.810 ns, 0.394, setup
       -0.037 ns on the flow SDC)
   * - e32
     - the tree stage with the buffers behind a clock gate made ``sg13g2_buf_8`` (for the two
       pins at 0.150 ns)
     - 79 repeaters and 39 more after the SRAM clocks, registers 2.448 to 2.829 ns (0.381)
       against run E's 2.459 to 2.709 ns (0.250), worst estimated slew still 0.147 ns. Dropped

What was not run
----------------

* ``signoff run --release`` was not run: the own clock check misses insertion and slew, and
  electrical fails, so release 1.0 is not made.
* The removal of delay buffers is in no full run. Trial e30 shows it meeting insertion and
  skew on run E's route, with 6 pins over the slew limit at three bank gates. Traced on e30's
  final extraction, the gates' clock inputs are sharp (0.038 to 0.049 ns); what sets the output
  is the wire to the ``sg13g2_buf_16`` that each gate drives. The three failing gates stand
  about 20 um from that buffer (0.151 to 0.157 ns), the others about 8 um, abutting
  (0.127 to 0.136 ns). The next change puts each buffer beside its gate in the ECO.
* The ECO still judges a signal net by its estimate or its earlier extraction, and two nets
  that the route took further than that estimate missed their capacitance limit. A split for
  nets whose loads lie across a row of macros was not tried.
* The full MBIST run was not simulated with SDF; only the scan flush was, on run D's database
  (run record *Closing run D*). Run E's database was not simulated with SDF.
* The lanes and the tracker are placed as the placer leaves them; region guides were not tried.
