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
own check passes. The figures below are R2's unless a row names another run. The current
commit is no release: it holds one open item, the tree stage's share of the insertion delay
(What is open), and its flow, built again from an empty folder through the ECO, gives R2's databases byte
for byte (Since release 1.0); sign-off was not run on that build.

## Since release 1.0

The flow at the current commit builds release 1.0's databases: the only changes to stage inputs
since `7910264` are a placement trial switch that is off by default (`PLACE_REGION_GUIDES`) and
a comment in the tree stage. A clean build of commit `5509ac4` (`make eco` from a clean clone into
an empty folder, eight threads, 15:47 to 17:27) gave every database from synthesis to `7_final`
byte for byte equal to R2's (its GDS was not compared). The trials
since then, each with its run record:

- Region guides for the lanes and the tracker (trial G1, `runs/region_guide_trial.rst`): each
  lane at its channel's mouth and the tracker under the state RAM cost 6.5% of wire length and
  0.19 ns of setup at placement, and 3.64 ns of insertion at the tree stage with the present
  trunk plan. The free placement stays.
- The tree stage budget (`runs/tree_stage_budget.rst`): R2's tree stage read 2.774 ns against
  the 2.7 ns share; its latest registers sat below MBIST's south-west gate copy, in two clusters
  400 um apart. A gate copy for each such cluster took the tree stage to 2.663 ns over the
  registers (2.722 ns over every sink).
- Release run R3 (`runs/release_run_r3.rst`, `make signoff --release` at `b7b2537`, with those
  cluster copies): SIGNOFF FAIL on setup (-0.075 ns, tracker to sequencer) and on the record
  check, and one clock pin at 0.152 ns; its insertion delay and skew came out at 2.712 and 0.344
  ns. Run R3e (the ECO again, with a clock wire repair and a setup margin, at `ce93771`) cleared
  the slew (0.141 ns; insertion 2.693, skew 0.334 ns) and missed setup by 0.113 ns, since the
  ECO's rerouting slowed that path by 0.36 ns after its repair. Both changes were taken out.

## Release run

