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
