Closing run I
=============

Runs: ``make signoff SIGNOFF_ARGS=--record`` at commit ``26ccd72``, from a clean clone into an
empty build folder with eight threads (run I), started at 20:32, through the ECO at 23:24, with
sign-off and the own checks side by side to 00:51 and ``make views`` after them. No stage was
run by hand. It is the first full run of the specification's outline as given (``7fbfbdf``)
and of the scan chain ends that trade with the nearest ``core_clk`` flop (``3681c82``); its
synthesis and its stages up to global route repeat, figure for figure, the trial of
``3681c82`` through global route recorded in *Closing run H*.

Result: **SIGNOFF PASS**, and every own check passes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, slow corner, ``core_clk``
     - run I
   * - floorplan
     - core 2,271.36 x 1,515.78 um, the specification's outline (starting utilization 0.5301)
   * - scan
     - 8 chains of 868 flops, longest hop 98.8 um, 7 lockup latches
   * - tree stage, after repair
     - registers 2.390 to 2.774 ns (0.384 ns); every SRAM clock -0.096 to +0.061 ns against
       its read-data registers; setup +0.123 ns, hold +0.033 ns (fast); hold buffers 2.03% of
       cell area
   * - global route, after rebalancing
     - registers 2.348 to 2.755 ns (0.407 ns) before it; 1 delay buffer taken out, 4 groups
       delayed by one buffer each, 3 detoured clock wires (485 to 1,419 um on their guides)
       given a repeater; setup +0.002 ns, hold +0.027 ns (fast) after repair
   * - ``6_final`` (flow SDC, final extraction)
     - setup -0.385 ns (TNS -1.235 ns), hold +0.022 ns (fast)
   * - ECO
     - 1 delay buffer taken out, 8 groups delayed by one buffer each, 2 SRAM clock delay
       buffers, latest register 2.793 ns on the extraction; 252 and 146 splits of long nets;
       544 cells added, 28 resized, 2 removed, 6,700 nets rerouted (3,438 of them clock nets);
       setup +0.070 ns, hold +0.050 ns (fast) on the ECO's estimates; detailed route clean in
       35.0 minutes; antennas clean after three rounds (50 nets and 107 diodes, then 5 and 5,
       then 0), with 6 and 1 diodes placed again at their pins (30.4 to 658.0 um off, then
       1.7 to 16.2 um) and none over 30 um at the end
   * - ``7_final`` (flow SDC, final extraction)
     - setup +0.284 ns, hold +0.024 ns (fast)

The antenna repair of the ECO put one diode 658.0 um from every input of its net
(``net21632``), the kind of placement that broke the slew limit at bank 12 in run G; the ECO
of ``3e5bf8c`` set it 8.1 um from the input, and electrical passes.

Sign-off
--------

``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --record`` from
``scripts/signoff_all.sh``::

    PASS  electrical   46 of 46 items passed, 404 s
    PASS  slack        105 of 105 items passed, 428 s
    PASS  routing      6 of 6 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  lvs          11 of 11 items passed, 1531 s
    PASS  drc          3 of 3 items passed, 5199 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbol_cycles=93077 synth_cells=62083 die_area_um2=3.5254e+06 core_area_um2=3.4429e+06
      cell_area_um2=1.0532e+06 wire_length_um=3.6343e+06 power_mw=60.94 period_ns=8.333 setup_slack_ns=0.28386
      hold_slack_ns=0.024254 timed_endpoints=88267 exceptions=21 excepted_endpoints=15477 max_delays_ns=68.333
      die_aspect=1.4895
    SIGNOFF PASS notchback_ddt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check of the run passes: design, size, placement, structure, antenna, bench (17 of 17),
grid, equiv, macros, parasitics, electrical, crossings, slack, corners, coverage, rtl, gatesim,
exceptions, constrained, clocks, sdc, routing, power, mutants, ir, lvs, drc and goals. Lock is
N/A in the clone, which has no locked copy beside it (``make ci`` runs the lock check).

* Slack in all five modes at all three corners: setup +0.284 ns at slow (``func``, ``mbist``
  and ``tap``, ``u_tracker.step[2]`` to ``u_tracker.prm_delay_step[17]``), hold +0.024 ns at
  fast (``g_lane[1]`` Doppler accumulator into the write data of bank 2). In ``shift`` and
  ``capture`` setup is +1.463 ns at slow.
* Electrical: the worst slew is 0.480 ns at bank 10's ``A_DIN[27]`` (limit 0.595 ns), the
  worst capacitance 43.65 fF at the state RAM's ``A_DOUT[13]`` (limit 64 fF), the highest
  fanout 6 (limit 8), all at slow.
* Goals: die 2,291.52 x 1,538.46 um, 3,525,412 um2 (3,490,000 to 3,526,000), aspect 1.4895
  (1.485 to 1.515), 93,077 cycles a symbol, macro area 1,086,848 um2.