R2 ran every stage from the sources in one make call with eight threads: synthesis, floorplan,
placement, scan, tree, global and detailed route, final stage, the ECO (`7_final`, the database
that sign-off reads), the GDS with density fill, sign-off and the own checks side by side
(`scripts/signoff_all.sh`), then `make views`, in 2 h 18 min. No stage was run by hand. A second
clean build of the same commit gave byte-identical databases from the floorplan to `7_final`
(record, Repeatability). `runs/signoff.csv` is still run I's (`make signoff
SIGNOFF_ARGS=--record` at `26ccd72`, run record `runs/closing_run_i.rst`): `--release` does not
renew it, and sign-off's record check held R2's figures to it and passed. The right-hand column
gives run I's figures for comparison.

| check or target | limit | release run R2 at `7910264` | run I at `26ccd72` |
|---|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock compared with the locked copy) | pass (lock N/A in that clone) |
| bench | all runs pass | 17 of 17 pass | 17 of 17 |
| coverage, mutants, gatesim | | pass | pass |
| crossings | every crossing qualified | pass | pass |
| routing, antenna | no marker, open or short; ratio 200 | pass | pass |
| drc | the kit's deck, no waiver | pass (1,069 s), density rules included: no marker, Activ 35.44% (the closest, minimum 35%); the kit's extra rules are not run at a release (sign-off's note); run after the release on R2's GDS (`signoff run --only drc` at `7910264`): 862 rules with density, no marker, 2,194 s | pass with the extra rules; no fill, density not checked |
| slack | 0 in every mode and corner | pass in all five modes at all three corners: setup +0.126 ns, hold +0.039 ns | +0.284 / +0.024 ns |
| electrical | Liberty and SDC limits | pass, 46 of 46 | pass, 46 of 46 |
| power | workload at 120 MHz | 60.93 mW | 60.94 mW |
| ir | 2% at 1.25 times the highest mode power | 0.42% (5.07 mV, VSS) at sign-off's 60.93 mW; scaled to 1.25 times tracking's 70.06 mW, 0.61% | 0.423%; 0.61% scaled |
| goals | symbol cycles, macro area, die area and aspect | pass: die 2,291.52 x 1,538.46 um, 3,525,400 um2 (3,490,000 to 3,526,000), aspect 1.4895, 93,077 cycles a symbol | pass, same outline |
| record | | 17 of 17 items held to run I's `runs/signoff.csv` | wrote `runs/signoff.csv` |
| core_clk insertion delay | 3.0 ns | 2.792 ns at the slow corner | 2.790 ns |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.395 ns at slow | 0.405 ns |
| SRAM clock against its read-data registers | within 0.15 ns (level taps) | -0.063 to +0.084 ns at slow | -0.063 to +0.083 ns |
| clock-tree slew, every tree pin | 150 ps | 0.141 ns at slow, 0.094 ns at typical, 0.072 ns at fast | 0.141 / 0.094 / 0.066 ns |
| hold buffers | under 10% of cell area | 2.15% | 2.16% |
| utilization, outline | the specification's outline | pass: core 2,271.36 x 1,515.78 um; 62.14% placed | 62.16% |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass: 8 chains of 868 traced from `7_final`, test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`, 0 mismatches at zero delay and with the SDF at slow and fast | pass, zero delay and SDF at slow and fast |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass: 20,495 cycles, no fail bit, played from `handoff/tap/mbist.svf`; with bank 9 faulty the SVF compare fails and bank 9 is read back, at zero delay and with the SDF at slow and fast | pass, zero delay and SDF at slow and fast |
| power by mode | | tracking 70.06 mW (the highest), MBIST 64.01 mW, shift 31.56 mW at the typical corner | 70.07 / 64.08 / 31.59 mW |
| four-state reset | no unknown control output | pass | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` at the end of the run: GDS with fill (the file DRC and LVS read), two netlists, LEF abstract, SPEF at three corners, five stand-alone SDCs read back by OpenSTA, Liberty models one corner a session | built |

`signoff/pending` was empty at `7910264`. It now holds one row of the project's own, under the
own clock check's name: the tree stage's 2.7 ns share of the insertion delay, missed by R2's
tree stage (2.774 ns) and by four attempts since (run record *Tree stage budget*).

## What is open

On the final layout nothing that sign-off or an own check measures is open. The tree stage's
share of the insertion delay, an intermediate target, is open (first item). What these checks
do not cover follows.

- The tree stage misses its 2.7 ns share of the insertion delay: R2's tree stage read 2.774 ns
  (skew 0.384 ns, within its 0.45 ns share), set by MBIST's south-west registers, while the
  budget's own latest branch, lane 1's gate, landed at 2.521 ns against 2.55
  (`runs/tree_stage_budget.rst`). Routing and the ECO added 0.018 ns, so the final figures
  (2.792 and 0.395 ns) stay inside the limits. The fix that met the share over the registers
  (cluster copies, 2.663 ns) still read 2.722 ns over every sink and failed setup downstream in
  R3 and R3e; keeping it needs an ECO round on the ECO's own extraction, a run with `--record`
  and a clean release run.
- The extraction behind the slack and the Liberty models has no fill capacitance, since the
  fill is in the GDS only (run record *Density fill*); its effect on slack was not measured.
  R2's setup margin is +0.126 ns. Activ passes its minimum density by 0.44 points only, since
  Activ fill can go only where no cell stands. The LEF abstract obstructs every routing layer
  over the whole die, so the chip cannot route over the block.
- Setup margin: R2's +0.126 ns (run I's +0.284 ns) is set by a lane MAC path whose launch
  flop, an `sg13g2_sdfrbpq_1`, drives 159 fF at a 1.00 ns slew and is clocked 0.23 ns after
  its capture flop through another of the lane's clock gates (*Release 1.0*). The flop was not
  resized.
- The ECO's antenna buffer (a third antenna round) did not run in R2, whose second round left
  no violation; it ran only in trial ant2 on R1's route (*Release run R1*), and its
  legalisation only in a harness.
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
  feeds are capped at six loads. R2 meets insertion with 0.21 ns to spare.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Icarus checks no setup or hold in the SDF runs of the scan flush and of the full MBIST; they
  show function with the SDF's delays, not timing.
- Known design weaknesses stay listed in the design review table (DR-14 to DR-27).

Earlier runs are recorded in `runs/` with the run table `runs/runs.rst`: release run R3 at
`b7b2537` and run R3e at `ce93771` (`runs/release_run_r3.rst`), trial G1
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
| `make eco` | the ECO on the routed database: `fabric_clk` and the clock groups balanced again on the extraction, repair on the extracted wires, a buffer on each long net near its capacitance or slew limit, clock nets and touched nets rerouted, antenna rounds; written as `7_final` |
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
