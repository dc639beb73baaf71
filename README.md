# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/7_final.png)

Final database of the closing run (run A, ECO database `7_final`, drawn by `make picture`):
the macro field in the west with channels A and B, bank 12 and the state RAM in row 5, lanes
(blue), tracker (orange), bank logic (green), read-data registers (red) at the SRAM pins.

The design is **not signed off**. The closing run of this commit's README, `make signoff` from
a clean checkout into an empty build folder, ends in **SIGNOFF FAIL** (23 checks pass; crossings fails, routing and antenna fail only on stale pending rows; slack and electrical are open), and its own clock
check fails on skew. The rebuilt clock tree that removes most of the clock misses is built up to
the ECO in a second run, which stopped in the final stage and is not signed off (below).

## Closing run

Run A is `make signoff SIGNOFF_ARGS=--record` at commit `4c84385`, from a clean clone into an
empty build folder: synthesis, floorplan, placement, scan, tree, global and detailed route,
final stage, the ECO (`7_final`, the database that sign-off reads), then sign-off and the own
checks side by side (`scripts/signoff_all.sh`). No stage was run by hand. Its scripts are those
of this commit except the new clock tree (commits `dbc32fc` to `207cf05`), the scan chain end
rule (`d59aa9c`), the views and acceptance runs (`make views` and `make sim-checks` ran on its
final database afterwards, with the scripts of commits `b1f901a` and `a0fb00b`) and documents. The run record is `runs/clock_tree_closure.rst`, and
sign-off wrote `runs/signoff.csv`.

