# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/7_final.png)

Final database of the closing run (run H, ECO database `7_final`, drawn by `make picture`):
the macro field in the west with channels A and B, bank 12 and the state RAM in row 5, lanes
(blue), tracker (orange), bank logic (green), read-data registers (red) at the SRAM pins.

The design is **not signed off**. The last complete closing run, run H (`make signoff` at
commit `3e5bf8c` from a clean checkout into an empty build folder), ends in **SIGNOFF FAIL**
with 27 checks passing and one failing: goals, on the die area (3,527,631 um2 against at most
3,526,000), since its floorplan still sized the outline from the synthesized area and the new,
repeatable synthesis is 0.35% larger. The own outline check fails on the same cause; every
other own check passes, the clock check among them (insertion 2.831 ns, skew 0.314 ns, worst
clock slew 0.141 ns at slow). Electrical, slack, DRC and LVS pass: run H is the first full run
with no electrical miss. Release 1.0 is therefore not made. Commit `7fbfbdf` builds the
specification's outline as given, and `3681c82` mends the scan chain end that the new outline
exposed; neither is in a full run yet. The next closing run is `make signoff` from a clean
checkout at `3681c82` or later.

## Closing run

Run H is `make signoff SIGNOFF_ARGS=--record` at commit `3e5bf8c`, from a clean clone into an
empty build folder with eight threads: synthesis, floorplan, placement, scan, tree, global and
detailed route, final stage, the ECO (`7_final`, the database that sign-off reads), sign-off
and the own checks side by side (`scripts/signoff_all.sh`), then `make views`. No stage was run
by hand. The run record is `runs/closing_run_h.rst` (run G, at `1de34e5`, in
`runs/closing_run_g.rst`); sign-off wrote `runs/signoff.csv`. Its scripts are those of
`3e5bf8c`; later commits change the floorplan's outline and the scan chain ends (not yet in a
full run).

| check or target | limit | run H (`7_final`) |
|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock N/A in the clone, which has no locked copy beside it; `make ci` runs it) |
| bench | all runs pass | 17 of 17 pass |
| coverage, mutants, gatesim | | pass |
| crossings | every crossing qualified | pass |
| routing, antenna | no marker, open or short; ratio 200 | pass |
| drc | the kit's deck, no waiver | pass (75 minutes) |
| slack | 0 in every mode and corner | pass in all five modes at all three corners: setup +0.471 ns, hold +0.030 ns |
| electrical | Liberty and SDC limits | pass, 46 of 46 (run G: one net's slew at bank 12, 0.619 ns against 0.595, from antenna diodes 1,180 um off) |
| power | workload at 120 MHz | 60.64 mW |
| ir | 2% at 1.25 times the highest mode power | 0.467% (5.61 mV, VSS) at sign-off's 60.64 mW; scaled to 1.25 times tracking's 69.63 mW, 0.67% |
| goals | symbol cycles, macro area, die area and aspect | **FAIL** on die area: 3,527,631 um2 against at most 3,526,000 (die 2,292.96 x 1,538.46 um); cycles 93,077, aspect 1.4904 and macro area pass |
| record | | the run wrote its 15 figures to `runs/signoff.csv` |
| core_clk insertion delay | 3.0 ns | 2.831 ns at the slow corner, pass |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.314 ns at slow, pass |
| SRAM clock against its read-data registers | within 0.15 ns (level taps) | -0.058 to +0.073 ns at slow, pass |
| clock-tree slew, every tree pin | 150 ps | 0.141 ns at slow, 0.094 ns at typical, 0.071 ns at fast, pass |
| hold buffers | under 10% of cell area | 2.21% |
| utilization, outline | the specification's outline | **FAIL**: core 2,272.80 x 1,515.78 um against 2,271.36 x 1,515.78; 62.09% placed |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass: 8 chains of 868 traced from `7_final`, test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`, 0 mismatches (zero delay; the SDF runs are run D's) |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass: 20,495 cycles, no fail bit, played from `handoff/tap/mbist.svf`; with bank 9 faulty the SVF compare fails and bank 9 is read back (zero delay; the SDF runs are on run E's database) |
| power by mode | | tracking 69.63 mW (the highest), MBIST 64.27 mW, shift 31.41 mW at the typical corner |
| four-state reset | no unknown control output | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` at the end of the run: GDS, two netlists, LEF abstract, SPEF at three corners, five stand-alone SDCs read back by OpenSTA, Liberty models one corner a session |

`signoff/pending` is empty: run H's misses stand in this table and under *What is open*, and
their fixes are committed for the next closing run.

## What is open

- The outline (run H): the floorplan sized the core from the synthesized area, and run H's
  netlist made it three sites wider than the specification's outline, over the die area goal.
  Commit `7fbfbdf` builds the specification's outline as given (starting utilization 0.5301 for
  this netlist, in `make ci`). On that outline the scan stitch stopped a trial on a 455 um hop
  where a chain's end was swapped back into its own chain; `3681c82` trades it with the nearest
  `core_clk` flop of any chain (longest hop 98.8 um, `make scan-shift` passes on that trial's
  placement). No full run has either yet.
- Electrical misses of runs D, E and G came from nets that the ECO rerouted further than it
  judged, and in run G from antenna diodes that the repair put far away; since `3e5bf8c` the
  ECO puts such diodes back at their pins. Run H passes electrical; one full run is one sample.
- Synthesis repeats exactly since `3e5bf8c` (run H's netlist equals two trial syntheses). Runs
  before it got a new netlist order, and so a new layout, at each synthesis.
- The lanes and the tracker are placed as the placer leaves them, spread over the east half.
  On run E's final extraction (`scripts/clock_group_report.tcl`, slow corner) their main gated
  trees take 1.02 to 1.15 ns below the gate against 0.53 to 0.71 ns for a bank, and their gates
  are tapped 0.35 to 0.7 ns earlier, so their latest registers (2.71 to 2.82 ns) stay under the
  banks' (up to 2.95 ns): the spread costs clock power and tree depth but sets neither the
  insertion delay nor the skew. Region guides by the channel mouths and the state RAM were not
  tried.
- Gates that hang on trunk buffers across the macro field still make the longest branches;
  feeding them along the path round the macros was probed and still left such branches, since
  feeds are capped at six loads. Run H meets insertion with 0.17 ns to spare, run G with 0.28.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Release 1.0 is not made, since the block is not signed off. Icarus checks no setup or hold
  in the SDF runs of the scan flush (run D) and of the full MBIST (run E's database: pass at
  slow and fast, 20,495 cycles, and bank 9 reported with a planted fault); they show function
  with cell delays, without wire delays. The databases of runs G and H were simulated without
  SDF only.
- Known design weaknesses stay listed in the design review table (DR-14 to DR-27).

Earlier runs (run A at `4c84385` with the old tree, run B and trial B+ with the rebuilt tree, run
C at `fec0414`, run D at `5ca7d90`, run E at `1695884`, run F at `8e1fffd`, run G at `1de34e5`)
are recorded in `runs/clock_tree_closure.rst`, `runs/closing_run_d.rst`, `runs/closing_run_e.rst`,
`runs/closing_run_f.rst`, `runs/closing_run_g.rst` and the run table `runs/runs.rst`. Run G
ended in SIGNOFF FAIL on electrical alone (one net's slew), with every own check passing. Run E ended in SIGNOFF FAIL on two
capacitance misses, with the own clock check failing on insertion (3.031 ns) and two clock pins
at 0.150 ns.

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
