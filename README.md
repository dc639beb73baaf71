# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/7_final.png)

Final database of the closing run (run D, ECO database `7_final`, drawn by `make picture`):
the macro field in the west with channels A and B, bank 12 and the state RAM in row 5, lanes
(blue), tracker (orange), bank logic (green), read-data registers (red) at the SRAM pins.

The design is **not signed off**. The closing run, `make signoff` at commit `5ca7d90` from a
clean checkout into an empty build folder, ends in **SIGNOFF FAIL** with 27 checks passing and
one failing: electrical (four outputs over their capacitance limit, and two scan inputs with no
buffer). Its own clock check fails on clock-tree slew alone (3 pins over 150 ps at the slow
corner); insertion delay and skew pass. Release 1.0 is therefore not made.

## Closing run

Run D is `make signoff SIGNOFF_ARGS=--record` at commit `5ca7d90`, from a clean clone into an
empty build folder with eight threads: synthesis, floorplan, placement, scan, tree, global and
detailed route, final stage, the ECO (`7_final`, the database that sign-off reads), sign-off
and the own checks side by side (`scripts/signoff_all.sh`), then `make views`. No stage was run
by hand. Its scripts are those of this commit except the scan input buffers of `a0e99b2` and
documents. The run record is `runs/closing_run_d.rst`; sign-off wrote `runs/signoff.csv`.

| check or target | limit | run D (`7_final`) |
|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock N/A in the clone, which has no locked copy beside it; `make ci` runs it) |
| bench | all runs pass | 17 of 17 pass |
| coverage, mutants, gatesim | | pass |
| crossings | every crossing qualified | pass: every chain ends on a `core_clk` flop |
| routing, antenna | no marker, open or short; ratio 200 | pass, 0 opens, 0 markers |
| drc | the kit's deck, no waiver | pass, 0 violations (70 minutes) |
| slack | 0 in every mode and corner | pass in all five modes at all three corners: setup +0.207 ns (slow, func), hold +0.043 ns (fast) |
| electrical | Liberty and SDC limits | **FAIL**: no slew miss; capacitance `fanout24770/X` 338.9 fF, `place17969/X` 307.1 fF, `fanout24782/X` 306.4 fF against 300, state RAM `A_DOUT[21]` 67.7 fF against 64 (slow); `port_buffers`: `scan_in[0]` and `scan_in[2]` meet their first flops with no buffer |
| power | workload at 120 MHz | 60.88 mW |
| ir | 2% at 1.25 times the highest mode power | 0.42% (5.03 mV, VSS) at sign-off's 60.88 mW; scaled to 1.25 times tracking's 69.99 mW, 0.60% |
| goals | symbol cycles, macro area, die area and aspect | pass (93,077 cycles; die 3,525,412 um2, aspect 1.4895) |
| record | | the run wrote its 15 figures to `runs/signoff.csv` |
| core_clk insertion delay | 3.0 ns | 2.964 ns at the slow corner, pass |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.431 ns at slow (registers alone 0.337 ns), pass |
| SRAM clock against its read-data registers | within 0.15 ns (level taps) | -0.076 to +0.102 ns at slow, within the window at typical and fast, pass |
| clock-tree slew, every tree pin | 150 ps | **3 pins over** at slow (0.249 ns at `clock_repeater_13/A`), 1 at typical (0.203 ns) and fast (0.169 ns) |
| hold buffers | under 10% of cell area | 2.20% |
| utilization, outline | | 61.88% placed; die 2,291.52 x 1,538.46 um |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass: 8 chains of 868 traced from `7_final`, test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`, 1,825 bits a chain, 0 mismatches; with SDF of the final extraction in Icarus (kit cell models) pass at slow and fast |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass: 20,495 cycles, no fail bit, played from `handoff/tap/mbist.svf` with 0 TDO mismatches; with bank 9 faulty the SVF compare fails and bank 9 is read back |
| power by mode | | tracking 69.99 mW (the highest), MBIST 63.52 mW, shift 31.27 mW at the typical corner |
| four-state reset | no unknown control output | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` at the end of the run (14 minutes): GDS, two netlists, LEF abstract (checked, and failing as it must on a broken copy), SPEF at three corners, five stand-alone SDCs read back by OpenSTA with no error, eight Liberty models written one corner a session |

Every miss stands in `signoff/pending` with its figure.

## What is open

- Electrical: three `sg13g2_buf_1` outputs over 300 fF (two of them added by the ECO's own
  repair and judged on global-route estimates, which run up to 40% under the extraction) and one
  state RAM output over 64 fF. An electrical round on the routed wires inside the ECO was tried on run D's
  database and stopped on DRT-1010 in its second detailed route (run record); it is not in the
  repository.
- Electrical: `scan_in[0]` and `scan_in[2]` had no buffer. The stitch buffers every scan input
  since `a0e99b2`, tried on run D's placement and not yet in a full run.
- Clock-tree slew: a long wire to a repeater that the global route stage added
  (`clock_repeater_13/A`, 0.249 ns at slow) and two tree pins at 152 and 155 ps. Repeaters added
  in the ECO on the extraction were tried (trial D+): they left a new pin at 0.216 ns and took
  the insertion delay to 3.037 ns, and were dropped.
- The lanes and the tracker are placed as the placer leaves them; region guides by the channel
  mouths and the state RAM were not tried.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Release 1.0 is not made, since the block is not signed off. The full MBIST run was not
  simulated with SDF, and Icarus checks no setup or hold in the SDF scan flush.
- Known design weaknesses stay listed in the design review table (DR-14 to DR-27).

Earlier runs (run A at `4c84385` with the old tree, run B and trial B+ with the rebuilt tree, run
C at `fec0414`) are recorded in `runs/clock_tree_closure.rst`, `runs/closing_run_d.rst` and the
run table `runs/runs.rst`.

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