| check or target | limit | run A (`7_final`) |
|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock N/A in the clone, which has no locked copy beside it; `make ci` runs it) |
| bench | all runs pass, 40 s | 17 of 17 pass (41 s in all, noted as slow) |
| coverage | 90% lines and branches | 99.885% lines, 99.792% branches |
| mutants | 26 of 30, 14 of 20 in control | 86.7% overall, 85.0% in control |
| gatesim | every run on both netlists | 24 of 24 |
| crossings | every crossing qualified | **FAIL**: `scan_out[0]` and `scan_out[7]` take fabric snapshot registers (chains ended on them); fixed in the stitch since `d59aa9c`, not rebuilt |
| routing | no marker, open or short | every item passes (0 opens, 0 markers); the check fails only on its stale `signoff/pending` row, now removed |
| antenna | ratio 200 | every item passes; fails only on its stale `signoff/pending` row, now removed |
| drc | the kit's deck, no waiver | pass, 0 violations (100 minutes) |
| slack | 0 in every mode and corner | **open**: setup -0.116 ns in tap mode at the slow corner (2 endpoints, MBIST enable to bank 2's `din_q`); func +0.478 ns setup, hold +0.036 ns at worst over every mode |
| electrical | Liberty and SDC limits | **open**: 4 slew (bank 9's `A_MEN` and `A_BIST_MEN`, 0.726 ns against 0.595) and 9 capacitance misses (worst 327.6 fF against 300) |
| power | workload at 120 MHz | 57.95 mW (clock network 24.73 mW) |
| ir | 2% at 1.25 times the highest mode power | 0.417% (5.00 mV) at sign-off's 57.95 mW; scaled to 1.25 times tracking's 66.89 mW, 0.60% |
| goals | symbol cycles, macro area, die area and aspect | pass (93,077 cycles; die 3,525,412 um2, aspect 1.4895) |
| record | main figures within 2% of `runs/signoff.csv` | the run wrote its 15 figures to `runs/signoff.csv` |
| core_clk insertion delay | 3.0 ns | 2.935 ns at the slow corner, pass |
| core_clk skew, SRAM clock pins included | 0.6 ns | **0.892 ns** slow (registers alone 0.635 ns) |
| SRAM clock against its read-data registers | the tree's window (0.3 to 0.5 ns lead in run A) | 0.288 to 0.452 ns at slow, **under 0.3 ns** at typical and fast |
| clock-tree slew, every tree pin | 150 ps | **1 pin over** at the slow corner (172 ps), none at typical and fast |
| hold buffers | under 10% of cell area | 1.30% |
| utilization, outline | | 61.07% placed; die 2,291.52 x 1,538.46 um |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass, 8 chains of 868 (run A's own check); again with the chain definition traced from `7_final` and test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`: pass, 1,825 bits a chain, 0 mismatches |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass, 20,495 cycles, no fail bit (run A's own check); again played from `handoff/tap/mbist.svf`: pass, 0 TDO mismatches, done 25,144 core cycles after the start; with bank 9 faulty the SVF compare fails and bank 9 is read back |
| power by mode | | tracking 66.89 mW (the highest), MBIST 60.38 mW, shift 29.73 mW at the typical corner |
| four-state reset | no unknown control output | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` with the scripts of commit `b1f901a` (12 minutes), SDCs read back clean |

Every miss stands in `signoff/pending` with its figure.

## The rebuilt clock tree (run B, not a closing run)

Run B is `make signoff` started at commit `a12749b` with the new tree; its checkout was
fast-forwarded to `0738311` during the tree stage (only the global route and ECO scripts
changed, ahead of their stages). It stopped in the final stage on STA-1652 (SRAM enable buffer
nets named like their cells, fixed in `207cf05`). Its routed database, with those 77 nets
renamed by hand, went through the final stage, the own clock check and the ECO as trial B+. On
the final extraction before the ECO, at the slow corner: insertion 3.004 ns (limit 3.0), skew
0.594 ns over every `core_clk` sink with the SRAM clock pins (limit 0.6; registers alone
0.549), SRAM clocks within -0.092 to +0.086 ns of their read-data registers, `fabric_clk` 0.05
ns after `core_clk`'s mean, and 6 tree pins over 150 ps (delay buffers in front of far clock
gates). After trial B+'s ECO the own clock check reads insertion 2.993 ns, skew
0.431 ns (registers 0.357) and 4 tree pins over 150 ps, and `signoff run --only
slack,electrical,clocks,routing,antenna` on it passes slack in every mode and corner (setup
+0.156 ns, hold +0.035 ns), clocks, routing and antenna, with 8 slew misses at bank 12's data
pins and 7 capacitance misses left (run record *Clock tree closure*).

## What is open

- The closing run still has the old clock tree: skew 0.892 ns over every `core_clk` sink with
  the SRAM clock pins 0.38 ns ahead (0.635 ns over the registers), one tree pin at 172 ps, and
  SRAM leads under their window at typical and fast. The rebuilt tree (level SRAM taps, a trunk
  without padding stages, eight taps clear of the macro field, `fabric_clk` built by the tree
  stage, rebalancing after the global route and in the ECO) meets insertion (2.993 ns), skew
  (0.431 ns) and the SRAM window on trial B+'s ECO database, and has 4 tree pins over 150 ps
  (478 ps) at delay buffers in front of far clock gates. It needs a full `make signoff` of its
  own.
- Crossings: two chains of run A ended on fabric snapshot registers. The stitch now ends every
  chain on a `core_clk` flop (tried on run A's placement: chains 0 and 7 swapped their last
  flops), which the next run rebuilds.
- Slack: tap-mode setup -0.116 ns from the MBIST enable register to bank 2's `din_q`.
- Electrical: bank 9's enable slew and 9 outputs over 300 fF. The planned SRAM enable buffers
  (in the rebuilt tree's stage) took the enable slew from 0.756 to 0.310 ns at placement and
  left no enable-pin miss in trial B+, whose sign-off view still has 8 slew misses at bank 12's
  data pins and 7 capacitance misses.
- The lanes and the tracker are placed as the placer leaves them; region guides by the channel
  mouths and the state RAM were not tried.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Release 1.0 is not made, since the block is not signed off. The TAP sequences and the chain
  definition are delivered and the acceptance runs play them on run A's final netlist (zero
  delay in Verilator). The scan flush with SDF passes in Icarus only with the kit's own cell
  models (on the second pass's ECO database, cell delays at slow and fast), Icarus checks no
  setup or hold, and MBIST with SDF was not run.
- Known design weaknesses stay listed in the design review table (DR-14 to DR-27).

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
| `make eco` | the ECO on the routed database: `fabric_clk` and the clock groups balanced again on the extraction, repair on the extracted wires, clock nets and touched nets rerouted, antenna rounds; written as `7_final` |
| `make signoff` | rebuilds every stage to the ECO's GDS, then runs `signoff run` on `7_final` and the own checks side by side (`scripts/signoff_all.sh`), then `make views` |
| `make views` | the hand-off views of the final database in `build/flow/views/` (GDS, netlists, LEF abstract, Liberty models by mode and corner, SPEF by corner, stand-alone SDC by mode, read back by OpenSTA); it rebuilds no stage |
| `make pin-table` | regenerates `doc/pins.rst` from the final database |
| `make layout-checks` | clock insertion, skew and slew at every tree pin per corner and mode, hold-buffer area, utilization, TopMetal2 spacing |
| `make sim-checks` | on the routed netlist: the chain definition traced from the final database (`scan-chains-final`), scan shift and the full MBIST driven by the TAP sequences of `handoff/tap/`, and the power of tracking, MBIST and shift |
| `make tap-svf`, `make tap-svf-check` | regenerate the TAP sequences (SVF) from the register map, and check the committed files against a fresh generation and the SVF player |
| `make scan-shift-sdf` | the scan flush in Icarus with the SDF of the final extraction at the slow and fast corners, with the kit's cell models (about 30 minutes a corner) |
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
