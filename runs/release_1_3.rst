Release 1.3 (release run R9)
============================

R9 is the release run of 1.3: ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` at commit
``1e46a9b``, from a clean clone beside the locked copy, so that sign-off's lock check compares
the two, into an empty build folder (``build`` linked to a new folder under ``/var/cache``).
Every stage ran from the sources in that one make call, and no stage was run by hand. It is the
first release with an antenna diode beside every SRAM input and beside every cell input that an
SRAM output drives (``flow/macro_diodes.tcl``, ``7d86bcc``), with the ECO's removal of
repeaters over the macro field (``aadb96a``), the strict antenna check on the final GDS among
the layout checks (``7d86bcc``, ``c261df6``) and the bench checks of ``c58f5fd``.

Result: **SIGNOFF PASS**, 30 checks passed, none failed, and every own check passes in the same
run (``build/signoff_summary.txt``). ``make`` exited 0 after ``make views``.

R9's ``6_final`` and ``7_final`` databases and DEFs are byte for byte those of runs R8 and R8b
(``cmp`` against R8b's folder), so R9 repeats at 8 threads the layout that R8 and R8b built in
one folder at two commits, now from one commit and an empty folder. The layout picture
``runs/7_final.png`` drawn from R9's ``7_final`` by ``make picture`` equals the committed one.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - notes
   * - synthesis, floorplan, macros, pins, grid
     - 21:59:34
     - started 21:58:05 (2026-12-29)
   * - placement, scan, trunk
     - 22:04:50
     -
   * - tree stage
     - 22:11:57
     -
   * - global route
     - 22:15:01
     - 2,202 macro diodes added before the first route, 584 pins with a diode already; 0
       overflow; setup +0.021 ns at slow, hold +0.035 ns at fast
   * - detailed route and ``6_final``
     - 23:16:39
     - antenna rounds 41, 4 and 0 nets; setup -0.173 ns (TNS -0.490 ns), hold -0.019 ns at fast,
       as R8's ``6_final``
   * - ECO, first round (``7_eco``)
     - 00:41:46
     - 2 clock repeaters, 2 clock group delay buffers removed, 28 repeaters over the macro field
       taken out, 653 cells added, 29 resized, 4 removed, access points cleared on 39 cells,
       6,993 nets rerouted (3,542 clock nets); detailed route 51.0 min, antenna rounds 30.4 min
       (57 and 2 nets)
   * - ``7_eco_final``, ECO sizing round (``7_eco2``), ``7_final``
     - 00:47:08
     - setup +0.173 ns and hold +0.040 ns met on ``7_eco_final``'s extraction, so the sizing
       round wrote its input unchanged
   * - GDS with density fill
     - 00:52:52
     -
   * - sign-off and the own checks side by side (``scripts/signoff_all.sh``)
     - about 01:41 (sign-off's verdict after 2,287 s)
     - layout checks 2,186 s, four-state reset 5 s, simulations 2,905 s; ``make views`` after
       them, make done at 01:51:08, 3 h 53 min from the start

The ECO's detailed route and antenna rounds (81 minutes together) are most of the run; R7's
took 22.6 minutes. The SDF simulations below ran beside sign-off at the lowest priority from
00:53 on and slowed it; the split of the ECO's time between the diodes along the pin edges and
the 281 and 147 long-net splits was not traced.

Verdict
-------

Sign-off's lines (``build/logs/signoff_signoff.log``), notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  placement    3 of 3 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 188 s
    PASS  bench        17 of 17 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  grid         7 of 7 items passed, 298 s
    PASS  coverage     9 of 9 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 484 s
    PASS  electrical   46 of 46 items passed, 490 s
    PASS  macros       11 of 11 items passed, 501 s
    PASS  slack        105 of 105 items passed, 555 s
    PASS  corners      21 of 21 items passed, 561 s
    PASS  crossings    22 of 22 items passed, 561 s
    PASS  rtl          6 of 6 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  exceptions   3 of 3 items passed, 1142 s
    PASS  constrained  40 of 40 items passed, 1188 s
    PASS  clocks       55 of 55 items passed, 1191 s
    PASS  sdc          49 of 49 items passed, 1213 s
    PASS  routing      6 of 6 items passed, 1311 s
    PASS  power        5 of 5 items passed, 1435 s
    PASS  mutants      2 of 2 items passed, 1530 s
    PASS  ir           2 of 2 items passed, 1572 s
    PASS  lvs          11 of 11 items passed, 1910 s
    PASS  drc          3 of 3 items passed, 2275 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS notchback_ddt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's figures (``build/signoff/notchback_ddt/report.json``): setup +0.173 ns
(``g_lane[1].u_lane.phasor.doppler_adder.a[21]`` to ``g_lane[1].u_lane.phasor.folded_sine[3]``,
func, mbist and tap, slow), hold +0.0293 ns (``u_config_ahb.snapshot[22]`` to
``u_config_core.cfg_kp[14]``, shift and capture, fast; +0.0399 ns in func, mbist and tap,
``u_mbist.bist_compare[4]`` to the scan input of bank 0's ``read_sampled``), power 61.53 mW, IR
drop 0.42% (5.09 mV), cell area 1,069,502 um2 (72,799 cells), wire length 3,660,053 um, 88,032
timed and 15,093 excepted endpoints, 5,361 crossings, die 3,525,412 um2 at aspect 1.4895, 93,077
cycles a symbol. The record check holds them to ``runs/signoff.csv`` of ``1e46a9b`` and passes.

DRC ran the kit's deck with the density rules on the filled GDS (590 rules) and found no
marker. Densities: Activ 35.54% (minimum 35%), GatPoly 22.19%, Metal1 45.01%, Metal2 41.52%,
Metal3 41.08%, Metal4 45.94%, Metal5 42.64%, TopMetal1 47.16%, TopMetal2 47.79%. The kit's extra
rules were not run (sign-off's note: a release of over 10,000 cells leaves them out), and no
separate ``--only drc`` run with them was made on R9's GDS.

Own checks
----------

All pass (``build/signoff_summary.txt``), and each failed, as it must, on its bad input.

* Clock tree on the final extraction, every mode: ``core_clk`` insertion 2.908 ns at slow
  (limit 3.0 ns), 1.867 ns at typical, 1.287 ns at fast; skew 0.468 ns at slow over the
  registers and the 28 macro clock pins (limit 0.6 ns), 0.300 ns at typical, 0.206 ns at fast;
  worst clock slew 0.143 ns at slow (``clock_tree_1367/A``, limit 0.150 ns), 0.104 ns at
  typical, 0.098 ns at fast; 0 clock nets without parasitics at every corner; every SRAM clock
  -0.056 to +0.084 ns from its read-data registers at slow, -0.021 to +0.044 ns at fast (window
  0.15 ns).
* Fabric reset lead over the acknowledge it sets: -2.808 ns at slow, -1.076 ns at fast, -1.675
  ns at typical (limit 2.0 ns).
* Hold buffers 23,694 um2, 2.22% of the standard-cell area (limit 10%); utilization 0.6263;
  TopMetal2 spacing: 0 pairs under 2 um, and none under 5 um beside wide lines.
* Strict antenna check on ``build/flow/7_final.gds``: 0 failing gates, 8 gates at 200.2 to
  200.5 that may stand (worst 200.5 on Metal3 at (947.21, 289.62); limit 200, standing up to
  220); the inverter with 100 um of Metal1 on its input failed, as it must. The 8 gates were not
  traced to their cells.
* Four-state reset: pass.
* Scan: 8 chains of 868 traced from ``7_final``, 0 differences from the chain file; test mode
  set through ``handoff/tap/scan_setup.svf`` and left through ``scan_exit.svf``, every chain
  flushed (1,825 bits a chain, walking one seen) with 0 mismatches at zero delay.
* Full MBIST through ``handoff/tap/mbist.svf`` at zero delay: done after 20,495 cycles with no
  fail bit (``500f0001``), 0 SVF mismatches (9 scans, 4,336 TCK cycles); with a stuck bit in
  bank 9 (``9:301:17:1``) the SVF compare fails and bank 9 is read back.
* Power by mode at typical, on the routed netlist with each mode's own activity: tracking
  70.673 mW (the highest), MBIST 64.685 mW, shift 31.776 mW.

IR drop: sign-off's static drop is 0.42% (5.09 mV) at its 61.53 mW. Scaled to 1.25 times
tracking's 70.673 mW (88.34 mW), the drop is 7.31 mV, 0.61% of 1.2 V, within the
specification's 2%.

Views
-----

``make views`` built every view in ``build/flow/views/`` from ``7_final`` at the end of the run:
the GDS with fill, the two netlists, the LEF abstract (its check passes and its broken copy
fails), SPEF at three corners, Liberty models for func, shift, capture and tap at slow and fast
(one session each, one corner loaded), and the five stand-alone SDCs, each read back by OpenSTA.

SDF simulations
---------------

While sign-off ran, ``nice -n 19 make scan-shift-sdf mbist-sdf SIM_BUILD=build/sdf_checks
SIM_SUMMARY=build/sdf_checks.txt -o build/flow/7_final.odb -o build/flow/7_final.gds -o
build/flow/7_final.spef`` ran in R9's checkout on ``7_final`` (00:53 to 02:21); make exited 0. Icarus, with the
kit's cell models and the SDF of the final extraction:

* scan flush at slow (2,316 s) and fast (2,400 s): the chains traced again (0 differences),
  1,825 bits a chain, 0 mismatches, walking one seen; 7,047 SDF warnings, none other than on
  timing checks that Icarus does not support; the slow run with a chain a flop too long failed
  as it must.
* full MBIST through ``handoff/tap/mbist.svf`` at slow and fast: done after 20,495 cycles with
  no fail bit, 0 SVF mismatches, 7,047 SDF warnings, none other than on unsupported timing
  checks; at slow with a stuck bit in bank 9 (``9:301:17:1``) the SVF compare fails and bank 9
  is read back, as it must.

Icarus checks no setup or hold here: these runs show function with the SDF's delays, not
timing.

The antenna tool row tried again
--------------------------------

``signoff/pending`` holds a ``tool:`` row for the nets across the SRAM edges. Tried again with
sign-off 1.6d: its help on the antenna check still says that of a macro it sees only what the
macro's LEF states. As a probe, R8b's ``7_final`` (equal to R9's) was written with all 2,238
``macro_diode_*`` cells taken out and their wires left, and ``signoff run --only antenna`` on
that database (own ``--out``) passed. The strict check on that database's GDS, streamed without
fill, also found no failing gate (12 gates from 200.2 to 203.8 that may stand), so
on this routing the probe shows no net that one check fails and the other passes; it neither
confirms nor clears the row. The row stays, since the help text describes the blind spot and the
release 1.2 layout had such faults; the strict check stands in.

What this run did not cover
---------------------------

* The extraction behind the slack and the views has no fill capacitance, since the fill is in
  the GDS only; its effect on slack was not measured.
* Hold at the fast corner has 0.0293 ns to spare (shift and capture); the ECO's sizing round
  repairs setup only.
* ``core_clk`` insertion at slow is 2.908 ns against the 3.0 ns limit, and skew 0.468 ns against
  0.6 ns; which sinks set them was not traced.
* The kit's extra DRC rules were not run on R9's GDS.
* Icarus checks no setup or hold in the SDF runs.
