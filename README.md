# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/7_final.png)

Final database of release run R2 (ECO database `7_final`, drawn by `make picture` of the current
commit, which colours each combinational cell by the unit whose registers it feeds): the macro
field in the west with channels A and B, bank 12 and the state RAM in row 5, lane 0 (dark blue,
in the south strip), lane 1 (light blue, north-east), tracker (orange), bank registers (green),
read-data registers (red) at the SRAM pins.

**Release 1.0 is signed off** at commit `7910264`: release run R2 (`make signoff
SIGNOFF_ARGS=--release` at `7910264`, from a clean clone beside the locked copy into an empty
build folder; run record `runs/release_1_0.rst`) ends in **SIGNOFF PASS** with 30 checks
passing and none failing, the lock and the density rules on the filled GDS among them, and every
own check passes.

The current commit is no release. Its flow, changed since 1.0 in the tree stage and the ECO
(Since release 1.0), ran through sign-off once, in trial T1 (`make eco` and then `make signoff
SIGNOFF_ARGS=--record`, eight threads, in a build folder seeded with R2's databases, from which
make rebuilt every stage from placement on; run record `runs/trial_t1.rst`): **SIGNOFF PASS**
with 29 checks passing and none failing, the kit's extra DRC rules and the density rules
included, and every own check passing. Its tree stage meets the 2.7 ns share of the insertion
delay that R2's missed, and `signoff/pending` is empty again. A clean release run of this flow
(`make signoff SIGNOFF_ARGS=--release` from an empty build folder, release 1.1) has not been
made. The table gives R2's figures and T1's.

## Since release 1.0

The flow's stage inputs changed in two places after `7910264` (commits `b7b2537` to `b5740be`;
a placement trial switch, off by default, comments, and one helper for the trunk stage's gate
copies at `5c188ec`, whose trunk database on T1's scan database is byte for byte T1's, aside):

- Tree stage (`flow/clock_trunk.py`, `flow/cts.tcl`): a large gate's cluster of eight or more
  registers over 200 um from the rest of its region's registers gets a gate copy of its own, and
  the SRAM clocks are trimmed once more after the stage's repairs, with hold repaired again
  behind the trim. T1's tree stage read 2.390 to 2.667 ns over every sink (0.277 ns), within the
  tree stage's 2.7 and 0.45 ns shares, against R2's 2.774 ns (`runs/tree_stage_budget.rst`).
