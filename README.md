# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/6_final.png)

Routed design of the second full pass (build `r6`, drawn by the commands of `make picture`): the macro field in the west
with channels A and B, bank 12 and the state RAM in row 5, lanes (blue), tracker (orange), bank
logic (green), read-data registers (red) fixed at the SRAM pins.

The design is **not signed off**. The second full pass rebuilt the block from synthesis with
the fixes that the first pass called for, and sign-off still fails (see the table and the open
items below).

## Results of the second full pass

The layout is build `r6`: synthesis, floorplan, placement and scan chains from the scripts of
commit `391d248` (`make gds` in build `r5`), then the clock tree of commit `ae27b6b` and the
global route, detailed route and final stages of `391d248`, with `flow.sdc` as of `391d248`
(commit `9c75aba` later relaxed its `scan_en` and `core_rst_n` budgets, which the final stage
and the ECO read). The layout is therefore what the scripts of this README's commit build, up
to that relaxed budget. `scripts/signoff_all.sh` (what `make signoff` runs after the GDS) ran
sign-off with `--record` and the own checks on it: it ends **SIGNOFF FAIL**: 24 checks pass, `antenna` fails, `rtl`, `clocks` and `record` fail only on their `signoff/pending` rows, which had nothing left to hold and are removed since, and `slack` and `electrical` are open; of the own checks, reset-x and sim-checks pass and layout-checks fails (the clock tree). The run used the
configuration of commit `347d369` (the TopMetal2 feed points of the larger die) but the older
outline in `scripts/utilization_check.py`, so the utilization check failed in the run and
passes on the same database when run alone. The timing ECO (`make eco`) then ran on the same layout, and its database `7_final` went
through `signoff run --only` groups of its own (last column). The run record
`runs/second_full_pass.rst` gives causes and fixes, and `runs/first_full_pass.rst` the first
pass.

