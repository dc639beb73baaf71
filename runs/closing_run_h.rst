Closing run H
=============

Runs: ``make signoff SIGNOFF_ARGS=--record`` at commit ``3e5bf8c``, from a clean clone into an
empty build folder with eight threads (run H), started at 16:29, through the ECO at 18:40. No
stage was run by hand. Its synthesis is the first with ``sort`` after each ``splitnets`` (run
record *Closing run G*): the netlist equals, byte for byte, the two trial syntheses made with
that change before the run.

The outline moved
-----------------

The floorplan stage of ``3e5bf8c`` still sized the core from the synthesized area at a starting
utilization of 0.53. The sorted netlist has 738,385 um2 of cells against run G's 735,797, and
the core came out three sites wider::

    Outline: / 0.53 = 3443835 um2, 3:2 core 2272.80 x 1515.78 um (3445065 um2, utilization 0.5298, ratio 1.4994)

The die is then 2,292.96 x 1,538.46 um, 3,527,631 um2, over the die area goal's 3,526,000 um2,
and the own outline check fails on it::

    core is 2272.80 x 1515.78 um, the specification has 2271.36 x 1515.78 um
    utilization_check: FAIL

Commit ``7fbfbdf`` builds the specification's outline as given (4,732 sites by 401 rows), and
the starting utilization follows the synthesized area: 0.5301 for this netlist, in ``make ci``
and in the trial floorplan of ``7fbfbdf``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, slow corner, ``core_clk``
     - run H
   * - tree stage, after repair
     - registers 2.488 to 2.846 ns (0.358 ns); setup +0.100 ns, hold +0.039 ns (fast)
   * - global route, after rebalancing
     - registers 2.460 to 2.844 ns (0.385 ns); 18 groups delayed by one buffer each, 4
       delay buffers taken out; one wire round the field (1,263 um on its guides) got a
       repeater halfway; setup +0.010 ns, hold +0.028 ns (fast) after repair
   * - ``6_final`` (flow SDC, final extraction)
     - setup -0.714 ns, hold -0.027 ns (fast)
   * - ECO
     - 2 delay buffers taken out of the latest group and 2 from SRAM clocks, no group delayed,
       latest register 2.830 ns on the extraction; 261 and 139 splits; 528 cells added, 35
       resized, 3 removed; setup +0.114 ns, hold +0.051 ns (fast) on the ECO's estimates;
       detailed route clean in 23.8 minutes; antennas clean after three rounds (61 nets, 3,
       0), with 5 and 1 diodes placed again at their pins (30.6 to 42.2 um off, then 5.5 to
       12.0 um) and none over 30 um at the end
   * - ECO database, every sink (``make layout-checks``)
     - insertion 2.831 ns, skew 0.314 ns, worst clock slew 0.141 ns; every SRAM clock -0.058 to
       +0.073 ns against its read-data registers

Run H: sign-off
---------------

``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --record`` from
``scripts/signoff_all.sh``::

    FAIL  goals        5 of 6 items passed
          fail die_area_um2/max: 3.5276e+06 (at most 3.526e+06)
    figures: bench_symbol_cycles=93077 synth_cells=62083 die_area_um2=3.5276e+06 core_area_um2=3.4451e+06
      cell_area_um2=1.0522e+06 wire_length_um=3.6095e+06 power_mw=60.638 period_ns=8.333 setup_slack_ns=0.47053
      hold_slack_ns=0.029757 timed_endpoints=88258 exceptions=21 excepted_endpoints=15449 max_delays_ns=68.333
      die_aspect=1.4904
    SIGNOFF FAIL notchback_ddt (not signed off): 27 passed; failed: goals; not applicable: lock, frozen,
      rebuilt, levels, faults, record

Every other check passes: electrical (46 of 46, the first full run with no electrical miss),
slack in all five modes at all three corners (setup +0.471 ns, hold +0.030 ns), DRC (the kit's
deck, no waiver, 75 minutes) and LVS on the ECO database, routing, antenna and crossings. Power
60.64 mW (workload, typical); static IR 0.467% on VSS (5.61 mV) and 0.435% on VDD at that power.
Scaled with the current to 1.25 times tracking's 69.63 mW (87.04 mW), the worse rail drops
0.467% x 87.04 / 60.64 = 0.67%, against the specification's 2%. The run wrote its 15 figures to
``runs/signoff.csv``.

Run H: own checks
-----------------

``scripts/signoff_all.sh``::

    reset-x: PASS
    layout-checks: FAIL
      clock_tree_check slow func: insertion 2.831 ns, skew 0.314 ns, worst slew 0.141 ns: PASS   (alike in every mode)
      clock_tree_check typ func: insertion 1.799 ns, skew 0.202 ns, worst slew 0.094 ns: PASS
      clock_tree_check fast func: insertion 1.244 ns, skew 0.159 ns, worst slew 0.071 ns: PASS
      Hold-repair area: 23302 um2 of 1052245 um2 standard-cell area, 2.21%, limit 10%: PASS
      Standard cells 70118 (1052245 um2, without fill and decap), macros 14: utilization 0.6209
      utilization_check: FAIL   (the outline, above)
      tm2_spacing_check: PASS
    sim-checks: PASS
      COMPARE 0 differences from build/flow/scan_chains.txt
      SCAN_SHIFT PASS
      GATE_MBIST PASS        (20,495 cycles; bank 9's planted fault found)
      tracking 69.628 mW, mbist 64.267 mW, shift 31.414 mW (typical corner); highest: tracking

Each own check also failed as it must on its bad input.

The scan stitch on the fixed outline
------------------------------------

A trial of ``7fbfbdf`` from a clean clone (``make groute``) stopped in the scan stage::

    Chain 4 ended on u_config_ahb.rpt_drop\[13\]$_DFFE_PN0P_, swapped with u_config_core.cfg_kfi\[11\]$_DFFE_PN0P_
    Longest hop: 455.3 um (Manhattan, cell centres), u_config_core.cfg_kfi\[8\]$_DFFE_PN0P_ to u_config_ahb.rpt_drop\[13\]$_DFFE_PN0P_
    a hop exceeds 250.0 um

Chain 4 ended in the fabric registers of ``u_config_ahb``, and the stitch swapped its end with
the last ``core_clk`` flop in the chain's order, whose place lay among core flops 455 um away;
the nearest ``core_clk`` flop of chain 4 itself stood 443 um from the end. Commit ``3681c82``
trades the end with the nearest ``core_clk`` flop of any chain that does not end a chain (here
``u_config_core.core_status[84]`` of chain 6, 40.8 um off). On the same placement: longest hop
98.8 um, 7 lockup latches (5 before), and ``make scan-shift`` passes (8 chains of 868, 1,825
bits a chain, 0 mismatches, and the wrong-length run fails as it must). The same trial went on
through the tree stage (registers 2.390 to 2.774 ns, 0.384 ns) and the global route: registers
2.359 to 2.755 ns (0.395 ns) after rebalancing, setup -0.001 ns, hold +0.027 ns (fast) on the
flow SDC. It was not routed further.

What was not run
----------------

* The fixed outline and the new chain ends are in no full run; the next closing run is
  ``make signoff`` from a clean checkout at ``3681c82`` or later.
* ``signoff run --release`` was not run.
* The SDF simulations of the scan flush and of the full MBIST were not run on run H's database.
