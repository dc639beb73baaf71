Trial T1
========

Trial T1 is the first full run of the flow at commit ``b5740be``: the tree stage's gate copies
for far register clusters and its SRAM clock trim after the repairs (run record *Tree stage
budget*), the ECO's repeater for long clock wires on the extraction, and the ECO's sizing round
on the first round's own extraction (run record *ECO sizing round*). It is no release run, and
its build folder was not empty.

How it ran
----------

- A clone of the flow with those changes, eight threads, in a build folder seeded with a copy of
  release run R2's databases and stamps. Stage inputs count by content, and ``flow/place.tcl``
  has changed since ``7910264`` (the trial switch that is off by default), so make rebuilt every
  stage from placement on; synthesis and the floorplan stood as R2 built them, from inputs equal
  to the current commit's.
- ``make cts`` (placement from about 17:50, scan, trunk and tree to 18:04), then ``make eco``: global
  route to 18:09, detailed route to 18:56, final stage 18:57. The first round of the ECO was
  started at 18:57 and stopped about 15 minutes in, before its detailed route, since its scripts
  were edited while it read them (OpenROAD reads a script as it runs it); the same ``make eco`` was started again at 19:12 with the scripts as committed, and ran
  the first round (19:12 to 20:19), its final stage (``7_eco_final``), the sizing round, the
  final stage (``7_final``, 20:22) and the GDS with fill (20:26).
- ``make signoff SIGNOFF_ARGS=--record`` at 20:27 in the same checkout: the sizing round ran
  again (its output, a copy of its input, had kept its input's time and read as older than the
  stage's script stamp; the stage now gives the copy the current time, the only difference
  between T1's scripts and ``b5740be``'s), then sign-off and the own checks side by side, then
  ``make views``. Sign-off gave its verdict at 21:22.
- Afterwards, in the same checkout: ``make scan-shift-sdf mbist-sdf
  SIM_BUILD=build/sdf_checks -o build/flow/7_final.odb``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, slow corner
     - T1
     - R2 (release 1.0)
   * - tree stage, every sink
     - 2.390 to 2.667 ns (0.277 ns); setup +0.131 ns, hold +0.050 ns (fast), hold buffers 2.07%
     - 2.390 to 2.774 ns (0.384 ns); +0.132 ns, +0.033 ns, 2.02%
   * - global route, after rebalancing
     - registers 2.355 to 2.646 ns (0.291 ns); no overflow (Metal2 51.8%, Metal3 43.0%);
       setup -0.014 ns on one endpoint, hold +0.024 ns
     - 2.360 to 2.755 ns; no overflow; +0.002 ns, +0.025 ns
   * - detailed route
     - 0 violations, 3,507,471 um
     - 0 violations
   * - ``6_final``, flow SDC on its extraction
     - setup -0.225 ns (TNS -0.641 ns), hold +0.005 ns
     - setup -0.162 ns, hold +0.009 ns
   * - ECO, first round
     - 2 clock wire repeaters (``clock_repeater_33_net`` and ``clock_repeater_36_net``, 684 and
       668 um round the macros); 8 groups delayed by one buffer each, latest register 2.712 ns
       in its view; 276 and 145 long nets split; 555 cells added, 17 resized, 3 removed, 6,658
       nets rerouted (3,402 clock nets); setup +0.205 ns in its view; detailed route 17.3 min;
       antennas 61, 2 and 1 violated pins (50, 2 and 1 nets) in rounds one to three, the
       third round's antenna buffer on ``g_bank[5].read_sampled`` (beside bank 5's far gate
       copy), none in round four (45.5 min; the first antenna route 31 min, two of its passes
       on one thread for about 9 min each at 39 violations)
     - 8 groups; setup +0.152 ns in its view; antennas clean after round two
   * - ``7_eco_final``, the first round's extraction
     - setup +0.194 ns, hold +0.014 ns (fast)
     -
   * - ECO, sizing round
     - setup and hold met by the 0.1 ns margin: its input written unchanged
     -
   * - ``7_final``
     - setup +0.194 ns, hold +0.014 ns
     - setup +0.126 ns, hold +0.039 ns

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (``scripts/signoff_all.sh``), sign-off's lines from
``build/logs/signoff_signoff.log``, notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  bench        17 of 17 items passed, 130 s
    PASS  placement    3 of 3 items passed, 140 s
    PASS  coverage     9 of 9 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   46 of 46 items passed, 244 s
    PASS  corners      21 of 21 items passed, 260 s
    PASS  slack        105 of 105 items passed, 285 s
    PASS  crossings    20 of 20 items passed, 299 s
    PASS  macros       11 of 11 items passed, 400 s
    PASS  rtl          6 of 6 items passed, 444 s
    PASS  gatesim      24 of 24 items passed, 523 s
    PASS  exceptions   3 of 3 items passed, 639 s
    PASS  clocks       55 of 55 items passed, 644 s
    PASS  constrained  40 of 40 items passed, 648 s
    PASS  sdc          49 of 49 items passed, 675 s
    PASS  routing      6 of 6 items passed, 706 s
    PASS  power        5 of 5 items passed, 731 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  lvs          11 of 11 items passed, 1039 s
    PASS  drc          3 of 3 items passed, 3243 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS notchback_ddt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's deck with its extra rules and the density rules on the filled GDS (a run that
