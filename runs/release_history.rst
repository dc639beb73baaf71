Changes between releases
========================

What changed in the design, the flow and the bench between one release run and the next, with
the commit of each change and the failing run or case that led to it. The run records named
here hold the figures.

Release 1.2 to release 1.3 (runs R8 and R8b, release run R9)
-------------------------------------------------------------

Antenna rule at the SRAM edges. The SRAM abstracts carry none of the metal and gates inside
the macros, so ``check_antennas`` and sign-off's antenna check, which read the database, pass a
net across a macro edge that breaks the rule in the GDS, where a driver or a diode protects a
gate only from the metal layer that joins it. The global route stage now places an
``sg13g2_antennanp`` beside every SRAM input and beside every cell input that an SRAM output
drives (``flow/macro_diodes.tcl``; 2,202 diodes in run R8, up to 54 um from their pins once
legalized), and the ECO's first round adds one wherever its repairs split such a net and left no
diode within 60 um (36 in R8). The own check ``scripts/antenna_strict_check.py`` (in ``make
layout-checks``) runs the kit's antenna deck on the final GDS, made strict at run time so that a
driver or diode counts only from the metal that joins it. A cumulative metal ratio up to 220
against the limit of 200 may stand, as the kit's notes in ``signoff help closing`` allow, and
every other result fails the check. Sign-off's antenna check still cannot see these nets, so
``signoff/pending`` holds a ``tool:`` row for them, and the strict check stands in for it.

ECO repeaters over the macro field (``aadb96a``). ``repair_design`` puts its repeaters on the
straight line between a driver and its loads. In R8's first ECO round one such repeater landed
below the state RAM, 320 um across the state RAM and a bank from its driver, and the
incremental global route stopped on its input net (GRT-0183, heap underflow in the 3D maze),
since no upright wire is open over a macro. The round now takes out every new repeater whose
input wire has to go round the field (28 in R8b), and the long-net splits that follow place
their buffers on the path round it.

Bench (``c58f5fd``). Two checks were added to existing runs, since the design check allows at
most 12. The case runs time the tracking packets of every good symbol against the pass schedule
of the specification's Cycle budget and Tracker timing sections, so a pass that ends one cycle
early fails them. The two MBIST runs with a memory fault read the zero symbol's path through
the mailbox and check that INTP holds the CORDIC angle of P = (0, 0) and INTD is 0, a value no
packet carries. Each check was seen to fail on RTL with the fault that it covers (run record
*Bench and mutants*, section Pass schedule and phase integrator), and no RTL changed.

Runs. Release run R8 at ``7d86bcc`` stopped in the ECO on GRT-0183; run R8b, the same make
call in R8's folder at ``aadb96a``, ended in SIGNOFF FAIL on the record check alone (excepted
endpoints 15,093 against 15,095), and its strict antenna check failed on a path fault of its
own, mended at ``c261df6``; ``runs/signoff.csv`` was renewed for the exceptions figures from
R8b's layout at ``1e46a9b`` (run record *Release runs R8 and R8b*). Release run R9 at
``1e46a9b``, from a clean clone into an empty build folder, built ``6_final`` and ``7_final``
byte for byte as R8 and R8b did and ended in SIGNOFF PASS with every own check passing: release
1.3 (run record *Release 1.3*).

Release 1.1 to release 1.2 (release runs R5 to R7)
--------------------------------------------------

Changes at ``10508e9``, ``dda8f7f`` and ``fd9a88b``, each found by a case that release 1.1 fails:

- MBIST result across a core reset: the fail bits and the cycle count have no reset and load
  only at the end of a run, so an MBIST_STATUS capture that still sees ``done`` of a run that a
  core reset has just ended reads that run's result. On the RTL of ``3215caa`` the status sweep
  (``+test=status_reset``, run inside ``+test=mbist +mem_fault=13:7:40:1 +seed=8 +status_reset``)
  reads ``00000001`` (done with no fail bit and 0 cycles) wherever the reset falls within the two
  TCK periods before the capture; on the present RTL it passes.
- ``A_BIST_EN`` across a core reset: its registers (the MBIST controller's two and the pin
  registers at the 13 banks and the state RAM) have no reset, so the pins change two ``core_clk``
  edges after the reset has dropped the memory enables. On the RTL of ``3215caa`` the resets
  inside MBIST runs (``+test=bist_reset``, run inside ``+test=resets +seed=11 +bist_reset``) break
  the macros' enable rule, and the macro model stops the run; on the present RTL it passes.
  DR-17 is closed with it.
- Fabric reset into the core: the path from ``fabric_rst_n`` into the core's fabric reset
  synchronizer is bounded to 2 ns after the port's input delay (it was one fabric period), with
  the ``fabric_clk`` tree's mean arrival added once the tree is built (``fd9a88b``), since the input
  delay counts from a register at that arrival, so
  that the core never sees the copy acknowledge, which the reset also sets, two cycles ahead of
  the reset. The own check ``scripts/fabric_reset_check.tcl`` (in ``make layout-checks``) measures
  the reset's latest and the acknowledge's earliest arrival at each corner. On release run R7's
  ``7_final`` the reset leads by -2.822 ns at slow, -1.081 ns at fast and -1.685 ns at typical,
  against its 2 ns limit, and sign-off's slack check, which times the bound, passes.
- Crossings in shift and capture: the entry that took every crossing on the two functional
  clocks' common source is split into the TAP's reset hold, the two reset pins, and the bus
  slave with the core's handshake registers, each with a reason that holds for it. R7's crossings check
  passes, 22 of 22.

