Release 1.1 (release run R4)
============================

R4 is the release run of 1.1: ``make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8`` at commit
``3215caa``, from a clean clone beside the locked copy, so that sign-off's lock check compares
the two, into an empty build folder. The flow's stage inputs at ``3215caa`` are those of
``b5740be``, the flow of trial T1 (run record *Trial T1*), but for one helper of the trunk stage
(``5c188ec``), whose trunk database on T1's scan database was byte for byte T1's, and
``signoff/pending``, emptied. T1's own scripts lacked one line of ``b5740be``'s ECO sizing
round, which gives the copy of an unchanged database the current time. Every stage ran from the sources in that
one make call, and no stage was run by hand.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - notes
   * - synthesis, floorplan, macros, pins, grid
     - 22:50:56
     - started 22:49:26
   * - placement, scan, trunk
     - 22:57:34
     -
   * - tree stage
     - 23:05:45
     -
   * - global route
     - 23:09:20
     -
   * - detailed route
     - 23:55:30
     - 46 min
   * - final stage (``6_final``)
     - 23:57:05
     - setup -0.225 ns (TNS -0.641 ns), hold +0.005 ns on its extraction
   * - ECO, first round (``7_eco``)
     - 01:00:42
     - its detailed route 17.9 min, its antenna rounds 42.2 min
   * - ``7_eco_final``, ECO sizing round (``7_eco2``), final stage (``7_final``)
     - 01:04:16
     - sizing round: setup +0.194 ns and hold +0.014 ns met on the first round's
       extraction, database written unchanged
   * - GDS with density fill
     - 01:07:54
     - fill 194 s
   * - sign-off and the own checks side by side (``scripts/signoff_all.sh``)
     - 01:35:49
     - sign-off's verdict at 01:27:30 (1,190 s); layout checks 278 s, four-state reset 2 s,
       simulations 1,675 s
   * - ``make views``
     - 01:42:41
     - 2 h 53 min from the start

The ECO's first round, as in T1: two clock wire repeaters (``clock_repeater_33_net``, 684 um,
and ``clock_repeater_36_net``, 668 um, round the macros), 555 cells added, 17 resized, 3
removed, 6,658 nets rerouted (3,402 clock nets, none for pin access); its antenna rounds found
50, 2, 1 and 0 violating nets (61, 2, 1 and 0 pins; 125 and 9 diodes, 4 of them placed again
beside their pins), and the third round's antenna buffer went on ``g_bank[5].read_sampled``
beside bank 5's far gate copy. The router's violation counts over all its passes in the ECO are
the same, line for line, as T1's. The first antenna route took 32 min: after its third pass
(43 violations, shorts and spacing on Metal2 to Metal5), its fourth and fifth passes, of the
router's guides-tiles kind, took 9.5 and 9.1 min each with cpu time equal to elapsed time, that
is on one thread, and left 39 violations (13 shorts on Metal3, 18 on Metal5); the sixth, of
the stubborn-tiles kind, took 3.2 min on all threads and left 5. Which tiles held the two
passes on one thread was not found.

Verdict
-------

Sign-off's lines (its log, ``build/logs/signoff_signoff.log``), notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    3 of 3 items passed, 138 s
    PASS  bench        17 of 17 items passed, 143 s
    PASS  antenna      1 of 1 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  coverage     9 of 9 items passed, 182 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   46 of 46 items passed, 243 s
    PASS  corners      21 of 21 items passed, 278 s
    PASS  slack        105 of 105 items passed, 278 s
    PASS  crossings    20 of 20 items passed, 295 s
    PASS  macros       11 of 11 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 474 s
    PASS  rtl          6 of 6 items passed, 478 s
    PASS  exceptions   3 of 3 items passed, 582 s
    PASS  clocks       55 of 55 items passed, 583 s
    PASS  constrained  40 of 40 items passed, 583 s
    PASS  sdc          49 of 49 items passed, 596 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  power        5 of 5 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 719 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  lvs          11 of 11 items passed, 930 s
    PASS  drc          3 of 3 items passed, 1175 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS notchback_ddt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's figures: setup +0.194 ns (``g_lane[0].u_lane.mac.delay_adder_im.b[12]`` to