is not a release includes the extra rules), with no marker. Sign-off's figures: setup +0.194 ns
(``g_lane[0].u_lane.mac.delay_adder_im.b[12]`` to ``g_lane[0].u_lane.sum_l_im[43]``, func,
slow), hold +0.0135 ns (``g_lane[1].u_lane.mac.doppler_acc_im[22]`` to
``u_history_banks.g_bank[5].din_q[24]``, shift, fast), power 60.65 mW, IR drop 0.42% (5.06 mV),
cell area 1,052,468 um2, wire length 3,645,916 um, 88,279 timed and 15,477 excepted endpoints,
die 3,525,412 um2 at aspect 1.4895. These are the figures now in ``runs/signoff.csv`` (the file
of run I before). Against run I's file the record check would have held every one of them (the
largest change, setup, is 0.090 ns against the 0.167 ns allowed); it was renewed so that later
runs are held to this flow's figures.

Own checks
----------

All passed (``build/flow/layout_checks.txt``, ``build/flow/sim_checks.txt``, the four-state
reset check), and each failed as it must on its bad input:

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - T1
     - R2
   * - core_clk insertion delay, every sink
     - 3.0 ns
     - 2.736 ns at slow (bank 6's read-data registers), 1.779 ns typical, 1.237 ns fast
     - 2.792 ns
   * - core_clk skew, every sink
     - 0.6 ns
     - 0.366 ns at slow
     - 0.395 ns
   * - SRAM clock against its read-data registers
     - within 0.15 ns
     - -0.051 to +0.075 ns at slow, -0.015 to +0.036 ns at fast
     - -0.063 to +0.084 ns
   * - clock-tree slew, every tree pin, corner and mode
     - 150 ps
     - 0.141 ns at slow (``clock_tree_1071/A``), 0.094 ns typical, 0.073 ns fast
     - 0.141 ns
   * - hold buffers
     - 10% of cell area
     - 2.14%
     - 2.15%
   * - utilization, TopMetal2 spacing
     -
     - 0.6214, pass
     - 0.6214, pass
   * - scan chains, scan flush on ``7_final``
     - every chain, 0 to 1 and 1 to 0
     - 8 chains of 868 traced, 0 differences from the chain file; 0 mismatches at zero delay
       and with the SDF at slow and fast
     - pass
   * - full MBIST through the TAP on ``7_final``
     - under 50,000 cycles, fault found
     - 20,495 cycles, no fail bit, bank 9's planted fault read back, at zero delay and with
       the SDF at slow and fast (below)
     - pass
   * - power by mode, typical corner
     -
     - tracking 69.665 mW (the highest), MBIST 64.312 mW, shift 31.519 mW
     - 70.06, 64.01, 31.56 mW

With the SDF
------------

``make scan-shift-sdf``: every chain flushed with 0 mismatches at slow (1,877 s) and at fast
(2,049 s), 7,051 SDF warnings, all of them timing checks that Icarus does not support; the run
with one flop too long failed as it must. ``make mbist-sdf``: the full March C- run through
the TAP, played from ``handoff/tap/mbist.svf``, passed at slow (1,804 s) and at fast (1,801 s),
20,495 cycles with no fail bit and 0 SVF mismatches; the slow run with a stuck bit in bank 9
(``9:301:17:1``) failed on the SVF compare (``TDO 500f0801``) with fail bits ``0200``, bank 9
alone, as it must. Icarus checks no setup or hold in these runs (the warnings are its
unsupported timing checks); they show function with the SDF's delays, not timing.

Views
-----

``make views`` at the end of the sign-off run wrote every view from ``7_final`` (GDS with
fill, the routed netlist and the one with supplies, the LEF abstract, SPEF at three corners,
five stand-alone SDCs, each read back by OpenSTA with no error, and Liberty models of func,
shift, capture and tap at slow and fast). Each model is written in an OpenROAD session with one
corner loaded: the fast func model's clock-to-output at ``ahb_hreadyout`` is 1.216 ns at its
smallest load and slew, against 2.836 ns in the slow model, so the fast view carries the fast
corner's delays.

Repeat build
------------

A clean clone of ``b5740be`` (``make eco``, eight threads, into an empty build folder, started
at 20:56 while T1's sign-off ran) gave every database from synthesis to ``6_final`` byte for
byte equal to T1's: the netlist, floorplan, placement, scan, trunk, tree, global route,
detailed route and final stage databases, and ``6_final``'s DEF and netlist; its SPEF differs
only in its date line (compared at 22:20). Its ECO was still running when this record was
written, and was stopped at 22:21 in its first round, so the ECO's databases, ``7_final`` and the GDS were
not compared.

Corrections
-----------

This record first gave R2's power by mode as T1's, and 82, 3 and 1 antenna pins and five
passes at 39 violations for the first ECO round. T1's own files
(``build/flow/sim_checks/mode-power.summary`` and ``build/flow/logs/7_eco.log``) give the
figures above: tracking 69.665 mW, MBIST 64.312 mW, shift 31.519 mW; 61, 2 and 1 pins; two
passes at 39 violations. The SDF runs had written their summary over T1's
``build/flow/sim_checks.txt``, since they ran with the default summary file; release run R4
gave its SDF runs a summary of their own. Scaled to 1.25 times tracking's 69.665 mW, the IR
drop is still 0.61%. R4's figures equal these (run record *Release 1.1*).