| check or target | limit | `6_final` (`make signoff`) | after the ECO (`7_final`) |
|---|---|---|---|
| lock, design, size, equiv, structure, crossings, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, lvs | | pass | not run again |
| bench | all runs pass, 40 s | 17 of 17 pass (42 s in all, noted as slow for gatesim and mutants) | not run again |
| coverage | 90% lines and branches | 99.885% lines, 99.792% branches | not run again |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | not run again |
| gatesim | every run on both netlists, four starts | 24 of 24 | not run again |
| rtl | final netlist equals the RTL | every item passes (7,038 registers); the check fails only on its `signoff/pending` row, which had nothing left to hold and is removed | not run again |
| routing | no marker, open or short | pass | **FAIL**: 16 open nets on the clock trunk and delay nets, 21 minimum-area markers on Metal4 and Metal5 |
| antenna | ratio 200 | **FAIL**: one net at 383 | pass |
| power | workload at 120 MHz | 58.17 mW (clock network 24.99 mW) | not run again |
| ir | 1.6% | 0.40% (4.76 mV) | not run again |
| drc | clean | pass (the kit's deck, 81 minutes) | not run |
| clocks | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | every item passes; fails only on its stale `signoff/pending` row, now removed | every item passes |
| slack | 0 in every mode and corner | **FAIL**: setup met everywhere; hold -0.017 ns (func, fast), -1.124 ns in shift and capture on the crossings from the fabric tree, output hold -1.015 ns at the AHB-Lite outputs | pass in every mode and corner (setup +0.239 ns, hold +0.032 ns at worst, func) |
| electrical | Liberty and SDC limits | **FAIL**: 23 slew (SRAM enable pins, worst 1.453 ns against 1.0) and 9 capacitance misses | **FAIL**: 4 slew (0.629 ns against 0.595 at bank 8's enables) and 9 capacitance misses (worst 381 fF) |
| goals | symbol cycles, macro area | pass (93,077 cycles, 1,086,848 um2) | not run |
| record | main figures within 2% of `runs/signoff.csv` | the run wrote its 14 figures to `runs/signoff.csv`; the check fails only on its stale `signoff/pending` row, now removed | not run |
| core_clk insertion delay | 3.0 ns | **3.137 ns** at the slow corner (1.387 fast) | **3.102 ns** |
| core_clk skew, SRAM clock pins included | 0.6 ns | **1.057 ns** slow (registers alone 0.803 ns), 0.470 ns fast | **1.143 ns** (registers alone 0.887 ns) |
| SRAM clock lead over its read-data registers | 0.3 to 0.5 ns | 0.327 to 0.465 ns, pass | 0.305 to 0.467 ns, pass |
| clock-tree slew, every tree pin | 150 ps | **8 pins over** at the slow corner (worst 192 ps), 3 at typical, none at fast | **9 over** at the slow corner (worst 190 ps) |
| hold buffers | under 10% of cell area | 1.32% | 1.47% |
| utilization, outline | | 61.1% placed; die 2,291.52 x 1,538.46 um as specified (the check failed in the run on the old outline, then passed alone) | 61.2% placed, pass |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass | not measured |
| scan shift on the routed netlist | every chain | pass, 8 chains of 868 | not run |
| full MBIST through the TAP, routed netlist | under 50,000 cycles | pass, 20,495 cycles, no fail bit | not run |
| power by mode | | tracking 67.12 mW (the highest), MBIST 59.99 mW, shift 29.70 mW at the typical corner; sign-off takes IR at the tracking workload | not run |
| four-state reset | no unknown control output | pass (422 core cycles) | not run |
| symbol throughput | 108,000 cycles | 93,077 | |
| cells | 64,000 for the synthesized netlist | size passes (50,743 synthesized without ABC buffers); 67,511 placed cells after scan, tree, repair and diodes | 67,712 placed cells |

Every miss stands in `signoff/pending` with its figure.

## What is open

- The clock tree misses insertion delay (3.137 ns), skew (1.057 ns with the SRAM clock pins)
  and slew (8 pins over 150 ps at the slow corner) on the extracted layout. The latest
  registers are banks' compare registers behind their gates, and groups that the tree stage
  balanced drift apart by up to 0.5 ns once routed. The west tap's region wraps round the
  south-west banks, so its tree still crosses macros. This comes first in the next pass.
- The tree stage leaves `fabric_clk` 1.65 ns ahead of `core_clk`, which the tester drives from
  the same source in shift and capture. The ECO brings the two level, and with it slack passes
  in every mode; the tree stage should do that itself.
- The ECO database `7_final` has 16 open nets and 21 minimum-area markers on clock trunk and
  delay nets after its incremental routes, and DRC has not been run on it. The next full
  sign-off run should take it, with the ECO in `make signoff`'s chain.
- Electrical misses remain after the ECO: the slew at bank 8's SRAM enable pins (0.629 ns
  against 0.595) and 9 fanout-buffer outputs over 300 fF.
- Known design weaknesses stay listed in the design review table: the carrier-aiding sign of
  the delay loop, unreachable saturations, the small Doppler spacing range, a core reset during
  MBIST breaking the enable rule at the macros, the bench time margin under load, mutant
  survivors, and the reset hold of the TAP releasing the AHB-Lite slave asynchronously to
  `fabric_clk`.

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
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants through signoff, four-state reset check, flow through placement with its checks, `signoff run --early`, floorplan check |
| `make bench` | all bench runs in Verilator, four at a time |
| `make lanes` | the case runs at LANES = 2, 3 and 4 |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `droute`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` (or `FLOW_BUILD`), all against `constraints/flow.sdc` |
| `make eco` | the timing ECO on the routed database (`fabric_clk` level with `core_clk`, repair on the extracted wires, incremental route), written as `7_final` |
| `make signoff` | rebuilds the GDS, then runs `signoff run` and the own checks side by side (`scripts/signoff_all.sh`) |
| `make layout-checks` | clock insertion, skew and slew at every tree pin per corner and mode, hold-buffer area, utilization, TopMetal2 spacing |
| `make sim-checks` | scan shift and the full MBIST through the TAP on the routed netlist, and the power of tracking, MBIST and shift |
| `make check-floorplan`, `make scan-shift` | floorplan and scan rules on the placed design, and the chain flush on the stitched one |
| `make picture` | the layout picture in `runs/` |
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
