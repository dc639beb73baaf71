Testbench and mutants
=====================

Runs: ``signoff run signoff/notchback_ddt.toml --only lock,design,bench,mutants`` and
``make bench`` (eleven runs in Verilator), ``make lanes``, ``make reset-x``.

The first complete bench run failed only the seeds case. Its wait after a one-beat symbol was
5,000 cycles, and the passes of the previous good symbol still ran for about 23,000 cycles
after that symbol's last enabled packet, so the next seed command landed one boundary early.
The case generator now allows 100,000 cycles for such waits; the bench returns as soon as the
expected packets have arrived, so the runs did not get longer.

The runs then passed but took 107 s together in signoff, against the 40 s that the bench rules
ask for. A profile put about 65% of the time in the two multipliers, whose carry-save trees
lived in one array that Verilator compared on every evaluation. Each tree level now has its own
signals (proved equal to the old modules with Yosys), and the runs take about 30 to 48 s
depending on load (29.6 s in ``make bench``, 48 s in signoff's run).

The first mutant run caught 25 of 30 overall (85% needed) and met the control bar. Two
survivors had tests that were too loose: the MBIST runs accepted any count under 50,000 cycles
instead of the specified 15 + 5,120 per round, and nothing checked that the core leaves reset
two edges after the release. The bench now checks both, and the reset synchronizer mutant is
caught.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs passing
     - 10 of 11
     - 11 of 11
   * - bench run time in signoff
     - 107 s
     - 48 s (note: over 40 s makes gatesim and mutants slow)
   * - mutants caught, overall
     - 25 of 30
     - 26 of 30
   * - mutants caught, control
     - at least 14 of 20
     - at least 14 of 20

Survivors that still stand, each wanting a better test:

- ``cmac.sv`` saturation of the rounded Doppler sum: no 16-bit input reaches it, so no bench
  input can show it (the model's unit tests cover the saturation arithmetic).
- ``u_config_core.u_mreq_sync.stage1`` without reset: shows only for a core reset while a mailbox
  request is being raised.
- bank 8's read-data clock gate enable stuck at 1: the register then also loads when its bank is
  not read, which no output shows while the channel mux ignores it.
- the MBIST drain step's ``done`` update (``mbist.sv`` line 209).
- control: the state RAM's output register enable stuck at 1, ``test_mode`` stuck at 0 on the
  state RAM's BIST enable forcing, and the lane's ``control_complex`` register without reset.

DR-4 (``make lanes``): the workload, damaged and seeds cases pass at LANES = 2, 3 and 4, with
``FIGURE symbol_cycles`` 93,077, 62,213 and 46,843. The four-state reset check passes and fails
as it must when the reset is skipped.

Not run: coverage (it joins CI at RTL freeze), gatesim (needs a synthesized netlist in signoff's
files), and the bench on any netlist.

Pass schedule and phase integrator
----------------------------------

Runs: ``signoff run signoff/notchback_ddt.toml --only design,bench,coverage`` and ``--only
mutants`` on the unchanged RTL, the bench check on two copies of the RTL with one fault each,
and the workload, damaged and seeds runs of ``make lanes`` at LANES = 3 and 4.

Two one-line faults passed every run. In the first the sequencer ends its drain count at 1
instead of 0 (``sequencer.sv`` line 212), so every pass ends one cycle early. The packets keep
their contents and only arrive earlier, and the workload figure read 93,065 cycles instead of
93,077, which the bench held only below 108,000. In the second the tracker loads its phase
integrator on a coast instead of on a tracking update (``tracker.sv`` line 904), so INTP keeps
its seed value. INTP is in no packet, and the bench read it through the mailbox only after
coasts.

The case runs (``+test=workload`` and ``+test=case`` with each case) now time the tracking
packets of every good symbol against the pass schedule of *Notchback-DDT specification*,
sections Cycle budget and Tracker timing. A pass starts 513 x 15 + 16 + 5 + 15 x LANES cycles
after the one before, plus 6 for each prompt item of that pass, and a path is updated after the
setup that follows the pass completing it. Two packets of one symbol from different passes
therefore lie exactly the passes between them apart, for example 7,752 cycles from path 0 to
path 1 at LANES = 2. Packets of the last pass are not timed, since no setup comes after it, and
nor is a second path finished by the same pass, which waits behind the first one's update. The
bench cannot read LANES, so it takes the value whose schedule every spacing fits.

The two MBIST runs with a memory fault (``+mem_fault=9:301:17:1`` and ``+mem_fault=13:7:40:1``)
now read words 3 and 4 of the zero symbol's path through the mailbox once its update is done.
The path was seeded just before, so INTP must hold the CORDIC angle of P = (0, 0),
``0x4706D1``, and INTD must be 0 (section Loops of the specification).

Each fault now fails the runs that carry its check, with these lines:

.. code-block:: text

   test=case,case=damaged: report packets follow the pass schedule of no LANES, at LANES = 2
     symbol 3 path 1 offered 7751 cycles after the first packet, expected 7752
   test=mbist,mem_fault=9:301:17:1,seed=4: INTP of path 0 is 0000000000000000 after the zero
     symbol, expected 4706d1

.. list-table::
   :header-rows: 1

   * - runs
     - unchanged RTL
     - drain fault
     - integrator fault
   * - ``+test=workload`` and the three ``+test=case`` runs
     - pass (36, 72, 2 and 5 spacings)
     - fail
     - pass
   * - the two ``+test=mbist +mem_fault`` runs
     - pass
     - pass
     - fail
   * - the other six runs
     - pass
     - pass
     - pass

On the unchanged RTL all 12 runs pass, and design, bench and coverage pass in signoff, with the
runs taking 35 s together (41 s in an earlier run on the loaded machine, with the note that
over 40 s slows gatesim and mutants). At LANES = 3 the schedule matched in the three ``make
lanes`` runs (36, 2 and 5 spacings). At LANES = 4 the first version of the check failed the
workload, because it timed path 3 as if pass 2 had finished it alone. With such a second path
skipped, the three runs pass at LANES = 4 (24, 2 and 5 spacings). At LANES = 3 every pass
finishes one path, so those runs were not repeated with the final check.

The mutants check (``--only mutants``, default draw) then caught 26 of 30 overall with 2 proved
equivalent, and 17 of 20 in control with 1 proved equivalent and 2 set aside. Neither fault
above is in that draw, and its seven survivors are the ones listed earlier. Not run: gatesim
and the new checks on any netlist.