``g_lane[0].u_lane.sum_l_im[43]``, func, slow), hold +0.0135 ns
(``g_lane[1].u_lane.mac.doppler_acc_im[22]`` to ``u_history_banks.g_bank[5].din_q[24]``,
shift, fast; +0.0136 ns in the other modes), power 60.65 mW, IR drop 0.42% (5.06 mV on VSS,
4.97 mV on VDD, against sign-off's 1.6%), cell area 1,052,468 um2 (70,258 cells), wire length
3,645,916 um, 88,279 timed and 15,477 excepted endpoints, die 3,525,412 um2 at aspect 1.4895,
93,077 cycles a symbol. The record check holds them to T1's ``runs/signoff.csv`` and passes;
``--release`` does not renew that file.

DRC ran the kit's deck with the density rules on the filled GDS (590 rules) and found no
marker. The density deck's lines::

    Activ      Density % = 35.45%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.33%  [Min = 15.00%]
    Metal1     Density % = 45.10%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 41.68%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 41.16%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 46.28%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 42.36%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 47.16%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 47.79%  [Min = 25.00%,  Max = 70.00%]

A release of over 10,000 cells leaves the kit's extra DRC rules out (sign-off's note); they
were run after the release on this GDS (below).

Own checks
----------

All pass (``build/signoff_summary.txt``), and each failed, as it must, on its bad input.

