# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/7_final.png)

Final database of the closing run (run I, ECO database `7_final`, drawn by `make picture`):
the macro field in the west with channels A and B, bank 12 and the state RAM in row 5, lanes
(blue), tracker (orange), bank logic (green), read-data registers (red) at the SRAM pins.

The design is **signed off** at commit `26ccd72`: the closing run, run I (`make signoff` at
`26ccd72` from a clean checkout into an empty build folder), ends in **SIGNOFF PASS** with 28
checks passing and none failing, and every own check passes (insertion 2.790 ns, skew 0.405 ns,
worst clock slew 0.141 ns at slow; scan shift and the full MBIST on the routed netlist).
**Release 1.0 is not made.** The first release run, R1 (`make signoff SIGNOFF_ARGS=--release`
at `824f7f1`, run record `runs/release_run_r1.rst`), ends in SIGNOFF FAIL on one check:
two antenna nets on Metal2 (ratios 358.69 and 366.83 against 200) that the ECO's antenna rounds
did not clear; its other 29 checks pass, the lock among them. Run I's GDS and R1's have no
density fill. The fill stage (`flow/fill.py`, run record `runs/density_fill.rst`) landed after
R1, at `dc59a81`; on run I's layout the kit's density deck finds no marker and sign-off's LVS
passes with the fill, and sign-off's DRC with the extra and the density rules passes on the
final fill. Neither run I nor R1 includes it.

## Closing run

Run I is `make signoff SIGNOFF_ARGS=--record` at commit `26ccd72`, from a clean clone into an
empty build folder with eight threads: synthesis, floorplan, placement, scan, tree, global and
detailed route, final stage, the ECO (`7_final`, the database that sign-off reads), sign-off
and the own checks side by side (`scripts/signoff_all.sh`), then `make views`. No stage was run
by hand. The run record is `runs/closing_run_i.rst` (runs G and H in `runs/closing_run_g.rst`
and `runs/closing_run_h.rst`); sign-off wrote `runs/signoff.csv`.

