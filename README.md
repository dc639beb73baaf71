# Notchback-DDT

Notchback-DDT is the delay-Doppler path tracker of an airborne SFN survey receiver. It takes
the OFDM demodulator's channel estimates (512 bins a symbol), keeps the last thirteen symbols in
thirteen 512x32 SRAM banks, integrates every bin over twelve symbols at three Doppler offsets,
correlates across bins at three delays, and closes delay, phase and Doppler loops for eight
paths once a symbol. Each path's state leaves on a 32-bit AXI4-Stream; configuration is an
AHB-Lite slave; an IEEE 1149.1 TAP starts the March C- MBIST and sets up scan. It is one flat
level, `notchback_ddt`, in IHP SG13G2 at 120 MHz, with 14 SRAM macros and two MAC lanes.

![Routed design](runs/7_final.png)

Final database of release run R9 (`7_final`, drawn by `make picture`, which colours each
combinational cell by the unit whose registers it feeds): the macro field in the west with
channels A and B, bank 12 and the state RAM in row 5, lane 0 (dark blue, in the south strip),
lane 1 (light blue, north-east), tracker (orange), bank registers (green), read-data registers
(red) at the SRAM pins.

**Release 1.3** is release run R9: `make signoff SIGNOFF_ARGS=--release FLOW_THREADS=8` at
commit `1e46a9b`, from a clean clone into an empty build folder, every stage built in that one
make call. It ended in **SIGNOFF PASS** (30 checks), and every own check passed in the same
run, the strict antenna check on the final GDS among them. Its run record is
`runs/release_1_3.rst`, and every figure in this README comes from that run unless another run
is named. Releases 1.2 (release run R7 at `abb027c`), 1.1 (R4 at `3215caa`) and 1.0 (R2 at
`7910264`) came before it. The GDS of release 1.2 has antenna faults on nets across the SRAM
edges (bank 2's `A_ADDR[7]` at a cumulative metal ratio of 251 on Metal3 against 200, by the
strict deck); release 1.3 has diodes on those nets. What changed between releases is in
`runs/release_history.rst`, and the run table is `runs/runs.rst`.

## Release run R9

| check or target | limit | release run R9 at `1e46a9b` (release 1.3) |
|---|---|---|
| lock, design, size, equiv, rtl, structure, placement, macros, grid, corners, parasitics, sdc, constrained, exceptions, clocks, lvs | | pass (lock compared with the locked copy) |
| bench | all runs pass | 17 of 17 pass |
| coverage, mutants, gatesim | | pass (mutants 86.7% of the default draw, control 85%) |
| crossings | every crossing qualified | pass, 22 of 22 |
| routing, antenna (sign-off) | no marker, open or short; ratio 200 | pass |
| antenna on the GDS, strict deck (own check) | 200, up to 220 may stand | pass: 0 failing gates, 8 at 200.2 to 200.5 |
| drc | the kit's deck, no waiver | pass (590 rules), density rules included: no marker, Activ 35.54% (the closest, minimum 35%); the kit's extra rules are not run at a release (sign-off's note) and were not run on R9's GDS |
| slack | 0 in every mode and corner | pass in all five modes at all three corners: setup +0.173 ns (func, mbist and tap, slow), hold +0.0293 ns (shift and capture, fast) |
| electrical | Liberty and SDC limits | pass, 46 of 46 |
| power | workload at 120 MHz | 61.53 mW |
| ir | 2% at 1.25 times the highest mode power | 0.42% (5.09 mV) at sign-off's 61.53 mW; scaled to 1.25 times tracking's 70.67 mW, 0.61% |
| goals | symbol cycles, macro area, die area and aspect | pass: die 2,291.52 x 1,538.46 um, 3,525,412 um2 (3,490,000 to 3,526,000), aspect 1.4895, 93,077 cycles a symbol |
| record | figures within the recorded ones | 17 of 17 items held to `runs/signoff.csv` of `1e46a9b` |
| core_clk insertion delay | 3.0 ns | 2.908 ns at the slow corner (1.867 typical, 1.287 fast) |
| core_clk skew, SRAM clock pins included | 0.6 ns | 0.468 ns at slow (0.300 typical, 0.206 fast) |
| SRAM clock against its read-data registers | within 0.15 ns (level taps) | -0.056 to +0.084 ns at slow, -0.021 to +0.044 ns at fast |
| clock-tree slew, every tree pin | 150 ps | 0.143 ns at slow, 0.104 ns at typical, 0.098 ns at fast |
| clock nets without parasitics | none | 0 at every corner |
| fabric reset lead over the acknowledge | 2 ns | -2.808 ns at slow, -1.675 typical, -1.076 fast |
| hold buffers | under 10% of cell area | 2.22% |
| utilization, outline | the specification's outline | pass: core 2,271.36 x 1,515.78 um; 62.63% placed (72,799 cells, 1,069,502 um2) |
| TopMetal2 spacing | 2 um, 5 um beside wide lines | pass |
| scan shift on the routed netlist | every chain, 0 to 1 and 1 to 0 on each flop | pass: 8 chains of 868 traced from `7_final`, 0 differences from the chain file, test mode set and left through `handoff/tap/scan_setup.svf` and `scan_exit.svf`, 0 mismatches at zero delay and with the SDF at slow and fast (Icarus, beside the run) |
| full MBIST through the TAP, routed netlist | under 50,000 cycles, fault found | pass: 20,495 cycles, no fail bit, 0 SVF mismatches, played from `handoff/tap/mbist.svf`; with bank 9 faulty the SVF compare fails and bank 9 alone is read back; at zero delay and with the SDF at slow and fast (Icarus, beside the run) |
| power by mode | | tracking 70.67 mW (the highest), MBIST 64.69 mW, shift 31.78 mW at the typical corner |
| four-state reset | no unknown control output | pass |
| hand-off views (`make views`) | every view, SDCs read back | built from `7_final` at the end of the run: GDS with fill (the file DRC and LVS read), two netlists, LEF abstract (its check passes), SPEF at three corners, five stand-alone SDCs read back by OpenSTA, Liberty models of func, shift, capture and tap at slow and fast, each written in a session with one corner loaded |

## Antenna rule at the SRAM edges

The SRAM abstracts carry none of the metal and gates inside the macros, so `check_antennas`
and sign-off's antenna check, which read the database, cannot judge a net across a macro edge;
in the GDS a driver or a diode protects a gate only from the metal layer that joins it. The
global route stage places an `sg13g2_antennanp` beside every SRAM input and beside every cell
input that an SRAM output drives (`flow/macro_diodes.tcl`), and the ECO's first round adds one
wherever its repairs split such a net and left no diode within 60 um. The own check
`scripts/antenna_strict_check.py` (in `make layout-checks`) runs the kit's antenna deck on the
final GDS, made strict at run time so that a driver or diode counts only from the metal that
joins it; a cumulative metal ratio up to 220 against the limit of 200 may stand, as the kit's
notes in `signoff help closing` allow, and every other result fails the check. Since sign-off's
antenna check cannot see these nets, `signoff/pending` holds a `tool:` row for them (its only
row), and the strict check stands in for it.

Every ECO step is part of the flow (`make eco`) and ran in R9; the tree holds no ECO script or
metal patch outside the flow.

## What is open

Nothing that sign-off or an own check measured on R9's layout is open. What is open or weak:

- The nets across the SRAM edges are judged by the strict check alone (previous section). No run
  record shows it failing on a net across an SRAM edge of this design (its bad input is a
  generated inverter), and on R9's layout with all 2,238 macro diodes taken out (a probe, run
  record *Release 1.3*) it still found no failing gate, so whether this routing needs the diodes
  at all is not known. The diodes stand up to 54 um from their pins, and the 8 gates at 200.2 to
  200.5 were not traced to their cells.