The two new tests run inside existing bench runs, since the design check allows at most 12:
``+test=mbist +mem_fault=13:7:40:1 +seed=8 +status_reset`` ends with the status sweep and
``+test=resets +seed=11 +bist_reset`` with the resets inside MBIST runs. Their limits: the sweep
steps the reset's fall by 3 ns at one TCK phase, with a 4-cycle reset and Capture-DR reached
through Select-DR only. The resets inside MBIST come only while March C- issues operations,
never in the 8-cycle hold, at the ``A_BIST_EN`` rise or in the drain, and never through the reset
hold; the bench may not reach inside the design, so it cannot see whether a macro was enabled
at the reset and aims at the state RAM's window by cycle count alone. A macro model's
enable-rule error fails a run only because Verilator stops at the first ``$error`` (its log then
has no verdict line); the bench does not count such errors, so a run given a higher
``+verilator+error+limit`` would print BENCH PASS despite them.

Flow mends after release run R6 (``runs/release_run_r6.rst``), each in release 1.2:

- ``f00116f``: the fabric reset check's typical corner names its own libraries; in R6 that run
  stopped on a missing variable.
- ``1711b61``: the ECO's first round trims the SRAM clocks in up to four rounds (R6's one round
  left banks 2 and 5 0.208 and 0.242 ns ahead of their read-data registers, against the 0.15 ns
  window). In R7 it took 6, 3 and 2 buffers, and every SRAM clock is -0.060 to +0.080 ns from
  its registers at slow.
- ``1711b61``, ``873aa88``: the sizing round routes every clock net again whole, on the first
  round's guides (in R6 it left eight clock nets open, with one short of VDD and two Metal4
  spacing markers, which failed routing, lvs, parasitics and drc, while the router reported no
  open).
- ``6b93ea5``: both ECO rounds clear the pin access points of every resized or turned cell and
  move it one unit and back, so that the incremental global route takes the new pins (in run
  R6e the sizing round's guides missed a resized ``a21oi_2``'s moved pin and its guide check
  stopped it). Run R6f, the sizing round of ``6b93ea5`` in R6's folder, passed routing, lvs,
  parasitics, antenna, slack and drc and every layout check.
- ``abb027c``: ``runs/signoff.csv`` renewed for the exceptions figures by ``signoff run --only
  exceptions --record`` on R6's layout, since the new crossing entries and the fabric reset bound
  moved the excepted endpoints (15,477 to 15,095) and the sum of the ``set_max_delay`` values
  (68.333 to 61.705 ns). The other recorded figures stay T1's; R7 holds to all 17.
- ``dc3d145``: the sign-off runner removes the own checks' results before each run; with the
  layout given to make as old, a folder that held an earlier layout reported that layout's
  typical-corner clock results again (seen in run R6f).

Release 1.0 to release 1.1 (release runs R3 and R4)
---------------------------------------------------

The flow's stage inputs changed in two places between ``7910264`` and ``3215caa``:

- Tree stage (``flow/clock_trunk.py``, ``flow/cts.tcl``): a large gate's cluster of eight or more
  registers over 200 um from the rest of its region's registers gets a gate copy of its own, and
  the SRAM clocks are trimmed once more after the stage's repairs, with hold repaired again
  behind the trim. R4's tree stage reads 2.390 to 2.667 ns over every sink (0.277 ns), within
  the tree stage's 2.7 and 0.45 ns shares, against R2's 2.774 ns (``runs/tree_stage_budget.rst``).
- ECO (``flow/eco.tcl``, ``flow/eco_sizing.tcl``, ``flow/eco_procs.tcl``): the first round gives a
  long clock wire on the extraction a repeater halfway round the macros, and a second round
  reads the first round's own extraction and resizes cells on paths within 0.1 ns of missing
  setup, rerouting only their nets. On release run R3's layout that round resized one inverter
  (the tracker's clock gate enable) and took sign-off's setup from -0.075 to +0.296 ns
  (``runs/eco_sizing_round.rst``); in R4 the first round met setup by +0.194 ns on its
  extraction, and the second round left the database unchanged.

Trials and runs since 1.0, each with its run record:

- Region guides for the lanes and the tracker (trial G1, ``runs/region_guide_trial.rst``): each
  lane at its channel's mouth and the tracker under the state RAM cost 6.5% of wire length and
  0.19 ns of setup at placement, and 3.64 ns of insertion at the tree stage with the present
  trunk plan. The free placement stays.
- The tree stage budget (``runs/tree_stage_budget.rst``): R2's tree stage read 2.774 ns against
  the 2.7 ns share; four attempts on R2's placement.
- Release run R3 (``runs/release_run_r3.rst``, ``make signoff --release`` at ``b7b2537``, with the
  cluster copies): SIGNOFF FAIL on setup (-0.075 ns, tracker to sequencer) and on the record
  check, and one clock pin at 0.152 ns; run R3e (the ECO again with a clock wire repair and a
  setup margin, at ``ce93771``) cleared the slew and missed setup by 0.113 ns.
- The ECO sizing round's probes on R3's layout (``runs/eco_sizing_round.rst``).
- Trial T1 (``runs/trial_t1.rst``): the flow of ``b5740be`` through sign-off in a build folder
  seeded with R2's; its ``--record`` run wrote the ``runs/signoff.csv`` that R4's record check
  holds to. R4's databases, from the floorplan to ``7_final``, are byte for byte T1's.
- Release run R4 (``runs/release_1_1.rst``): release 1.1.