| check or target | limit | run I (`7_final`) |
|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock N/A in the clone, which has no locked copy beside it; `make ci` runs it) |
| bench | all runs pass | 17 of 17 pass |
| coverage, mutants, gatesim | | pass |
| crossings | every crossing qualified | pass |
| routing, antenna | no marker, open or short; ratio 200 | pass |
| drc | the kit's deck, no waiver | pass (87 minutes); density not checked (sign-off's note): run I's GDS has no density fill |
| slack | 0 in every mode and corner | pass in all five modes at all three corners: setup +0.284 ns, hold +0.024 ns |
| electrical | Liberty and SDC limits | pass, 46 of 46 (worst slew 0.480 ns at bank 10's `A_DIN[27]` against 0.595) |
| power | workload at 120 MHz | 60.94 mW |
| ir | 2% at 1.25 times the highest mode power | 0.423% (5.07 mV, VSS) at sign-off's 60.94 mW; scaled to 1.25 times tracking's 70.07 mW, 0.61% |
| goals | symbol cycles, macro area, die area and aspect | pass: die 2,291.52 x 1,538.46 um, 3,525,412 um2 (3,490,000 to 3,526,000), aspect 1.4895, 93,077 cycles a symbol |
| record | | the run wrote its 15 figures to `runs/signoff.csv` |
| core_clk insertion delay | 3.0 ns | 2.790 ns at the slow corner, pass |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.405 ns at slow, pass |
| SRAM clock against its read-data registers | within 0.15 ns (level taps) | -0.063 to +0.083 ns at slow, pass |
| clock-tree slew, every tree pin | 150 ps | 0.141 ns at slow, 0.094 ns at typical, 0.066 ns at fast, pass |
| hold buffers | under 10% of cell area | 2.16% |
| utilization, outline | the specification's outline | pass: core 2,271.36 x 1,515.78 um; 62.16% placed |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass: 8 chains of 868 traced from `7_final`, test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`, 0 mismatches at zero delay, and with the SDF at slow and fast |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass: 20,495 cycles, no fail bit, played from `handoff/tap/mbist.svf`; with bank 9 faulty the SVF compare fails and bank 9 is read back, at zero delay and with the SDF at slow and fast |
| power by mode | | tracking 70.07 mW (the highest), MBIST 64.08 mW, shift 31.59 mW at the typical corner |
| four-state reset | no unknown control output | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` at the end of the run: GDS, two netlists, LEF abstract, SPEF at three corners, five stand-alone SDCs read back by OpenSTA, Liberty models one corner a session |

`signoff/pending` is empty.

## What is open

- Release 1.0: R1 failed on two antenna nets (run record *Release run R1*). Both are long
  Metal2 wires up the 20 um channel between the first two macro columns, landing on a gate;
  the ECO's diodes stand beside the gate but join the net on Metal3, so three rounds did not
  clear them. The ECO now puts a large-input buffer beside such a gate in a third round; on
  R1's route that cleared both nets (trial ant2), and the buffers' legalisation added after
  it passed a harness, but the ECO has not run end to end with it. The next release run is
  to be made from a clean checkout at a commit with the fill, the tree stage's fix and this.
- Density: the fill stage is built but no `make signoff` has run with it. Its trial on run I's
  layout (run record *Density fill*): the kit's density deck gives no marker (Activ 35.45%
  against 35%, the closest; Metal1 to Metal5 41.1% to 46.3%; TopMetal1 and TopMetal2 47.2%
  and 47.8% against 25%), sign-off's DRC with the extra and the density rules passes (4,697
  s), and sign-off's LVS passes on the trial before the last (fill2).
  The fill is not in the database, so the extraction that timing reads has no fill
  capacitance; its effect on slack was not measured. Activ passes its minimum by 0.45 points
  only, since Activ fill can go only where no cell stands. The LEF abstract now obstructs
  every routing layer over the whole die, so the chip cannot route over the block.
- Repeatability: R1 and run I, from the same sources, give identical files through the
  trunk, but their tree stages differ and every figure after moves a little (setup +0.284 ns
  in run I, +0.331 ns in R1). The tree stage sorted clock nets by their database handles,
  whose order follows memory addresses; since `da41734` it sorts them by name, and two runs of
  the tree stage give identical databases. Whether a whole run now repeats is not shown.
- The lanes and the tracker are placed as the placer leaves them, spread over the east half.
  On run E's final extraction (`scripts/clock_group_report.tcl`, slow corner) their main gated
  trees take 1.02 to 1.15 ns below the gate against 0.53 to 0.71 ns for a bank, and their gates
  are tapped 0.35 to 0.7 ns earlier, so their latest registers (2.71 to 2.82 ns) stay under the
  banks' (up to 2.95 ns): the spread costs clock power and tree depth but sets neither the
  insertion delay nor the skew. Region guides by the channel mouths and the state RAM were not
  tried.
- Gates that hang on trunk buffers across the macro field still make the longest branches;
  feeding them along the path round the macros was probed and still left such branches, since
  feeds are capped at six loads. Run I meets insertion with 0.21 ns to spare.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Icarus checks no setup or hold in the SDF runs of the scan flush and of the full MBIST; they
  show function with the SDF's delays, not timing.
- Known design weaknesses stay listed in the design review table (DR-14 to DR-27).

Earlier runs (run A at `4c84385` with the old tree, run B and trial B+ with the rebuilt tree, run
C at `fec0414`, run D at `5ca7d90`, run E at `1695884`, run F at `8e1fffd`, run G at `1de34e5`,
run H at `3e5bf8c`) are recorded in `runs/clock_tree_closure.rst`, `runs/closing_run_d.rst` to
`runs/closing_run_h.rst` and the run table `runs/runs.rst`. Run H ended in SIGNOFF FAIL on the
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
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `droute`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` (or `FLOW_BUILD`), all against `constraints/flow.sdc` |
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
| `make picture` | the layout picture of the final database in `runs/`; it rebuilds no stage |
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