* Clock tree on the final extraction, every mode: ``core_clk`` insertion 2.736 ns at slow (bank
  6's read-data registers; limit 3.0 ns), 1.779 ns at typical, 1.237 ns at fast; skew 0.366 ns
  at slow over all 6,357 sinks with the 28 macro clock pins (limit 0.6 ns), 0.249 ns at
  typical, 0.183 ns at fast; worst clock slew 0.141 ns at slow (``clock_tree_1071/A``, limit
  0.150 ns), 0.094 ns at typical, 0.073 ns at fast; every SRAM clock -0.051 to +0.075 ns from
  its read-data registers at slow, -0.015 to +0.036 ns at fast (window 0.15 ns). Mean insertion
  at slow and fast: ``core_clk`` 2.501 and 1.099 ns, ``fabric_clk`` 2.520 and 1.087 ns (latest
  2.546 ns at slow), ``tck`` 0.899 and 0.391 ns (latest 0.978 ns).
* Hold buffers 22,499 um2, 2.14% of the standard-cell area (limit 10%); utilization 0.6214;
  TopMetal2 spacing: 0 pairs under 2 um, and none under 5 um beside wide lines.
* Four-state reset: pass.
* Scan: 8 chains of 868 traced from ``7_final``, 0 differences from the chain file; test mode
  set through ``handoff/tap/scan_setup.svf`` and left through ``scan_exit.svf``, every chain
  flushed (1,825 bits a chain, walking one seen) with 0 mismatches at zero delay.
* Full MBIST through ``handoff/tap/mbist.svf`` at zero delay: done after 20,495 cycles with no
  fail bit, 0 SVF mismatches (9 scans, 4,336 TCK cycles); with a stuck bit in bank 9 the SVF
  compare fails and bank 9 is read back.
* Power by mode at typical, on the routed netlist with each mode's own activity: tracking
  69.665 mW (the highest), MBIST 64.312 mW, shift 31.519 mW.

IR drop: sign-off's static drop is 0.42% on VSS (5.06 mV) at its 60.65 mW. Scaled to 1.25 times
tracking's 69.665 mW (87.08 mW), the VSS drop is 7.26 mV, 0.61% of 1.2 V, within the
specification's 2%.

Views
-----

``make views`` built every view in ``build/flow/views/`` from ``7_final``: the GDS with fill
(the file that sign-off's DRC and LVS read, equal checksums), the routed netlist and the one
with power pins, the LEF abstract (199 signal pins, 6 feed points a rail on TopMetal2, 401
obstruction rectangles on Metal1 to TopMetal2; its check passes and its broken copy fails),
SPEF at slow, typical and fast, Liberty models for func, shift, capture and tap at slow and
fast (one OpenROAD session each, one corner loaded), and the five stand-alone SDCs, each read
back by OpenSTA with no message and the mode file's port delays (776 or 784); the read-back
failed, as it must, on a missing port and a changed budget. The pin table written from R4's
``7_final`` equals ``doc/pins.rst`` but for the output path in its first line.

Against trial T1
----------------

Every database of R4, from ``2_1_floorplan.odb`` through ``4_2_tree.odb``, ``5_groute.odb``,
``5_route.odb``, ``6_final.odb``, the ECO's ``7_eco.odb``, ``7_eco_final.odb`` and
``7_eco2.odb`` to ``7_final.odb``, and the netlists ``1_synth.v``, ``6_final.v`` and
``7_final.v``, is byte for byte T1's. The filled GDS differs from T1's only in its time stamp:
KLayout's ``strmcmp`` finds no difference. The eight Liberty models are byte for byte T1's. T1's
figures therefore stand for this layout, and R4 is the clean run that T1 was not.

SDF simulations
---------------

While sign-off ran, ``nice -n 19 make scan-shift-sdf mbist-sdf SIM_BUILD=build/sdf_checks
SIM_SUMMARY=build/sdf_checks.txt -o build/flow/7_final.odb -o build/flow/7_final.gds -o
build/flow/7_final.spef`` ran in R4's checkout on ``7_final`` (01:08 to 02:13), so that no
stage could be remade and the sign-off run's own summary stayed its own. Icarus, with the kit's
cell models and the SDF of the final extraction (``build/sdf_checks.txt``):

* scan flush at slow (1,666 s) and at fast (1,725 s), side by side: the chains traced again
  from ``7_final`` (8 of 868, 0 differences from the chain file), test mode set through
  ``handoff/tap/scan_setup.svf`` and left through ``scan_exit.svf``, 1,825 bits a chain, 0
  mismatches, walking one seen; 7,051 SDF warnings, none other than on timing checks that
  Icarus does not support; the slow run with every chain a flop too long failed as it must.
* full MBIST through ``handoff/tap/mbist.svf`` at slow (1,721 s) and at fast (1,805 s): done
  after 20,495 cycles with no fail bit, the SVF played with 0 mismatches (9 scans, 4,336 TCK
  cycles); at slow with a stuck bit in bank 9 (``9:301:17:1``, 1,591 s) the SVF compare fails
  (line 58, ``TDO 500f0801`` against ``00000000`` under mask ``0000fffc``) and ``fail bits
  0200: bank 9`` is read back, as it must.

Icarus checks no setup or hold here: these runs show function with the cell and wire delays of
the SDF, not timing.

The kit's extra DRC rules
-------------------------

After the release run, in R4's clone at ``3215caa`` and with an output folder of its own:
``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --only drc --out
/var/cache/rel4/drc_extra`` (01:40 to 02:34, beside the SDF runs)::

    PASS  drc          3 of 3 items passed, 2401 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
            RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

Its deck item reads "ran 862 KLayout rules, density" with no marker: the main, extra and
density rules on R4's filled GDS. The run is no sign-off by itself (``--only``); it answers the
release's note on the extra rules.

What this run did not cover
---------------------------

* The extraction behind the slack and the views has no fill capacitance, since the fill is in
  the GDS only; its effect on slack was not measured.
* Hold at the fast corner has 0.0135 ns to spare (lane 1's Doppler accumulator into bank 5's
  write-data register, through the scan input); the ECO's sizing round repairs setup only.
* Two passes of the first antenna route ran on one thread for 9 minutes each, as in T1; the
  tiles that held them, and why, were not traced.
* Icarus checks no setup or hold in the SDF runs.
