# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Placed design](runs/3_place.png)

Placed design (`make place`, `make picture`): the macro field in the west with channels A and B,
bank 12 and the state RAM in row 5, lanes (blue), tracker (orange), bank read-data registers
(red) fixed at the SRAM pins.

The design is **not signed off**. It has been taken through placement and scan stitching only;
the clock tree, routing, GDS and the full `signoff run` come next.

## Targets and results

Figures come from the run named in each row, at commit `c1dc1e3` (the CI run of that commit for
synthesis, floorplan and placement). The per-unit counts in the specification come from the
first synthesis, two commits earlier, before the multipliers were restructured.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 120 MHz (8.333 ns) | +0.161 ns worst setup slack, placed, ideal clocks | `make place` |
| SRAM read into read-data registers | 8.333 ns | +1.03 ns slack, placed | `make place` |
| symbol throughput | at most 108,000 cycles | 93,077 cycles (`FIGURE symbol_cycles`) | bench `+test=workload` |
| full MBIST run | under 50,000 cycles | 20,495 cycles | bench `+test=mbist` |
| cells | about 32,000 (ceiling 64,000) | 49,161 without ABC buffers, LANES = 2 | `make synth` |
| macro area | at least 1,086,800 um2 | 1,086,848 um2 | `make floorplan` |
| outline | 3:2 at 53% | 2,251.68 x 1,500.66 um core, 53.0%, die 2,271.84 x 1,523.34 um | `make floorplan` |
| constraints in every mode | sign-off limits | PARTIAL (sdc, constrained, exceptions pass) | `signoff run --early` |
| hold before the clock tree | | -0.761 ns at the fast corner (not repaired yet) | `make place` |
| testbench | all runs pass, under 40 s | 11 of 11 pass; 29.6 s in `make bench`, 48 s in signoff | `signoff run --only bench` |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 overall, control bar met | `signoff run --only mutants` |
| control outputs after reset | never unknown | pass | `make reset-x` |
| LANES = 2, 3, 4 | same packets as the model | pass (93,077 / 62,213 / 46,843 cycles) | `make lanes` |
| clock insertion delay, skew | 3.0 ns, 0.6 ns | 2.137 to 2.645 ns, 0.508 ns (trial tree on an earlier placement, estimated wires; not yet on the final layout) | `make cts` |
| hold buffers | under 10% of cell area | 0.67% (same trial, func mode only) | `make cts` |
| static IR drop | 1.6% per rail | not built yet | |
| scan chains | eight, equal within one flop, hops under 250 um | 796 / 795 flops, longest hop 104.9 um, shift passes on every chain (placed netlist, before the clock tree) | `make scan scan-shift` |
| DRC, LVS | clean | not built yet | |

## What is open

- The bench's runs take 48 s together in signoff's own run (29.6 s in `make bench`), over the
  40 s that its bench rules ask for. Seven mutants survive (listed in the design review table).
- The carrier-aiding term of the delay loop has the wrong sign for the phase conventions; the
  delay loop absorbs it as lag (see the design review table in the specification documents).
- Maximum-slew misses on `scan_en` into the clock-gate test enables and on bank 12's data pins
  remain after placement repair; fast-corner hold is not repaired before the clock tree.
- Global routing after the trial clock tree still ends with 36 overflows (30 on Metal4), so
  detailed routing has not started; the SRAMs' Metal4 obstructions leave no Metal5 signal
  capacity over the macros.
- The clock tree on the stitched database, routing, GDS, sign-off in every mode, and the own checks
  for insertion delay, skew, clock-tree slew, hold-buffer area, TopMetal2 spacing and per-mode
  power are not built yet.
- Coverage is not collected yet; it is turned on at RTL freeze.

The design is one flat level, so no flat-timing script across a hierarchy is needed.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform data from
`$FLOW_HOME/platforms/ihp-sg13g2`; nothing of either is copied here.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design and bench and mutants through signoff, four-state reset check, flow through global placement with its checks, `signoff run --early`, floorplan check |
| `make bench` | all bench runs in Verilator, four at a time |
| `make lanes` | the case runs at LANES = 2, 3 and 4 |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving its database under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make scan`, `make scan-shift` | stitches the eight chains on the placed design and flushes every chain in simulation |
| `make cts`, `make groute` | the clock tree and global route stages (trials, outside CI) |
| `make picture` | the layout picture in `runs/` |
| `make cases` | regenerates `tests/cases` from the reference model |

## Layout of the repository

`rtl/` (one module per file), `tb/` (bench and SRAM simulation models), `model/` (reference
model and case generator), `tests/` (cases and model tests), `constraints/` (one SDC per mode
over a shared body), `flow/` (own Yosys and OpenROAD stages), `scripts/` (generators and own
checks), `signoff/` (sign-off configuration and the locked limits), `doc/` (specification,
interface, design review, integration notes), `runs/` (run table and records).
