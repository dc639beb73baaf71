Release 1.0 (release run R2)
============================

R2 is the release run of 1.0: ``make signoff SIGNOFF_ARGS=--release`` at commit ``7910264``,
from a clean clone beside the locked copy, so that sign-off's lock check compares the two, into
an empty build folder, with eight threads. Every stage ran from the sources in that one make
call: synthesis, floorplan, placement, scan, trunk and tree, global and detailed route, final
stage, the ECO (``7_final``, the database that sign-off reads), the GDS with its density fill,
sign-off and the own checks side by side (``scripts/signoff_all.sh``), then ``make views``. No
stage was run by hand. It started at 07:46; sign-off started at 09:29 and gave its verdict at
09:47, the own simulations ended at 09:57 and the views at 10:04 (2 h 18 min in all). The SDF
simulations followed in the same checkout (below).

Verdict
-------

Sign-off's lines (its log, ``build/logs/signoff_signoff.log``), notes shortened::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  bench        17 of 17 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   46 of 46 items passed, 240 s
    PASS  coverage     9 of 9 items passed, 243 s
    PASS  corners      21 of 21 items passed, 246 s
    PASS  slack        105 of 105 items passed, 249 s
    PASS  grid         7 of 7 items passed, 260 s
    PASS  crossings    20 of 20 items passed, 368 s
    PASS  macros       11 of 11 items passed, 377 s
    PASS  rtl          6 of 6 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 402 s
    PASS  exceptions   3 of 3 items passed, 531 s
    PASS  clocks       55 of 55 items passed, 533 s
    PASS  constrained  40 of 40 items passed, 534 s
    PASS  sdc          49 of 49 items passed, 544 s
    PASS  routing      6 of 6 items passed, 580 s
    PASS  power        5 of 5 items passed, 596 s
    PASS  mutants      2 of 2 items passed, 689 s
    PASS  ir           2 of 2 items passed, 702 s
    PASS  lvs          11 of 11 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1069 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS notchback_ddt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off's figures: setup +0.126 ns (``g_lane[0].u_lane.sum_l_im[43]`` from the lane's MAC
delay adder, func, slow), hold +0.039 ns (a scan path into ``g_lane[1].u_lane.sum_e_im[32]``,
shift, fast), power 60.933 mW, cell area 1,052,700 um2, wire length 3,625,100 um, die
3,525,400 um2 at aspect 1.4895, 93,077 cycles a symbol, 88,267 timed endpoints. The record
check holds them to run I's ``runs/signoff.csv`` and passes; ``--release`` does not renew that
file, so it stays run I's. Sign-off's mutant notes list the same surviving mutants as run I's
(*Bench and mutants*).

DRC ran the kit's deck with the density rules on the filled GDS (``density = true``); the
density deck's log gives no marker:

::

    Activ      Density % = 35.44%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.33%  [Min = 15.00%]
    Metal1     Density % = 45.10%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 41.57%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 41.03%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 46.22%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 42.25%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 47.16%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 47.79%  [Min = 25.00%,  Max = 70.00%]

The fill stage took 174 s and added Activ 2.16%, Metal1 17.04%, Metal2 24.08%, Metal3 18.68%,
Metal4 28.60%, Metal5 29.46%, TopMetal1 41.51% and TopMetal2 39.54% of the die
(``7_final_fill.txt``). A release of over 10,000 cells leaves the kit's extra DRC rules out
(sign-off's note); they last ran, with the density rules, on the fill of run I's layout
(*Density fill*, fill5), where they passed.

The ECO
-------

The ECO's antenna rounds found 50, then 4, then 0 violating nets (167 and 6 diodes; 11 and 1
diodes placed again beside their pins), so the third round was clean and the antenna buffer
of the third round (*Release run R1*) was not needed and did not run. The ECO's own timing at
its end: setup +0.152 ns at slow, hold +0.050 ns at fast and +0.164 ns at slow (from
-0.162 ns of setup on ``6_final``).

Own checks
----------

All pass (``build/logs/signoff_*.result``): layout checks 262 s, reset 4 s, simulations
1,676 s.

* Clock tree, every corner and mode on the final extraction: ``core_clk`` insertion 2.792 ns
  (limit 3.0), skew 0.395 ns over all 6,357 sinks with the 28 macro clock pins (limit 0.6),
  worst clock slew 0.141 ns at slow (limit 0.150), 0.094 ns at typical, 0.072 ns at fast; every
  SRAM clock -0.063 to +0.084 ns from its read-data registers (window 0.15 ns). Mean insertion
  at slow and fast: ``core_clk`` 2.523 and 1.106 ns, ``fabric_clk`` 2.523 and 1.088 ns (latest
  2.550 ns at slow), ``tck`` 0.899 and 0.391 ns (latest 0.977 ns).
* Hold buffers 22,584 um2, 2.15% of the standard-cell area (limit 10%); utilization 0.6214
  (70,240 cells); TopMetal2 spacing 0 pairs under 2 um or under 5 um beside wide lines.
* Four-state reset: pass.
* Scan: 8 chains of 868 traced from ``7_final``, 0 differences from the chain file; test mode
  set through ``handoff/tap/scan_setup.svf``, every chain flushed (1,825 bits a chain, walking
  one seen) with 0 mismatches at zero delay.