- Hold at the fast corner has 0.0293 ns to spare (shift and capture; a bus snapshot register
  into the core's configuration register `cfg_kp[14]`); the ECO's sizing round repairs setup
  only.
- `core_clk` insertion at slow is 2.908 ns against the 3.0 ns limit, and skew 0.468 ns against
  0.6 ns; which sinks set them was not traced. Gates that hang on trunk buffers across the macro
  field make the longest branches; feeding them along the path round the macros was probed and
  still left such branches, since feeds are capped at six loads.
- Setup margin: +0.173 ns, set by lane 1's phasor path from `doppler_adder.a[21]` to
  `folded_sine[3]`; it was not read further.
- The ECO's detailed route and antenna rounds took 81 of R9's 233 minutes; whether the diodes
  along the pin edges or the long-net splits cost the time was not traced.
- The detailed router reports no open net, and the flow's own routed test does not find open
  nets; sign-off's routing and parasitics checks and the clock tree check's count of nets
  without parasitics do.
- The extraction behind the slack and the Liberty models has no fill capacitance, since the
  fill is in the GDS only (run record *Density fill*); its effect on slack was not measured.
  Activ passes its minimum density by 0.54 points only, since Activ fill can go only where no
  cell stands. The LEF abstract obstructs every routing layer over the whole die, so the chip
  cannot route over the block.
- The kit's extra DRC rules were not run on R9's GDS.
- The lanes and the tracker are placed as the placer leaves them: lane 1 in the north-east by
  channel A's mouth, lane 0 in the south strip under the field, the tracker in two blocks east
  of the field (`runs/7_final.png`). Region guides by the channel mouths and the state RAM
  (trial G1, run record *Region guide trial*) were worse on wire length, setup and the tree
  stage; a trunk plan for the guided placement was not built.
- Integration: half of the TopMetal2 feed points sit on inner bars that the other rail's bar
  walls in, and the Liberty models carry no OCV derate (*Notchback-DDT integration notes*).
- Icarus checks no setup or hold in the SDF runs of the scan flush and of the full MBIST; they
  show function with the SDF's delays, not timing. `make scan-shift-sdf` and `make mbist-sdf`
  write their summary to the same file as `make sim-checks` unless `SIM_SUMMARY` is given.
- The bench's pass-schedule check times only the case runs, where `rpt_tready` stays high,
  leaves out the last pass's packets and a second path finished by the same pass, and infers
  LANES from the spacings instead of reading it; at LANES = 3 it was run only before the LANES =
  4 mend (run record *Bench and mutants*). The INTP check covers one update from zero with a
  positive angle, so a fault in the sign of a negative phase error could pass it, and the INTD
  check is weak, since the divide-by-zero rule forces the delay error to 0 there.
- Surviving mutants of the default draw and known design weaknesses stay listed in the run
  record *Bench and mutants* and the design review table (DR-14 to DR-16 and DR-18 to DR-27).

## RTL freeze

The RTL was frozen at commit `0dcad12`. It changed since only at `10508e9`, for the failing
bench runs `+test=status_reset` and `+test=bist_reset` named in that commit. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit. The die of the outline is 2,291.52 x 1,538.46 um (core 2,271.36 x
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
| `make layout-checks` | clock insertion, skew and slew at every tree pin per corner and mode, hold-buffer area, utilization, TopMetal2 spacing, and the antenna rule on the GDS with the kit's deck made strict (`scripts/antenna_strict_check.py`, about 20 minutes) |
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
