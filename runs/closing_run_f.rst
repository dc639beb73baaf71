Closing run F
=============

Runs: ``make signoff SIGNOFF_ARGS=--record`` at commit ``8e1fffd``, from a clean clone into an
empty build folder with eight threads (run F). It built every stage up to ``6_final`` and
stopped in the ECO. A second ``make signoff`` in the same folder at ``61f36c1`` (brought in by
``git pull``) rebuilt the ECO alone and was stopped by hand when its detailed route stuck at 720
violations. Run F therefore gives no sign-off verdict. Its ``6_final`` served the trials e35 to
e37, with the ECO in folders of their own (four or twelve threads). Trials are no ``make``
results, and their figures are marked so.

Causes found on run E
---------------------

* Gate-output slew (trial e30, 6 pins up to 0.158 ns). Traced on e30's final extraction at the
  slow corner, the bank gates' clock inputs are sharp (0.038 to 0.049 ns). The output follows
  the wire to the ``sg13g2_buf_16`` that the gate drives, whose input takes 16 fF: abutting gates
  (8.2 um between origins) give 0.127 to 0.136 ns, while banks 4, 10 and 11, whose buffers the
  legaliser put 20 um off, give 0.151 to 0.157 ns.
* Capacitance (run E: ``fanout24824`` 322 fF; trial e30: ``fanout24732`` 311.5 fF). On e30,
  ``fanout24732`` drives a buffer 608 um off through the 20 um gap between macro columns 2 and 3,
  which the ECO's path model counted open. The net came to 311 fF, about 1,100 um of wire, so the
  router went round. The gaps carry the clock trees and are full for signals.
* The state RAM's ``A_DOUT[21]`` (65.14 fF in run E): judged at 45 fF against a split threshold
  of 48 fF (75% of 64), then rerouted 46% longer.

Changes
-------

* ``8e1fffd``, ECO: a clock gate's buffer more than 12 um off is put on the site next to its
  gate (right, left, above or below, the first whose cells can all move), and the cells standing
  there move to the buffer's old site. The long-net splits judge a net with the wire of its way
  round the macro field added (the extraction's 0.27 fF/um), with the 20 um gaps between macro
  columns closed to signals; SRAM outputs split from 60% of their 64 fF; a split buffer stands
  up to ``span - 700 um`` along the path where 200 um would leave it over 700 um to drive.
* ``61f36c1`` (taken back in ``e424395``): placement estimates in the ECO, after run F's first
  ECO stopped in its second split pass, 483 splits in::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (164, 107) usage=65535 limit=2800
      [WARNING EST-0165] Exception during parasitic update: GRT-0229.
      [ERROR EST-0104] inconsistent parasitics state

  With placement estimates the second ECO got through its splits (395 and 250), but its global
  route ended congested (GRT-0115) and the detailed route stayed at 719 to 722 violations from
  its eleventh pass on.
* ``e424395``, ECO: the wire of the way round the field is added only to nets that the ECO will
  reroute. ``8e1fffd`` added it to nets on extracted wires too, whose extraction already holds
  their real route, and so split 67 nets of the channel data bus, the state RAM's outputs and
  the BIST address across the field, whose buffers crowded the field's ends (24 in one 50 um
  square). Repairs take global-route estimates again.

Trials on run F's route
-----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - what
     - result
   * - e35
     - run F's second ECO (``61f36c1``) up to its placement, then a global route of the 7,076
       rerouted nets alone
     - the ECO reproduced exactly (782 cells added); split buffers 24 to a 50 um square at
       both ends of the field; the lone global route had no overflow, but it does not count the
       wires that stay
   * - e36
     - as e35, with the split buffers placed on the way through the gaps
     - 51 split buffers to a 50 um square at a gap's mouth, 722 splits, detailed route at 29,610,
       3,878, 3,255 and 2,330 violations in its first four passes. Stopped
   * - e37
     - the ECO of ``e424395`` with twelve threads
     - 271 and 146 splits, 574 cells added, setup +0.332 ns and hold +0.050 ns (fast) on the
       ECO's estimates; global route congested (GRT-0115); detailed route 12,492, 1,030, 745,
       24, 3 and 0 violations. The first antenna round (40 nets) stopped:
       ``[ERROR DRT-0352] Input route guides are congested.``
   * - e39
     - e37 with Metal5 opened over the SRAMs for the ECO's global routes (as the global route
       stage does) and the router's allowance for congestion set again after the antenna repair
     - global route still congested (GRT-0115); detailed route down to 9 violations by its
       eighth pass and clean at its end; the first antenna round (51 nets) stopped on DRT-0352
       again
   * - e40
     - e39 up to the ECO's global route, with every guide's congestion mark counted
     - no guide marked after the ECO's own global route (allowed congestion); the marks come
       from the antenna repair's route
   * - e41
     - the ECO of ``d71370d`` (Metal5 open for the ECO's global routes, the antenna repair's
       congestion marks taken off its guides: 1,248 in the first round, 80 in the second) with
       twelve threads, its final stage, the own clock check at three corners and ``signoff run
       --only electrical,slack,routing,antenna,clocks``
     - see below

Trial e41
---------