* Full MBIST through ``handoff/tap/mbist.svf`` at zero delay: done after 20,495 cycles with no
  fail bit, 0 SVF mismatches (9 scans, 4,336 TCK cycles); with a stuck bit in bank 9 the SVF
  compare fails and bank 9 is read back.
* Power by mode at typical: tracking 70.059 mW (the highest), MBIST 64.008 mW, shift 31.557 mW.

Each own check also failed, as it must, on its bad input (tightened clock limits, a missing
SPEF, a hold limit of 0%, a utilization limit of 0.50, a TopMetal2 line 4 um beside a wide one,
a disconnected scan input, a chain one flop too long, the bank 9 fault, shift activity read at
the function period).

IR drop: sign-off's static drop is 0.42% on VSS (5.07 mV) and 4.98 mV on VDD at its 60.93 mW.
Scaled to 1.25 times tracking's 70.06 mW, the highest mode power, the VSS drop is 7.29 mV, 0.61%
of 1.2 V, within the specification's 2%.

Views
-----

``make views`` built every view in ``build/flow/views/`` from ``7_final``: the GDS with fill
(the same file that sign-off's DRC and LVS read, equal checksums), the routed netlist and the one
with power pins, the LEF abstract (199 signal pins, 6 feed points a rail on TopMetal2,
obstructions on Metal1 to TopMetal2; its check passes and its broken copy fails), SPEF at slow,
typical and fast, Liberty models for func, shift, capture and tap at slow and fast (one OpenROAD
session each), and the five stand-alone SDCs, each read back by OpenSTA with no message and the
mode file's port delays (776 or 784); the read-back failed, as it must, on a missing port and a
changed budget.

Repeatability
-------------

A second build (trial rep) from another clean clone of ``7910264``, with eight threads and at
the lowest priority beside R2, ran the chain to ``7_final.gds``. All 16 databases, from
``2_1_floorplan.odb`` through ``4_2_tree.odb``, ``5_2_route.odb``, ``6_final.odb`` and
``7_final.odb``, and the netlists ``1_synth.v``, ``6_final.v`` and ``7_final.v`` are byte for
byte the same as R2's; the six SPEF files differ only in their ``*DATE`` line, the two filled
GDS files only in their time stamps, and KLayout's ``strmcmp`` finds no difference between
them. Since the tree stage sorts by name
(``da41734``), a run repeats in full.

SDF simulations
---------------

After the views, ``make scan-shift-sdf mbist-sdf`` ran in R2's checkout on ``7_final``
(``SIM_BUILD=build/sdf_checks``, ``-o build/flow/7_final.odb`` so that no stage could be
remade), 10:08 to 11:16, in Icarus with the kit's cell models and the SDF of the final
extraction:

* scan flush at slow and at fast (1,770 s each, side by side): 8 chains of 868, 1,825 bits a
  chain, 0 mismatches, test mode set through ``handoff/tap/scan_setup.svf`` and left through
  ``scan_exit.svf``; 7,049 SDF warnings, none other than on timing checks that Icarus does not
  support; the slow run with one chain a flop too long fails as it must.
* full MBIST through ``handoff/tap/mbist.svf`` at slow and at fast (1,846 s and 1,821 s): done
  after 20,495 cycles with no fail bit, the SVF played with 0 mismatches (9 scans, 4,336 TCK
  cycles); at slow with a stuck bit in bank 9 the SVF compare fails (line 58, ``MBIST_STATUS``
  500f0801) and ``fail bits 0200: bank 9`` is read back, as it must.

Icarus checks no setup or hold here: these runs show function with the cell and wire delays of
the SDF, not timing.

What this run did not cover
---------------------------

* The kit's extra DRC rules are left out at a release (sign-off's note). They were run after
  the release on this run's filled GDS: ``signoff run signoff/notchback_ddt.toml -D
  flow=build/flow -D final=7_final --only drc`` in the release clone at ``7910264``, with an
  output folder of its own::

      PASS  drc          3 of 3 items passed, 2194 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
              RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

  Its deck item reads "ran 862 KLayout rules, density" with no marker: the main and extra rules
  and the density rules, as on fill5 (*Density fill*).
* The extraction behind the slack and the views has no fill capacitance, since the fill is in
  the GDS only; its effect on slack was not measured.
* The worst setup slack fell from +0.284 ns (run I) to +0.126 ns. R2's worst path (sign-off's
  ``setup.rpt``, func, slow) starts at lane 0's MAC register ``delay_adder_im.b[13]``, an
  ``sg13g2_sdfrbpq_1`` whose Q drives 159 fF at a 1.00 ns slew (1.01 ns from clock to Q),
  through three buffers into a chain of about twenty adder gates; it is launched at 2.519 ns
  through lane 0's south-west clock gate and captured at 2.287 ns through its east gate, 0.23
  ns earlier. The flop was not resized, and run I's worst path was not compared with it.
* The ECO's antenna buffer did not run in R2 (no net was left after the second round); it ran
  only in trial ant2 on R1's route, and its legalisation only in a harness.
* Icarus checks no setup or hold in the SDF runs.