* Power 60.94 mW on the workload at the typical corner (sign-off's figure). Static IR 0.423%
  on VSS (5.07 mV) and 0.415% on VDD at that power, against sign-off's bar of 1.6%. Scaled
  with the current to 1.25 times tracking's 70.07 mW (87.58 mW, the highest mode below), the
  worse rail drops 0.423% x 87.58 / 60.94 = 0.61%, against the specification's 2%.
* DRC ran the kit's deck (862 KLayout rules) with no waiver in 87 minutes; it did not check
  density, and the GDS has filler cells but no metal or Activ density fill.

Own checks
----------

``scripts/signoff_all.sh``::

    reset-x: PASS (4 s)
    layout-checks: PASS (440 s)
      clock_tree_check slow func: insertion 2.790 ns, skew 0.405 ns, worst slew 0.141 ns: PASS   (alike in every mode)
      clock_tree_check typ func: insertion 1.756 ns, skew 0.259 ns, worst slew 0.094 ns: PASS
      clock_tree_check fast func: insertion 1.203 ns, skew 0.193 ns, worst slew 0.066 ns: PASS
      Hold-repair area: 22747 um2 of 1053196 um2 standard-cell area, 2.16%, limit 10%: PASS
      Standard cells 70273 (1053196 um2, without fill and decap), macros 14 (1086848 um2): utilization 0.6216
      utilization_check: PASS
      tm2_spacing_check: PASS
    sim-checks: PASS (2457 s)
      COMPARE 0 differences from build/flow/scan_chains.txt
      SCAN_SHIFT PASS        (8 chains of 868, 1,825 bits a chain, 0 mismatches)
      GATE_MBIST PASS        (20,495 cycles, no fail bit; bank 9's planted fault found)
      tracking 70.065 mW, mbist 64.077 mW, shift 31.592 mW (typical corner); highest: tracking

On the slow corner's extraction the latest ``core_clk`` sink is ``u_mbist.done`` at 2.790 ns and
the earliest bank 8's ``A_CLK`` at 2.385 ns; over the 6,329 registers alone the skew is 0.400
ns. Every SRAM clock stands -0.063 to +0.083 ns from its read-data registers (window 0.15 ns).
Mean insertion at slow and fast: ``core_clk`` 2.523 and 1.107 ns, ``fabric_clk`` 2.522 and
1.088 ns (latest 2.550 ns at slow), ``tck`` 0.899 and 0.391 ns (latest 0.978 ns). Each own
check also failed as it must on its bad input.

SDF simulations
---------------

After the signoff step's timing checks had ended, ``make scan-shift-sdf mbist-sdf`` ran in run
I's checkout on ``7_final`` (``SIM_BUILD=build/sdf_checks``, ``-o build/flow/7_final.odb`` so
that no stage could be remade), in Icarus with the kit's cell models and the SDF of the final
extraction:

* scan flush at slow and at fast: 8 chains of 868, 1,825 bits a chain, 0 mismatches; 7,049
  SDF warnings, all on timing checks that Icarus does not support; the run with one chain a
  flop too long fails as it must.
* full MBIST through ``handoff/tap/mbist.svf`` at slow and at fast: done after 20,495 cycles
  with no fail bit, the SVF played with 0 mismatches (9 scans, 4,336 TCK cycles), 7,049 SDF
  warnings, all on unsupported timing checks; at slow with a stuck bit in bank 9 the SVF
  compare fails and ``fail bits 0200: bank 9`` is read back, as it must. Each run took 33 to
  35 minutes.

Icarus checks no setup or hold here: these runs show function with the cell and wire delays of
the SDF, not timing.

What was not run
----------------

* ``signoff run --release`` was not run; release 1.0 needs ``make signoff
  SIGNOFF_ARGS=--release`` from a clean checkout at the commit that holds this run's
  ``runs/signoff.csv``, as a run of its own.
* Sign-off's DRC left density out, and the block has no density fill. The kit's density deck
  (``density.drc``, four threads) ran on run I's ``7_final.gds`` outside sign-off, as a probe,
  in 16 minutes, and gave 52 markers::

      Activ      Density % = 33.28%  [Min = 35.00%,  Max = 55.00%]
      GatPoly    Density % = 22.33%  [Min = 15.00%]
      Metal1     Density % = 28.07%  [Min = 35.00%,  Max = 60.00%]
      Metal2     Density % = 17.50%  [Min = 35.00%,  Max = 60.00%]
      Metal3     Density % = 22.38%  [Min = 35.00%,  Max = 60.00%]
      Metal4     Density % = 17.63%  [Min = 35.00%,  Max = 60.00%]
      Metal5     Density % = 12.81%  [Min = 35.00%,  Max = 60.00%]
      TopMetal1  Density % =  5.65%  [Min = 25.00%,  Max = 70.00%]
      TopMetal2  Density % =  8.25%  [Min = 25.00%,  Max = 70.00%]

  Every layer but GatPoly is under its minimum: the block needs fill in its GDS, or the chip's
  fill must cover it.
