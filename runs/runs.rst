Runs
====

One row a run that decided something. Slack is at the slow corner (setup) and the fast corner
(hold), in ns; area is standard-cell area without ABC buffers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LANES = 2
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 705,408
     - first_synthesis.rst
   * - placement, not timing driven
     - detailed placement
     - -11.2
     - 
     - 
     - 
     - 
     - 
     - placement_trial.rst
   * - placement, timing driven
     - detailed placement
     - -1.799 (fabric_rst_n bound)
     - -1.799
     - -0.76 (before clock tree)
     - 86 (trial global route)
     - not run
     - 
     - placement_trial.rst
   * - placement, timing driven, fabric reset bound
     - detailed placement
     - +0.768
     - 0.000
     - -0.762 (before clock tree)
     - not run
     - not run
     - 
     - placement_trial.rst
   * - bench and mutants
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_and_mutants.rst
   * - CI run at c1dc1e3 (restructured multipliers)
     - detailed placement
     - +0.161
     - 0.000
     - -0.761 (before clock tree)
     - not run
     - not run
     - 704,362
     - bench_and_mutants.rst
   * - clock tree and global route trial
     - global route
     - +0.610
     - 0.000
     - +0.047
     - 36
     - not run
     - 927,588 (after scan and repair)
     - clock_tree_trial.rst
   * - first full pass (flow of 65933ba, 99.72 um channels)
     - GDS, sign-off in every mode
     - -3.665 (tap), -1.549 (func)
     - -19.6 (func)
     - -0.457 (func, slow), -0.902 (shift)
     - 0
     - clean
     - 948,416 (64,290 cells)
     - first_full_pass.rst
   * - second full pass, build r5 (flow of 391d248, previous clock tree)
     - GDS, ECO database
     - -1.408 (flow view, before ECO)
     - -1932.7 (flow view)
     - -0.862 (flow view, slow)
     - 0
     - not run
     - 996,436 (after tree and repair)
     - second_full_pass.rst
   * - second full pass, build r6 (clock tree of ae27b6b), make signoff
     - GDS, sign-off in every mode
     - met in every mode
     - 0.000
     - -0.017 (func, fast), -1.124 (shift)
     - 0
     - clean
     - 1,015,574 (67,511 cells)
     - second_full_pass.rst
   * - second full pass, r6 after the ECO (7_final), --only groups
     - ECO database
     - +0.239 (func)
     - 0.000
     - +0.032 (func, fast)
     - 0
     - not run; 16 opens in the routing check
     - 1,018,459 (67,712 cells)
     - second_full_pass.rst
   * - tree trial: trunk without padding, level SRAM taps, fabric_clk built (r5 placement)
     - global route
     - 
     - 
     - 
     - 0
     - not run
     - 1,033,731 (tree stage)
     - clock_tree_closure.rst
   * - tree trial: eight-way tree, west strip split, rebalancing in steps of 0.13 ns
     - global route
     - 
     - 
     - 
     - 0 (34 overflow rounds)
     - not run
     - 1,071,875 (tree stage)
     - clock_tree_closure.rst
   * - run A, make signoff at 4c84385 (closing run)
     - sign-off of the ECO database
     - -0.116 (tap); func +0.478
     - -0.133 (tap)
     - +0.036 (fast)
     - 0
     - clean
     - 1,015,650 (67,717 cells)
     - clock_tree_closure.rst
   * - run B, make signoff from a12749b (new tree), stopped in the final stage
     - detailed route
     - +0.002 (global route)
     - 0.000
     - +0.038 (global route, fast)
     - 0
     - not run
     - 1,033,284 (tree stage)
     - clock_tree_closure.rst
   * - trial B+, run B's route with the SRAM control nets renamed, final stage and ECO by hand
     - ECO database
     - +0.156 (signoff --only)
     - 
     - +0.035 (signoff --only)
     - 0
     - not run
     - 
     - clock_tree_closure.rst
   * - run C, make signoff at fec0414 (trial B+'s scripts), stopped at the start of sign-off
     - ECO database
     - -0.340 (flow SDC, test controls free, final extraction; not signed off)
     - -3.824
     - +0.025 (flow SDC, fast)
     - 0
     - not run
     - 
     - closing_run_d.rst
   * - run D, make signoff at 5ca7d90 (closing run)
     - sign-off of the ECO database
     - +0.207
     - 0.000
     - +0.043 (fast)
     - 0
     - clean
     - 1,043,657 (69,338 cells)
     - closing_run_d.rst
   * - trial D+, run D's route with ECO clock repeaters and a routed electrical round, by hand
     - ECO database (repeaters); the routed round stopped on DRT-1010
     - +0.166 (flow SDC, final extraction)
     - 0.000
     - +0.005 (flow SDC, fast)
     - 0
     - not run
     - 
     - closing_run_d.rst
   * - run E, make signoff at 1695884 (closing run); sign-off run again by hand with --record
     - sign-off of the ECO database
     - +0.376
     - 0.000
     - +0.027
     - 0
     - clean
     - 1,051,122 (69,804 cells)
     - closing_run_e.rst
   * - trials e21 to e32 on the databases of runs D and E
     - ECO, tree stage or global route
     - e28 (ECO on run D): +0.139 (flow SDC, final extraction)
     - 
     - 
     - 
     - not run
     - 
     - closing_run_e.rst
   * - trial e33, the ECO of 8e1fffd on run E's route
     - ECO database, final stage, own clock check, sign-off electrical
     - +0.396 (flow SDC, final extraction)
     - 0.000
     - +0.025 (flow SDC, fast)
     - 0
     - not run
     - 
     - closing_run_f.rst
   * - run F, make signoff at 8e1fffd (closing run), again at 61f36c1 in the same folder
     - 6_final; the ECO stopped (GRT-0229, EST-0104), then stuck at 720 routing violations
     - -0.140 (6_final, flow SDC)
     - -0.449
     - -0.011 (6_final, fast)
     - 0
     - not run
     - 
     - closing_run_f.rst
   * - trials e35 to e41, the ECO on run F's route
     - ECO database
     - see the record
     - 
     - 
     - 
     - not run
     - 
     - closing_run_f.rst
   * - run G, make signoff at 1de34e5 (closing run)
     - sign-off of the ECO database: SIGNOFF FAIL, electrical (one net's slew)
     - +0.377
     - 0.000
     - +0.022
     - 0
     - clean
     - 1,049,888 (69,658 cells)
     - closing_run_g.rst
   * - trials e42 and e43, the ECO of 1de34e5 on run F's route and of 3e5bf8c on run G's
     - ECO database, final stage, own clock check, sign-off electrical, slack, clocks, routing, antenna
     - e43: +0.377
     - 0.000
     - e43: +0.022
     - 0
     - not run (e42: LVS pass)
     - 
     - closing_run_g.rst
   * - run H, make signoff at 3e5bf8c (closing run)
     - sign-off of the ECO database: SIGNOFF FAIL, goals (die area: the outline followed the new netlist)
     - +0.471
     - 0.000
     - +0.030
     - 0
     - clean
     - 1,052,245 (70,118 cells)
     - closing_run_h.rst
   * - run I, make signoff at 26ccd72 (closing run)
     - sign-off of the ECO database: SIGNOFF PASS, every own check passing
     - +0.284
     - 0.000
     - +0.024
     - 0
     - clean
     - 1,053,196 (70,273 cells)
     - closing_run_i.rst
   * - release run R1, make signoff --release at 824f7f1
     - sign-off of the ECO database: SIGNOFF FAIL, antenna (two nets), 29 checks passing
     - +0.331
     - 0.000
     - +0.041
     - 0
     - clean (no extra rules at a release)
     - 1,053,608 (70,274 cells)
     - release_run_r1.rst
   * - fill trials fill1 to fill5 on run I's GDS
     - GDS with density fill; density deck, sign-off LVS and DRC
     - 
     - 
     - 
     - 
     - see record
     - 
     - density_fill.rst
   * - release run R2, make signoff --release at 7910264 (release 1.0)
     - sign-off of the ECO database with density fill: SIGNOFF PASS, 30 checks, every own check passing
     - +0.126
     - 0.000
     - +0.039
     - 0
     - clean, density rules included (no extra rules at a release)
     - 1,052,700 (70,240 cells)
     - release_1_0.rst
   * - trial rep, a second clean build of 7910264 to 7_final.gds
     - every database byte for byte equal to R2's; the filled GDS equal by strmcmp
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_0.rst
   * - trial G1, region guides for the lanes and the tracker, on R2's floorplan
     - tree stage (tree scripts of 7910264): wire length +6.5%, insertion 3.64 ns
     - +0.100
     - 0.000
     - +0.007
     -
     -
     -
     - region_guide_trial.rst
   * - tree stage trials on R2's placement (cluster cut, real division, cluster copies)
     - tree stage; cluster copies: registers 2.390 to 2.663 ns; global route no overflow
     - +0.131
     - 0.000
     - +0.037
     - 0
     -
     -
     - tree_stage_budget.rst
   * - release run R3, make signoff --release at b7b2537 (cluster copies)
     - sign-off of the ECO database: SIGNOFF FAIL, slack and record; clock slew 0.152 ns
     - -0.075
     - -0.202
     - +0.001
     - 0
     - clean (no extra rules at a release)
     - 1,052,238 (70,246 cells)
     - release_run_r3.rst
   * - run R3e, the ECO again at ce93771 in a copy of R3's build folder
     - ECO database; slew 0.141 ns, insertion 2.693 ns, skew 0.334 ns; sign-off slack failing
     - -0.113
     - -0.309
     - +0.003
     - 0
     - not run
     - 1,052,009 (70,211 cells)
     - release_run_r3.rst
   * - sign-off's DRC with the kit's extra rules on R2's filled GDS, at 7910264
     - DRC only (signoff run --only drc): 862 rules with density, no marker
     -
     -
     -
     -
     - clean, extra and density rules included
     -
     - release_1_0.rst
   * - trial rep2, a clean build of 5509ac4 to 7_final
     - every database from synthesis to 7_final byte for byte equal to R2's
     -
     -
     -
     -
     -
     -
     - release_run_r3.rst
   * - ECO sizing probes on R3's 7_final (second round like the first; sizing only)
     - ECO database: the first two stopped (RSZ-0074, GRT-0183); sizing: one cell resized,
       sign-off slack only
     - +0.296
     - 0.000
     - +0.022
     - 0
     - not run
     -
     - eco_sizing_round.rst
   * - trial T1, the flow of b5740be, make eco and make signoff --record, build folder seeded
       with R2's
     - sign-off of the ECO database: SIGNOFF PASS, 29 checks; tree stage 2.667 ns over every
       sink; insertion 2.736 ns, skew 0.366 ns
     - +0.194
     - 0.000
     - +0.014
     - 0
     - clean, extra and density rules included
     - 1,052,468 (70,258 cells)
     - trial_t1.rst
   * - trial rep3, a clean build of b5740be (make eco), stopped in the ECO's first round
     - every database from synthesis to 6_final byte for byte equal to T1's
     -
     -
     -
     -
     -
     -
     - trial_t1.rst
   * - release run R4, make signoff --release at 3215caa (release 1.1)
     - sign-off of the ECO database with density fill: SIGNOFF PASS, 30 checks, every own check
       passing; every database from the floorplan to 7_final byte for byte equal to T1's
     - +0.194
     - 0.000
     - +0.0135
     - 0
     - clean, density rules included (no extra rules at a release)
     - 1,052,468 (70,258 cells)
     - release_1_1.rst
   * - sign-off's DRC with the kit's extra rules on R4's filled GDS, at 3215caa
     - DRC only (signoff run --only drc): 862 rules with density, no marker, 2,401 s
     -
     -
     -
     -
     - clean, extra and density rules included
     -
     - release_1_1.rst
   * - release run R5, make signoff --release at 8614edb, stopped in its ECO
     - 6_final: setup -1.309 ns on the fabric reset bound, which left out the fabric_clk tree
     - -1.309
     - -2.152
     - -0.019
     - 0
     - not run
     -
     - release_run_r6.rst
   * - release run R6, make signoff --release at fd9a88b
     - sign-off of the ECO database: SIGNOFF FAIL, routing, lvs, parasitics, drc (8 clock nets
       open after the sizing round, one short) and record; SRAM clocks of banks 2 and 5 out of
       their window
     - +0.214
     - 0.000
     - +0.011
     - 0
     - 2 markers (M4.b)
     - 1,058,708 (70,679 cells)
     - release_run_r6.rst
   * - run R6e, the ECO again at 1711b61 in R6's build folder
     - ECO first round and its extraction: SRAM clocks -0.059 to +0.089 ns, 0 clock nets without
       parasitics; the sizing round stopped on its guide check (a resized cell's pin one gcell
       off its net's guides), also at 873aa88 (no 7_final)
     - -0.006
     - -0.006
     - +0.036
     - 0
     - not run
     -
     - release_run_r6.rst
   * - run R6f, the sizing round of 6b93ea5 on R6e's first round, in R6's build folder
     - 7_final by hand; signoff run --only routing, lvs, parasitics, antenna, slack, drc: all
       pass; every layout check passes
     - +0.237
     - 0.000
     - +0.029
     - 0
     - clean, extra and density rules included
     - 1,058,877 (70,689 cells)
     - release_run_r6.rst
   * - release run R7, make signoff --release at abb027c (release 1.2)
     - sign-off of the ECO database: SIGNOFF PASS, 30 checks; every own check passes
     - +0.294
     - 0.000
     - +0.028
     - 0
     - clean (590 rules with density; 862 with the extra rules after the release)
     - 1,058,799 (70,674 cells)
     - release_1_2.rst
   * - release run R8, make signoff --release at 7d86bcc (diodes at the SRAM edges)
     - stopped in the ECO's first round (GRT-0183 in its incremental global route); 6_final
       setup -0.173 ns, hold -0.019 ns; strict antenna check on 6_final: 0 failing gates
     - -0.173
     - -0.490
     - -0.019
     - 0
     - not run
     -
     - release_run_r8.rst
   * - run R8b, make signoff --release at aadb96a in R8's folder, from the ECO on
     - sign-off of the ECO database: SIGNOFF FAIL on the record check alone (excepted endpoints
       15,093 against 15,095), 29 checks pass; strict antenna check failed on its own path
       fault, run again at c261df6
     - +0.173
     - 0.000
     - +0.029
     - 0
     - clean (590 rules with density)
     - 1,069,502 (72,799 cells)
     - release_run_r8.rst
   * - release run R9, make signoff --release at 1e46a9b (release 1.3)
     - sign-off of the ECO database: SIGNOFF PASS, 30 checks; every own check passes, the strict
       antenna check with 0 failing gates; 6_final and 7_final byte for byte R8's and R8b's
     - +0.173
     - 0.000
     - +0.029
     - 0
     - clean (590 rules with density)
     - 1,069,502 (72,799 cells)
     - release_1_3.rst
