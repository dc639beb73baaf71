# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/6_final.png)

Routed design of the first full pass (`make droute final gds`, `make picture`): the macro field
in the west with channels A and B, bank 12 and the state RAM in row 5, lanes (blue), tracker
(orange), bank logic (green), read-data registers (red) fixed at the SRAM pins.

The design is **not signed off**. The first full pass has taken it to a routed GDS and through
sign-off in every mode, and sign-off fails (see the table and the open items below).

## Results of the first full pass

The layout is the one that `make cts groute droute final gds` built in a build folder of its
own from the flow scripts of commit `65933ba` (the frozen RTL, synthesis and placement of
`61379d3`). Sign-off read it with the configuration and constraints of this README's commit;
they differ from `65933ba` in the crossing list, two allowances, the scan ports' budget outside
the scan modes and the asynchronous reset flags in `design.json`, none of which moves
the layout. Sign-off ran as six `signoff run --only` groups side by side (each verdict
therefore reads PARTIAL or FAIL), and the re-runs after those configuration fixes are named
below. `make signoff`'s run of all checks in one `signoff run` (`scripts/signoff_all.sh` on the same
layout, 75 minutes) came after those fixes and ends **SIGNOFF FAIL**: 25 checks pass, `clocks`
and `record` fail, and `rtl`, `slack` and `electrical` are open in `signoff/pending`; its own
checks give reset-x and sim-checks PASS and layout-checks FAIL (the clock tree).

| check or target | limit | first full pass | run |
|---|---|---|---|
| lock, design | | pass | `--only` project group |
| bench | all runs pass, 40 s | 12 of 12 pass | project group |
| coverage | 90% lines and branches | 99.885% lines, 99.792% branches | project group |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | project group |
| gatesim | every run on both netlists, four starts | 24 of 24 | gatesim group |
| size, equiv | | pass | logic group |
| rtl | final netlist equals the RTL | **FAIL**: 1,927 of 6,843 registers and 851 of 2,306 macro inputs not shown equal (10 registers differ in random runs) | logic group, re-run `rtl2` |
| structure, crossings | | pass after the lockup latches, three unread AHB-Lite inputs and the crossing list were written down (they failed in the first run) | re-run `cross2` |
| placement, macros, grid, antenna | | pass | layout group |
| routing | no marker, open or short | pass, 0 router violations, 3.68 m of wire | layout group |
| power | workload at 120 MHz | 51.46 mW (clock network 19.65 mW) | layout group |
| ir | 1.6% | 0.44% (5.3 mV) | layout group |
| drc | clean | pass (the kit's deck, 83 minutes) | decks group |
| lvs | clean | pass | decks group |
| corners, parasitics | | pass | timing group |
| clocks | clock-pin slew 150 ps at typical, port registers within 500 ps of the mean | passed in the timing group (76 ps); **FAIL** in the later `make signoff` run, 0.547 ns port skew once `scan_out` had a budget outside the scan modes | `make signoff` |
| slack | 0 in every mode and corner | **FAIL**: setup -3.665 ns (tap mode), -1.549 ns (func), hold -0.457 ns (func, slow), -0.902 ns (shift) | timing group |
| electrical | Liberty and SDC limits | **FAIL**: 247 slew and 51 capacitance misses at the slow corner | timing group |
| sdc, constrained, exceptions | | pass after the scan ports got a budget outside the scan modes and two false paths that matched nothing were dropped (they failed in the first run) | re-run `sdc4` |
| goals | symbol cycles, macro area | pass (93,077 cycles, 1,086,848 um2) | `rec` |
| record | main figures within 2% of `runs/signoff.csv` | **FAIL**: the file holds 4 of the 14 main figures (written by the `rec` group run); the next full run takes `--record` | `make signoff` |
| core_clk insertion delay | 3.0 ns | **3.201 ns** at the slow corner (1.620 fast) | `make layout-checks` |
| core_clk skew, macros included | 0.6 ns | **1.343 ns** slow, 0.707 ns fast | `make layout-checks` |
| clock-tree slew, every tree pin | 150 ps | **52 pins over** at the slow corner (worst 466 ps at a clock repeater's input) | `make layout-checks` |
| hold buffers | under 10% of cell area | 0.71% (one netlist for every mode) | `make layout-checks` |
| utilization, outline | | 60.2% placed; die 2,271.84 x 1,523.34 um as specified | `make layout-checks` |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass | `make layout-checks` |
| scan shift on the routed netlist | every chain | pass, 8 chains of 795 and 796 | `make sim-checks` |
| full MBIST through the TAP, routed netlist | under 50,000 cycles | pass, 20,495 cycles, no fail bit | `make sim-checks` |
| power by mode | | tracking 59.84 mW (the highest), MBIST 48.89 mW, shift 27.50 mW, typical corner with the final extraction and SRAM access energy counted from Liberty; sign-off takes IR at the tracking workload | `make sim-checks` |
| four-state reset | no unknown control output | pass (422 core cycles) | `make reset-x` |
| symbol throughput | 108,000 cycles | 93,077 | bench `+test=workload` |
| cells | 64,000 for the synthesized netlist | size passes (49,161 synthesized without ABC buffers); 64,290 placed cells after scan, tree, repair and diodes | logic and layout groups |

Every miss stands in `signoff/pending` with its figure. The run record `runs/first_full_pass.rst`
gives the causes as far as they are known.

## What is open

- The clock tree misses insertion delay, skew and slew on the extracted layout. The tree
  builder's clusters span macro rows, the router takes those clock wires round the macros, and
  the repeaters that the stages add after the global route start from the detoured wire. This
  is the largest open item and comes first in the next pass.
- Setup misses in func, mbist and tap, and hold in every mode; the tap mode's worst path runs from the falling-edge MBIST
  enable register, whose net the function-mode repair never sees. The timing ECO stage
  (`make eco`) stopped in its detailed route with DRT-1231 on the state RAM's pins, so no ECO
  result exists yet.
- 247 slew and 51 capacitance misses remain after the repair at global route.
- Sign-off's `rtl` check does not show the final netlist equal to the RTL for 1,927 registers;
  `equiv` (final against synthesized) passes and `gatesim` passes every bench run on both
  netlists. The cause is not found yet.
- Known design weaknesses stay listed in the design review table: the carrier-aiding sign of
  the delay loop, unreachable saturations, the small Doppler spacing range, a core reset during
  MBIST breaking the enable rule at the macros, the bench time margin under load, seven mutant
  survivors, and the reset hold of the TAP releasing the AHB-Lite slave asynchronously to
  `fabric_clk`.


## RTL freeze

The RTL is frozen at commit `0dcad12`, the last commit that changed `rtl/`; the first full pass
called for no RTL change. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit. The die of the outline is 2,271.84 x 1,523.34 um (core 2,251.68 x
1,500.66 um, 3:2 at 53.0% starting utilization), as the specification's Floorplan section
records it, so that it can become a goal.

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
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `droute`, `final`, `gds` | the flow stages, each saving its database under `build/flow/` |
| `make eco` | the timing ECO on the routed database, written as `7_final` |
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
(one SDC per mode over a shared body), `flow/` (own Yosys and OpenROAD stages), `scripts/`
(generators and own checks), `signoff/` (sign-off configuration, crossings, coverage exclusions,
open items and the locked limits), `doc/` (specification, interface, design review,
integration notes), `runs/` (run table and records).