The ECO of ``d71370d`` on run F's ``6_final``: 275 and 131 splits, 562 cells added, 2 delay
buffers taken out of the latest gate group and 3 from SRAM clocks, 6 gate buffers put beside
their gates (each 8.2 um off), detailed route clean after 16 passes, antennas clean after two
rounds. Sign-off on its final database::

    PASS  antenna      1 of 1 items passed, 67 s
    PASS  electrical   46 of 46 items passed, 189 s
    PASS  slack        105 of 105 items passed, 190 s
    PASS  clocks       55 of 55 items passed, 324 s
    PASS  routing      6 of 6 items passed, 330 s
    figures: wire_length_um=3.5925e+06 period_ns=8.333 setup_slack_ns=0.094676 hold_slack_ns=0.019633

Own clock check on the final extraction, ``func`` mode:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion
     - skew
     - worst clock slew
   * - slow
     - 2.727 ns
     - 0.383 ns
     - 0.143 ns (``clock_tree_2280/A``)
   * - typical
     - 1.742 ns
     - 0.252 ns
     - 0.095 ns
   * - fast
     - 1.205 ns
     - 0.190 ns
     - 0.068 ns

DRC, LVS, power, IR, the other modes of the own checks, the simulations and the views were not
run on e41's database. The ECO's global route still ends congested (GRT-0115) with Metal5
open over the SRAMs; where it is congested was not found, since the incremental route writes
no congestion report.

Trial e33
---------

The ECO of ``8e1fffd`` (global-route estimates) on run E's ``6_final`` with four threads, its
final stage, the own clock check at three corners and ``signoff run --only electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - trial e30
     - trial e33
   * - gate buffers moved beside their gate
     -
     -
     - 6, each now 8.2 um off
   * - splits (first and second pass)
     - 
     - 210 and 145
     - 419 and 177
   * - insertion delay, slow
     - 3.031 ns
     - 2.753 ns
     - 2.774 ns
   * - skew, slow
     - 0.474 ns
     - 0.310 ns
     - 0.330 ns
   * - worst clock slew, slow
     - 0.150 ns (2 pins over)
     - 0.158 ns (6 pins over)
     - 0.143 ns (none over)
   * - sign-off electrical
     - 2 capacitance misses
     - ``fanout24732`` 311.5 fF
     - 46 of 46 items pass
   * - flow SDC on the final extraction
     - setup +0.376 ns, hold +0.027 ns (sign-off)
     - setup +0.446 ns, hold +0.015 ns
     - setup +0.396 ns, hold +0.025 ns

e33's only sign-off failure was the stale pending row for electrical, which sign-off asks to
remove once nothing fails under it.

Lanes and tracker
-----------------

The lanes and the tracker stay where the placer leaves them, over the east half and along the
south edge. ``scripts/clock_group_report.tcl`` on run E's final database and slow extraction
(excerpt, arrivals in ns, span of the registers in um):

.. code-block:: text

   gate                                          sinks  gate ns  min ns  max ns  tree ns  span um
   u_tracker.u_clock_gate.u_icg                    649    1.559   2.574   2.713    1.154  880 x 741
   g_lane\[1\].u_lane.gate.u_icg                   752    1.637   2.621   2.720    1.083  864 x 748
   g_lane\[0\].u_lane.gate.u_icg                   610    1.734   2.696   2.753    1.019  795 x 416
   u_tracker.u_clock_gate.u_icg_east_north         552    1.749   2.726   2.795    1.046  811 x 378
   g_lane\[0\].u_lane.gate.u_icg_east              156    1.802   2.607   2.818    1.016  392 x 696
   u_history_banks.g_bank\[5\].u_gate.u_icg         32    2.123   2.654   2.658    0.535  396 x   4
   u_history_banks.g_bank\[9\].u_gate.u_icg         33    2.189   2.861   2.885    0.695  396 x  53
   u_history_banks.g_bank\[6\].u_gate.u_icg         33    2.241   2.928   2.949    0.708  417 x   4

The spread trees run 0.3 to 0.45 ns deeper than the budget's 0.80 ns below a gate, but the
trunk taps their gates early, and their latest registers stay 0.13 ns or more under the banks
across the field, which set the insertion delay. The spread costs tree depth and clock power,
not insertion or skew. Region guides were not tried.

MBIST with SDF
--------------

``scripts/gate_mbist_check.sh --sdf`` (``make mbist-sdf`` runs the three cases side by side)
plays ``handoff/tap/mbist.svf`` in Icarus on the netlist of run E's ``7_final`` with the cell
delays of its slow or fast extraction, written by OpenSTA under ``constraints/mbist.sdc``. It
was run by hand on run E's database with ``--build`` in a folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - slow
     - 27 min (vvp 1,629 s)
     - ``GATE_MBIST PASS``; ``MBIST_STATUS 500f0001: done 1, busy 0, fail 0000, cycles 20495``;
       ``SVF played: 9 scans, 4336 TCK cycles, 0 mismatches``
   * - fast
     - 30 min (vvp 1,769 s)
     - as slow
   * - slow, stuck-at-1 at bank 9, address 301, bit 17
     - 29 min (vvp 1,711 s)
     - ``SVF MISMATCH line 58``, ``fail bits 0200: bank 9``, ``GATE_MBIST FAIL: 2 errors``, as
       it must

The first fault run passed when it should have failed: in Icarus, ``%m`` inside the SRAM
models ends in an unnamed block, so with plain macro names every model read bank 8 as its own
and the fault landed nowhere. The macros now keep their escaped names in the Icarus netlist,
and the runs above were made again with that. Icarus applies no timing check (7,047 warnings,
none other than unsupported timing checks), the wire delays are left out, and the SRAM models
have no delays, so these runs show function with cell delays and no timing margin. The SDF
written under ``constraints/mbist.sdc`` equals the one under ``constraints/shift.sdc`` apart
from its date.
