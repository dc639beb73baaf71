ECO sizing round
================

Release run R3 (run record *Release run R3*) failed sign-off on setup by 0.075 ns on one path,
from the tracker's state register to the sequencer's, which the ECO's own view had read at
+0.070 ns: the ECO judges the nets that it changes by estimates and routes them again after its
repairs, and its output's extraction read that path 0.146 ns worse. A setup margin on that view
(run R3e) did not reach the path either, since it came out 0.36 ns slower once rerouted. This
record gives the second ECO round that reads the first round's own extraction, built and tried
on R3's final database before it entered the flow.

Probes on R3's 7_final
----------------------

Each probe read a copy of R3's ``7_final`` database and its extraction (``7_final.spef``) as
the second round's input, at six threads, with the flow SDC.

.. list-table::
   :header-rows: 1

   * - probe
     - what it did
     - outcome
   * - second round built like the first (``flow/eco.tcl`` with its input and output named, a
       setup margin of 0.1 ns, routed estimates)
     - read the extraction (setup -0.076 ns, hold +0.001 ns), then the incremental global route
       from the guides in the database
     - stopped in ``repair_design`` on ``RSZ-0074`` (a route to 7 of a net's 8 pins): the
       first round's guides miss 28 pins (``EST-0026``) that its last placement steps moved.
       A fresh global route routed no net, since every net was already routed (``Routed nets:
       0``).
   * - the same with placement estimates for the nets that it changes
     - 92 and 65 long nets split, setup +0.247 ns in its view, 1,830 nets rerouted, detailed
       route 10.0 min
     - stopped in the antenna repair's maze route on a heap underflow (``GRT-0183``, on a net
       of its own splits)
   * - sizing only (``flow/eco_sizing.tcl``)
     - ``repair_timing -setup`` to a 0.1 ns margin with buffering, cloning, pin swaps and buffer
       removal off, the extraction read again after the pass; resized cells legalised with
       every other cell held; the changed nets rerouted on an incremental global route; antenna
       rounds as in the first round
     - one cell resized: ``_84485_``, the ``sg13g2_inv_1`` that drives the tracker's clock gate
       enable (140 fF, five loads), to ``sg13g2_inv_2``; two nets rerouted in 6.2 min; one net
       beside them (``net17515``) came out over the antenna ratio and took a diode in the first
       antenna round (6.5 min)

A first start of the sizing probe crashed in the resizer's first move (signal 11 in the global
router's database callback, ``addDirtyNet``), since no incremental global route was open; the
stage opens one before its repair. A second stopped on ``EST-0104`` (inconsistent parasitics),
since the fillers were removed after the parasitics were estimated; they go first.

The sizing probe's result, extracted by the final stage (``flow/finish.tcl``, as ``7_final2``)
and timed by sign-off (``signoff run --only slack`` with an output folder of its own)::

    Setup at slow: worst slack 0.296 ns, total negative slack 0.000 ns
    Hold at fast: worst slack 0.022 ns, total negative slack 0.000 ns
    PASS  slack        105 of 105 items passed, 203 s
    figures: period_ns=8.333 setup_slack_ns=0.29623 hold_slack_ns=0.021596

against R3's -0.075 ns setup and +0.001 ns hold. Only slack was run on it; the other checks,
the GDS and the own checks were not.

The stage
---------

``make eco`` now runs: the first round (``flow/eco.tcl`` on ``6_final``, written as
``7_eco``); the final stage on it (``7_eco_final``, with its extraction); the sizing round
(``flow/eco_sizing.tcl``, written as ``7_eco2``), which copies its input unchanged where setup
meets the 0.1 ns margin and hold is met at both corners on that extraction; and the final stage
again (``7_final``). The procedures that both rounds use (cell states, touched nets, the ECO's
detailed route, the antenna rounds) moved to ``flow/eco_procs.tcl`` unchanged. The sizing round
adds no cell: it stops with an error if a cell was added or removed, if a clock net changed, or
if a rerouted net's pin lies outside its new guides. Hold is not repaired in it; a hold miss
that it made would show in the final stage's report and in sign-off.
