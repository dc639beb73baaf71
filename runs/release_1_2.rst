Release 1.2 (release run R7)
============================

R7 is the release run of 1.2: ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` at commit
``abb027c``, from a clean clone beside the locked copy, so that sign-off's lock check compares
the two, into an empty build folder. Every stage ran from the sources in that one make call,
and no stage was run by hand. It is the first layout of the MBIST and ``A_BIST_EN`` reset
changes (``10508e9``), the fabric reset bound and the scan-mode crossing entries (``dda8f7f``,
``fd9a88b``), the ECO's SRAM clock trim rounds (``1711b61``), the sizing round's clock reroute
(``873aa88``) and its access point mend (``6b93ea5``), with ``runs/signoff.csv`` renewed for
the exceptions figures (``abb027c``; run record *Release runs R5 and R6, and runs R6e and R6f*).

Result: **SIGNOFF PASS**, 30 checks passed, none failed, and every own check passes.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - notes
   * - synthesis, floorplan, macros, pins, grid
     - 21:40:13
     - started 21:38:48
   * - placement, scan, trunk
     - 21:45:12
     -
   * - tree stage
     - 21:52:05
     -
   * - global route
     - 21:55:03
     -
   * - detailed route and ``6_final``
     - 22:43:07
     - setup -0.239 ns (TNS -0.699 ns), hold -0.025 ns (fast), as R6's ``6_final``
   * - ECO, first round (``7_eco``)
     - 23:08:08
     - SRAM clock delay buffers 6, 3, 2 and 0 in four rounds, every SRAM then -0.037 to
       +0.080 ns ahead of its read-data registers on the round's estimate; 670 cells added, 28
       resized, 5 removed, access points cleared on 38 resized or turned cells, 7,070 nets
       rerouted (3,538 clock nets); detailed route 12.0 min, antenna rounds 10.6 min
   * - ``7_eco_final``, ECO sizing round (``7_eco2``), ``7_final``
     - 23:16:07
     - on ``7_eco_final``'s extraction setup -0.154 ns (TNS -0.191 ns), hold +0.028 ns; three
       cells resized (``_59378_`` and ``_59919_`` ``nor2_1`` to ``nor2_2``, ``_59973_``
       ``a21oi_1`` to ``a21oi_2``), access points cleared on all three, guide check passed, 10
       nets and the 3,538 clock nets routed again (detailed route 4.7 min); setup +0.290 ns on
       the round's extracted wires
   * - GDS with density fill
     - 23:18:31
     -
   * - sign-off and the own checks side by side (``scripts/signoff_all.sh``)
     - 23:48 (sign-off's verdict after 1,029 s)
     - layout checks 287 s, four-state reset 2 s, simulations 1,432 s; ``make views`` after
       them, done 23:48:34, 2 h 10 min from the start

Verdict
-------

Sign-off's lines (``build/logs/signoff_signoff.log``), notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  bench        17 of 17 items passed, 103 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  macros       11 of 11 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  electrical   46 of 46 items passed, 209 s
    PASS  coverage     9 of 9 items passed, 209 s
    PASS  slack        105 of 105 items passed, 222 s
    PASS  corners      21 of 21 items passed, 227 s
    PASS  crossings    22 of 22 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 335 s
    PASS  constrained  40 of 40 items passed, 354 s
    PASS  clocks       55 of 55 items passed, 355 s
    PASS  exceptions   3 of 3 items passed, 356 s
    PASS  sdc          49 of 49 items passed, 379 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  power        5 of 5 items passed, 576 s
    PASS  ir           2 of 2 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  lvs          11 of 11 items passed, 835 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS notchback_ddt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's figures: setup +0.294 ns (``u_history_banks.ch_sel[0]`` to
``g_lane[0].u_lane.mac.multiplier_ac.multiplicand[5]``, func, mbist and tap, slow), hold
+0.0278 ns (``u_config_ahb.snapshot[22]`` to ``u_config_core.cfg_kp[14]``, shift and capture,
fast; +0.0289 ns in func, mbist and tap, ``scan_in[4]`` to bank 11's ``din_q[21]`` scan input),
power 61.57 mW, IR drop 0.42% (5.07 mV on VSS, 5.00 mV on VDD, against sign-off's 1.6%), cell
area 1,058,799 um2 (70,674 cells), wire length 3,662,464 um, 88,033 timed and 15,095 excepted
endpoints, 5,361 crossings, die 3,525,412 um2 at aspect 1.4895, 93,077 cycles a symbol. The
record check holds them to ``runs/signoff.csv`` of ``abb027c`` and passes.

DRC ran the kit's deck with the density rules on the filled GDS (590 rules) and found no
marker. Densities: Activ 35.48% (minimum 35%), GatPoly 22.30%, Metal1 45.07%, Metal2 41.69%,
Metal3 41.04%, Metal4 45.99%, Metal5 42.52%, TopMetal1 47.16%, TopMetal2 47.79%.

Own checks
----------

All pass (``build/signoff_summary.txt``), and each failed, as it must, on its bad input.

* Clock tree on the final extraction, every mode: ``core_clk`` insertion 2.892 ns at slow
  (limit 3.0 ns), 1.817 ns at typical, 1.235 ns at fast; skew 0.455 ns at slow over 6,356 sinks
  with the 28 macro clock pins (limit 0.6 ns), 0.252 ns at typical, 0.156 ns at fast; worst
  clock slew 0.143 ns at slow (``clock_tree_1367/A``, limit 0.150 ns), 0.101 ns at typical,
  0.094 ns at fast; 0 clock nets without parasitics at every corner; every SRAM clock -0.060 to
  +0.080 ns from its read-data registers at slow, -0.023 to +0.049 ns at fast (window 0.15 ns).
* Fabric reset lead over the acknowledge it sets: -2.822 ns at slow, -1.081 ns at fast, -1.685
  ns at typical (limit 2.0 ns).
* Hold buffers 24,240 um2, 2.29% of the standard-cell area (limit 10%); utilization 0.6232;
  TopMetal2 spacing: 0 pairs under 2 um, and none under 5 um beside wide lines.
* Four-state reset: pass.
* Scan: 8 chains of 868 traced from ``7_final``, 0 differences from the chain file; test mode
  set through ``handoff/tap/scan_setup.svf`` and left through ``scan_exit.svf``, every chain
  flushed (1,825 bits a chain, walking one seen) with 0 mismatches at zero delay.
* Full MBIST through ``handoff/tap/mbist.svf`` at zero delay: done after 20,495 cycles with no
  fail bit (``500f0001``), 0 SVF mismatches (9 scans, 4,336 TCK cycles); with a stuck bit in
  bank 9 the SVF compare fails and bank 9 is read back.
* Power by mode at typical, on the routed netlist with each mode's own activity: tracking
  70.717 mW (the highest), MBIST 64.733 mW, shift 31.799 mW.

IR drop: sign-off's static drop is 0.42% on VSS (5.07 mV) at its 61.57 mW. Scaled to 1.25 times
tracking's 70.717 mW (88.40 mW), the VSS drop is 7.27 mV, 0.61% of 1.2 V, within the
specification's 2%.

Views
-----

``make views`` built every view in ``build/flow/views/`` from ``7_final`` at the end of the run:
the GDS with fill, the two netlists, the LEF abstract (its check passes and its broken copy
fails), SPEF at three corners, Liberty models for func, shift, capture and tap at slow and fast
(one session each, one corner loaded), and the five stand-alone SDCs, each read back by OpenSTA;
the read-back failed, as it must, on a missing port and a changed budget.

SDF simulations
---------------

While sign-off ran, ``nice -n 19 make scan-shift-sdf mbist-sdf SIM_BUILD=build/sdf_checks
SIM_SUMMARY=build/sdf_checks.txt -o build/flow/7_final.odb -o build/flow/7_final.gds -o
build/flow/7_final.spef`` ran in R7's checkout on ``7_final`` (23:27 to 00:07). Icarus, with
the kit's cell models and the SDF of the final extraction:

* scan flush at slow (939 s) and fast (1,054 s): the chains traced again (0 differences), 1,825
  bits a chain, 0 mismatches, walking one seen; 7,047 SDF warnings, none other than on timing
  checks that Icarus does not support; the slow run with a chain a flop too long failed as it
  must.
* full MBIST through ``handoff/tap/mbist.svf`` at slow and fast: done after 20,495 cycles with
  no fail bit, 0 SVF mismatches; at slow with a stuck bit in bank 9 (``9:301:17:1``) the SVF
  compare fails and bank 9 is read back, as it must.

Icarus checks no setup or hold here: these runs show function with the SDF's delays, not
timing.

The kit's extra DRC rules
-------------------------

A release of over 10,000 cells leaves the kit's extra rules out (sign-off's note). After the
release run, in R7's clone and with an output folder of its own: ``signoff run
signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --only drc --out
/var/cache/rel4/drc_extra`` (23:42 to 00:13): drc 3 of 3 items, 1,841 s, "ran 862 KLayout
rules, density" with no marker. The run is no sign-off by itself (``--only``).

What this run did not cover
---------------------------

* The extraction behind the slack and the views has no fill capacitance, since the fill is in
  the GDS only; its effect on slack was not measured.
* Hold at the fast corner has 0.0278 ns to spare (shift and capture, a bus snapshot register
  into the core's configuration register); the ECO's sizing round repairs setup only.
* The first ECO round's extraction read setup -0.154 ns, against -0.006 ns in run R6e on the
  same ``6_final``; the two rounds differ in the access points cleared on 38 cells, which changes
  their nets' guides. The path was not read; the sizing round took it to +0.294 ns at sign-off.
* ``core_clk`` insertion at slow is 2.892 ns against the 3.0 ns limit (R4: 2.736 ns), and skew
  0.455 ns against 0.6 ns (R4: 0.366 ns). Run R6e's first round, with the same four-round SRAM
  clock trim (11 delay buffers), read 2.890 and 0.454 ns; which sinks set the rise was not
  traced.
* Icarus checks no setup or hold in the SDF runs.