- ECO (`flow/eco.tcl`, `flow/eco_sizing.tcl`, `flow/eco_procs.tcl`): the first round gives a
  long clock wire on the extraction a repeater halfway round the macros, and a second round
  reads the first round's own extraction and resizes cells on paths within 0.1 ns of missing
  setup, rerouting only their nets. On release run R3's layout that round resized one inverter
  (the tracker's clock gate enable) and took sign-off's setup from -0.075 to +0.296 ns
  (`runs/eco_sizing_round.rst`); in T1 the first round met setup by +0.194 ns on its
  extraction, and the second round left the database unchanged.

Trials and runs since 1.0, each with its run record:

- Region guides for the lanes and the tracker (trial G1, `runs/region_guide_trial.rst`): each
  lane at its channel's mouth and the tracker under the state RAM cost 6.5% of wire length and
  0.19 ns of setup at placement, and 3.64 ns of insertion at the tree stage with the present
  trunk plan. The free placement stays.
- The tree stage budget (`runs/tree_stage_budget.rst`): R2's tree stage read 2.774 ns against
  the 2.7 ns share, its latest registers below MBIST's south-west gate copy, in two clusters
  400 um apart; four attempts on R2's placement.
- Release run R3 (`runs/release_run_r3.rst`, `make signoff --release` at `b7b2537`, with the
  cluster copies): SIGNOFF FAIL on setup (-0.075 ns, tracker to sequencer) and on the record
  check, and one clock pin at 0.152 ns; run R3e (the ECO again with a clock wire repair and a
  setup margin, at `ce93771`) cleared the slew and missed setup by 0.113 ns. Both changes were
  taken out for a time (`f97902d`), and a clean build of `5509ac4` then gave R2's databases byte
  for byte.
- The ECO sizing round's probes on R3's layout (`runs/eco_sizing_round.rst`).
- Trial T1 (`runs/trial_t1.rst`): the flow of `b5740be` through sign-off, as above.

## Release run and trial T1

R2 ran every stage from the sources in one make call with eight threads: synthesis, floorplan,
placement, scan, tree, global and detailed route, final stage, the ECO (`7_final`, the database
that sign-off reads), the GDS with density fill, sign-off and the own checks side by side
(`scripts/signoff_all.sh`), then `make views`, in 2 h 18 min. No stage was run by hand. A second
clean build of the same commit gave byte-identical databases from the floorplan to `7_final`
(record, Repeatability). Sign-off's record check held R2's figures to run I's
`runs/signoff.csv` and passed.

T1 ran the current flow (stage inputs of `b5740be`) in a checkout whose build folder held a copy
of R2's; make rebuilt every stage from placement on, and the first ECO round was started twice
(the first start was stopped; record, How it ran). Its `--record` run renewed
`runs/signoff.csv`, which now holds T1's figures. T1's DRC included the kit's extra rules, which
a release run leaves out.

| check or target | limit | release run R2 at `7910264` (release 1.0) | trial T1, flow of `b5740be` |
|---|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock compared with the locked copy) | pass (lock compared with the locked copy) |
| bench | all runs pass | 17 of 17 pass | 17 of 17 |
| coverage, mutants, gatesim | | pass | pass |
| crossings | every crossing qualified | pass | pass |
| routing, antenna | no marker, open or short; ratio 200 | pass | pass |
| drc | the kit's deck, no waiver | pass (1,069 s), density rules included: no marker, Activ 35.44% (the closest, minimum 35%); the kit's extra rules are not run at a release (sign-off's note); run after the release on R2's GDS (`signoff run --only drc` at `7910264`): 862 rules with density, no marker, 2,194 s | pass with the extra rules and the density rules, no marker (3,243 s) |
| slack | 0 in every mode and corner | pass in all five modes at all three corners: setup +0.126 ns, hold +0.039 ns | pass: setup +0.194 ns, hold +0.0135 ns |
| electrical | Liberty and SDC limits | pass, 46 of 46 | pass, 46 of 46 |
| power | workload at 120 MHz | 60.93 mW | 60.65 mW |
| ir | 2% at 1.25 times the highest mode power | 0.42% (5.07 mV, VSS) at sign-off's 60.93 mW; scaled to 1.25 times tracking's 70.06 mW, 0.61% | 0.42% (5.06 mV) at 60.65 mW; scaled to 1.25 times tracking's 70.06 mW, 0.61% |
| goals | symbol cycles, macro area, die area and aspect | pass: die 2,291.52 x 1,538.46 um, 3,525,400 um2 (3,490,000 to 3,526,000), aspect 1.4895, 93,077 cycles a symbol | pass, same outline |
| record | | 17 of 17 items held to run I's `runs/signoff.csv` | wrote `runs/signoff.csv` (15 figures) |
| core_clk insertion delay | 3.0 ns | 2.792 ns at the slow corner | 2.736 ns |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.395 ns at slow | 0.366 ns |
| tree stage, every sink (the tree stage's share) | 2.7 ns, 0.45 ns | 2.774 ns, 0.384 ns: missed | 2.667 ns, 0.277 ns |
| SRAM clock against its read-data registers | within 0.15 ns (level taps) | -0.063 to +0.084 ns at slow | -0.051 to +0.075 ns |
| clock-tree slew, every tree pin | 150 ps | 0.141 ns at slow, 0.094 ns at typical, 0.072 ns at fast | 0.141 / 0.094 / 0.073 ns |
| hold buffers | under 10% of cell area | 2.15% | 2.14% |
| utilization, outline | the specification's outline | pass: core 2,271.36 x 1,515.78 um; 62.14% placed | 62.14% |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass: 8 chains of 868 traced from `7_final`, test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`, 0 mismatches at zero delay and with the SDF at slow and fast | pass, zero delay and SDF at slow and fast |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass: 20,495 cycles, no fail bit, played from `handoff/tap/mbist.svf`; with bank 9 faulty the SVF compare fails and bank 9 is read back, at zero delay and with the SDF at slow and fast | pass: 20,495 cycles, no fail bit, from `handoff/tap/mbist.svf`; bank 9's fault found; at zero delay and with the SDF at slow and fast |
| power by mode | | tracking 70.06 mW (the highest), MBIST 64.01 mW, shift 31.56 mW at the typical corner | 70.06 / 64.01 / 31.56 mW |
| four-state reset | no unknown control output | pass | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` at the end of the run: GDS with fill (the file DRC and LVS read), two netlists, LEF abstract, SPEF at three corners, five stand-alone SDCs read back by OpenSTA, Liberty models one corner a session | built from `7_final` after sign-off, the five SDCs read back with no error; the fast models' clock-to-output is the fast corner's (`ahb_hreadyout` 1.22 ns at the smallest load, 2.84 ns in the slow model), each model written in a session of its own |

`signoff/pending` was empty at `7910264`, held one row of the project's own from `d4d1770` to
`b5740be` (the tree stage's 2.7 ns share, missed by R2's tree stage at 2.774 ns), and is empty
again: T1's tree stage read 2.667 ns over every sink.

## What is open

On the final layouts of R2 and of T1 nothing that sign-off or an own check measures is open.
What is open:

- No release run of the current flow: T1 signed it off in a build folder seeded with R2's
  databases, with its first ECO round started twice, and a clean `make signoff
  SIGNOFF_ARGS=--release` at the current commit (release 1.1) is still to be run. A clean build
  of `b5740be` gave T1's databases byte for byte from synthesis to `6_final`; its ECO was
  stopped before the end (*Trial T1*, Repeat build). Release 1.0
  (R2) is the signed-off release, and its hand-off figures (*Notchback-DDT integration notes*)
  are R2's.
- T1's hold margin is +0.0135 ns at the fast corner in shift (a path from lane 1's Doppler
  accumulator to bank 5's write-data register), against R2's +0.039 ns; the ECO's sizing round
  repairs setup only.
- T1's first ECO round took 45.5 min for its antenna rounds: its first antenna route held at
  39 violations (shorts on Metal3 and Metal5) for five iterations of 10 to 12 minutes before it
  cleared them, against 14 min for R3's; the cause was not traced.
- The extraction behind the slack and the Liberty models has no fill capacitance, since the
  fill is in the GDS only (run record *Density fill*); its effect on slack was not measured.
  R2's setup margin is +0.126 ns, T1's +0.194 ns. Activ passes its minimum density by 0.44 points only, since
  Activ fill can go only where no cell stands. The LEF abstract obstructs every routing layer
  over the whole die, so the chip cannot route over the block.
- Setup margin: R2's +0.126 ns (run I's +0.284 ns) is set by a lane MAC path whose launch
  flop, an `sg13g2_sdfrbpq_1`, drives 159 fF at a 1.00 ns slew and is clocked 0.23 ns after
  its capture flop through another of the lane's clock gates (*Release 1.0*). The flop was not
  resized. T1's +0.194 ns is set by lane 0's MAC path into `sum_l_im[43]`, from the delay
  adder's input register `b[12]`; it was not read further.
- The ECO's antenna buffer (a third antenna round) did not run in R2, whose second round left
  no violation; it ran in trial ant2 on R1's route (*Release run R1*) and in T1, where it took
  the last violated pin (`g_bank[5].read_sampled` beside bank 5's far gate copy) and the fourth
  round found none.
- The lanes and the tracker are placed as the placer leaves them: lane 1 in the north-east by
  channel A's mouth, lane 0 in the south strip under the field, the tracker in two blocks east
  of the field (`runs/7_final.png`). Their main gated trees take 1.09 to 1.15 ns from the gate's
  clock pin to the latest register at the tree stage (the gate and its buffer 0.43 to 0.44 ns,
  the tree below 0.65 to 0.71 ns against the budget's 0.80 ns), over spans of 800 to 885 um,
  and sit in four to five tap regions each; they set neither the insertion delay nor the skew. Region guides by
  the channel mouths and the state RAM (trial G1) were worse on wire length, setup and the tree
  stage; a trunk plan for the guided placement was not built.
- Gates that hang on trunk buffers across the macro field still make the longest branches;
  feeding them along the path round the macros was probed and still left such branches, since
  feeds are capped at six loads. R2 meets insertion with 0.21 ns to spare, T1 with 0.26 ns.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Icarus checks no setup or hold in the SDF runs of the scan flush and of the full MBIST; they
  show function with the SDF's delays, not timing.
- Known design weaknesses stay listed in the design review table (DR-14 to DR-27).

Earlier runs are recorded in `runs/` with the run table `runs/runs.rst`: trial T1
(`runs/trial_t1.rst`) and the ECO sizing round's probes (`runs/eco_sizing_round.rst`); release
run R3 at `b7b2537` and run R3e at `ce93771` (`runs/release_run_r3.rst`), trial G1
(`runs/region_guide_trial.rst`) and the tree stage trials (`runs/tree_stage_budget.rst`) after
the release; release run R1 at
`824f7f1` (`runs/release_run_r1.rst`), which failed on two antenna nets; run I, the closing run,
at `26ccd72` (`runs/closing_run_i.rst`); run A at `4c84385` with the old tree, run B and trial
B+ with the rebuilt tree, run C at `fec0414` (`runs/clock_tree_closure.rst`); runs D to H at
`5ca7d90`, `1695884`, `8e1fffd`, `1de34e5` and `3e5bf8c` (`runs/closing_run_d.rst` to
`runs/closing_run_h.rst`). Run H ended in SIGNOFF FAIL on the
die area goal alone (its floorplan still sized the outline from the synthesized area), run G on
electrical alone (one net's slew), run E on two capacitance misses with the own clock check
failing on insertion (3.031 ns).

## RTL freeze

The RTL is frozen at commit `0dcad12`, the last commit that changed `rtl/`; neither full pass
called for an RTL change. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. The die of the outline is 2,291.52 x 1,538.46 um (core 2,271.36 x
1,515.78 um, 3:2 at 52.9% starting utilization), as the specification's Floorplan section
records it, so that it can become a goal. It grew from 2,271.84 x 1,523.34 um when synthesis
began to keep every RTL register (commit `c37d399`).

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform data from
`$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is copied here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, TAP sequence check, design, bench, coverage and mutants through signoff, four-state reset check, flow through placement with its checks, `signoff run --early`, floorplan check |
| `make bench` | all bench runs in Verilator, four at a time |
| `make lanes` | the case runs at LANES = 2, 3 and 4 |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `droute`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` (or `FLOW_BUILD`), all against `constraints/flow.sdc`; `PLACE_REGION_GUIDES=1` starts the lanes and the tracker from the regions of trial G1 (a trial, off by default: give it a `FLOW_BUILD` of its own) |
| `make eco` | the ECO on the routed database in two rounds. The first (`flow/eco.tcl`, `7_eco`): `fabric_clk` and the clock groups balanced again on the extraction, a repeater on each long clock wire, repair on the extracted wires, a buffer on each long net near its capacitance or slew limit, clock nets and touched nets rerouted, antenna rounds. Its result is extracted (`7_eco_final`), and the second (`flow/eco_sizing.tcl`, `7_eco2`) resizes cells on paths within 0.1 ns of missing setup on that extraction, rerouting only their nets, or copies its input where setup and hold are met; the final stage writes `7_final` |
| `make signoff` | rebuilds every stage to the ECO's GDS, then runs `signoff run` on `7_final` and the own checks side by side (`scripts/signoff_all.sh`), then `make views` |
| `make views` | the hand-off views of the final database in `build/flow/views/` (GDS, netlists, LEF abstract, Liberty models by mode and corner, SPEF by corner, stand-alone SDC by mode, read back by OpenSTA); it rebuilds no stage |
| `make pin-table` | regenerates `doc/pins.rst` from the final database |
| `make layout-checks` | clock insertion, skew and slew at every tree pin per corner and mode, hold-buffer area, utilization, TopMetal2 spacing |
| `make sim-checks` | on the routed netlist: the chain definition traced from the final database (`scan-chains-final`), scan shift and the full MBIST driven by the TAP sequences of `handoff/tap/`, and the power of tracking, MBIST and shift |
| `make tap-svf`, `make tap-svf-check` | regenerate the TAP sequences (SVF) from the register map, and check the committed files against a fresh generation and the SVF player |
| `make scan-shift-sdf` | the scan flush in Icarus with the SDF of the final extraction at the slow and fast corners, with the kit's cell models (about 30 minutes a corner) |
| `make mbist-sdf` | the full MBIST through the TAP in Icarus with the SDF of the final extraction at the slow and fast corners, and a slow-corner run with a stuck bit in bank 9 that must fail on bank 9 (about 30 minutes, side by side) |
| `make check-floorplan`, `make scan-shift` | floorplan and scan rules on the placed design, and the chain flush on the stitched one |
| `make picture` | the layout picture of the final database in `runs/`, each combinational cell in the colour of the unit whose registers it feeds (`flow/unit_members.py`); it rebuilds no stage |
| `make cases` | regenerates `tests/cases` from the reference model |

Stage inputs count by content (sha256 stamps under `build/flow/stamps`), so a fresh checkout
does not rebuild a stage whose inputs are unchanged. Each own check is also run once on a bad
input, where it must fail.

## Layout of the repository

`rtl/` (one module per file), `tb/` (bench, SRAM simulation models and gate-level benches),
`model/` (reference model and case generator), `tests/` (cases and model tests), `constraints/`
(one SDC per mode and one for the layout flow over a shared body), `flow/` (own Yosys and OpenROAD stages), `scripts/`
(generators and own checks), `signoff/` (sign-off configuration, crossings, coverage exclusions,
open items and the locked limits), `doc/` (specification, interface, design review,
integration notes), `runs/` (run table and records).
