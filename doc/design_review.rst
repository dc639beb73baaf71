Notchback-DDT design review
===========================

The plan was reviewed before design work by working concrete cases through it, and each case
below failed on the plan as it then stood. DR-1 to DR-8 come from the review of the first plan
and DR-9 to DR-13 from the review of the plan with those fixes folded in.
*Notchback-DDT specification* and *Notchback-DDT interface* carry every fix. DR-14 to DR-16
and DR-18 to DR-20 are weaknesses of the design as built, found by reasoning and with the
reference model. They are open, and their fix column gives the reason why no fix has been made
yet. DR-17 has been mended in the design and has no row. DR-21 to DR-27
come from a review of the changed clock plan (the specification's sections Read path budget and
Clock tree, as of the level SRAM taps) against the requirements alone.

Testbench runs are named by their plusargs and flow runs by their make target. Runs that are
not built yet say so.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A complex MAC needs cosine and sine of one angle, but a quarter-wave table gives one
       value a cycle. A 15-MAC slot then takes 30 cycles and three lanes need 122,880 cycles
       per symbol, over the 108,000 available.
     - high
     - An eighth-wave table returns cosine and sine together from one folded address, one
       lookup a cycle.
     - ``+test=workload`` reports ``FIGURE symbol_cycles`` (93,077) and compares every packet
       with the model bit for bit, which checks the phasor values. ``make lanes`` repeats it
       at ``LANES`` = 3 and 4.
   * - DR-2
     - The delay MACs fed the 20-bit Doppler sum into a 16 x 16 multiplier and lost 4 bits. A
       20 x 16 complex multiplier is about 7,000 cells on its own (estimate), so the lane
       estimate was about 1.6 times low.
     - medium
     - Four 20 x 16 real products per lane, and ``LANES`` fixed at the first synthesis.
     - ``+test=case +case=fullscale`` (largest I and Q in every symbol) against the model bit
       for bit. ``make synth`` gives 12,724 cells per lane and leads to ``LANES`` = 2.
   * - DR-3
     - A consumer holds ``rpt_tready`` low in mid-report for over about 54,000 cycles. The report
       read live path state, so the rest of the packet carried the next symbol's values, and
       an offered AXI4-Stream packet cannot be dropped.
     - medium
     - Each report is a five-word packet copied into a two-packet buffer when the path is
       written. A packet that finds the buffer full is dropped whole and counted, and an
       offered packet always completes.
     - ``+test=stall`` with long and random stalls checks every packet and ``RPT_DROP``
       against the model, and that ``rpt_tvalid`` and ``rpt_tdata`` hold until the transfer.
   * - DR-4
     - With two or four lanes, the three items of a path fall into different passes. The lane
       sums are overwritten early in the next pass, and up to six items (four lanes, paths 2
       and 3 together) had nowhere to wait.
     - medium
     - A result store in the tracker keeps the reduced items of two unfinished paths and is
       filled right after each pass.
     - ``+test=workload`` at ``LANES`` = 2. ``make lanes`` runs it with
       ``+test=case +case=damaged`` and ``+test=case +case=seeds`` at ``LANES`` = 2, 3 and 4.
   * - DR-5
     - Symbol 100 ends after 300 bins, so its bank still holds bins 300 to 511 of symbol 87.
       Skipping one pass leaves those stale bins in the next eleven windows, and they bias
       eleven loop updates. A reset or an MBIST run leaves the same kind of stale data.
     - high
     - A valid bit per bank, cleared by a damaged symbol, a core reset and the MBIST restart.
       An invalid bank's operand is zero while its phasor still steps, and the tracker coasts
       every path across a symbol that it did not measure.
     - ``+test=case +case=damaged`` (short, long and out-of-order symbols), ``+test=resets``
       (first passes after a reset) and ``+test=mbist`` (first passes after a run), all
       against the model.
   * - DR-6
     - The 784.48 um state RAM cannot be rotated, does not fit in the 783 to 790 um east of
       the 1,370 um macro field, and would block every north-south wire there.
     - high
     - The state RAM sits at the row 5 level under the middle and east columns, where 853 um
       are free, with its pins facing south.
     - ``make check-floorplan`` checks macro positions, orientation, keep-outs and pin edges on
       the placed database (``make place``) and must fail on a broken copy.
   * - DR-7
     - MBIST starts while the sequencer reads a bank on 12 of 15 cycles. ``A_BIST_EN`` changes
       with a functional enable high, against the macro datasheet, pilot writes are lost, the
       lanes integrate BIST patterns and the state RAM ends at zero, which stops every loop.
     - medium
     - A start holds the datapath first. Both memory enables are low the cycle before, of and
       after each ``A_BIST_EN`` change. After the run the datapath restarts as after a core
       reset. Test mode forces the enables low.
     - ``+test=mbist`` starts runs through the TAP in mid-traffic, checks the resumed
       datapath and, in a second run, a fault placed in bank 9. The macros' simulation models
       assert the ``A_BIST_EN`` rule.
   * - DR-8
     - A registered 24 x 24 multiply at the slow corner arrives at about 7.1 ns against about
       7.9 ns required (estimates), before the operand mux, scan flops and wires.
     - medium
     - The tracker's multiplier has two pipeline stages. A product takes 3 cycles of a
       61-cycle path update.
     - ``make place`` gives +0.753 ns worst setup slack on ``core_clk`` at the slow corner
       with scan flops, clock gates, derate and uncertainty, but ideal clocks. Routed timing
       is signed off in every mode and corner, and release run R4 met setup by 0.194 ns.
   * - DR-9
     - A host write to a live path is overwritten by the tracker's next update or lands in
       the middle of a measurement, which then mixes old and new path state.
     - high
     - A seed is held in the fabric domain as one complete record, taken at a copy and
       applied whole at the symbol boundary, after the path's last update and before its next
       pass.
     - ``+test=case +case=seeds`` and the seed and copy collisions in ``+test=ahb``.
   * - DR-10
     - A two-flop release makes the AHB slave and the TAP leave reset late, so they miss the
       first accesses after the reset ends.
     - high
     - The AHB slave and the TAP are reset directly from their ports. ``fabric_rst_n`` is
       released synchronously to ``fabric_clk`` and ``tap_trst_n`` with TMS high, and recovery
       and removal are timed at the ports.
     - ``+test=resets`` with an access in the first cycle after each reset, ``+test=tap``, and
       ``make reset-x``, which checks in four-state simulation that no control output is
       unknown after reset.
   * - DR-11
     - ``scan_en`` is constant in both scan modes, so its own switching is never timed.
     - medium
     - The shift mode leaves ``scan_en`` free with its input delay of 0 to 16 ns, so its
       switching into every scan-enable and clock-gate test-enable pin is timed at 25 MHz.
     - signoff ``--early`` checks the constraints of every mode on the placed database. After
       ``make place`` 17 max-slew violations remain on ``scan_en`` at clock-gate test-enable
       pins, for the repair after the clock tree. On the routed layout of release run R4
       signoff's electrical check passes with no slew miss.
   * - DR-12
     - A symbol that runs long clears its bank's valid bit while the passes still read it.
     - high
     - A symbol closes at its 512th in-order bin. Later beats without ``pil_first`` are
       accepted, counted once and discarded, and never touch the closed bank.
     - ``+test=case +case=damaged``, and ``+test=pilot``, which offers symbols faster than the
       passes run, with a long and a short symbol among them.
   * - DR-13
     - The clock tree was designed to its slew limit at the typical corner, where slew is
       lower than at the slow corner.
     - medium
     - The 150 ps limit is stated at the slow corner and the tree is sized there. An own
       script measures every clock pin at every corner and mode.
     - ``make layout-checks`` measures every clock-tree pin in each mode at each corner.
       Release run R4 read 0.141 ns at slow, 0.094 ns at typical and 0.073 ns at fast.
   * - DR-14
     - The delay steps are -D, so a positive Doppler goes with a shrinking delay, but
       D' = D + mulK(Kc, F') with an unsigned Kc grows it. The delay loop absorbs this as lag.
       On a drifting channel the model's delay error at symbol 60 grows from +0.075 to +0.140
       samples as Kc goes from 0 to 16.
     - medium
     - Open. The sign is part of the specified loop arithmetic, which the model and the RTL
       follow bit for bit, so a fix changes the specification, the model, the cases and the
       RTL together. The cases use Kc = 1.
     - The model run on a drifting channel above. No bench run uses a large Kc.
   * - DR-15
     - The 20-bit and 32-bit saturations cannot be reached from 16-bit inputs (largest Doppler
       sum about 2^34.1, reduced sums below 2^30.6), so no bench input exercises them.
     - low
     - Open. The saturations stay in the arithmetic as specified, and reaching them would
       need inputs wider than the ports.
     - The reference model's unit tests only.
   * - DR-16
     - SF is 16 bits of 2^-24 cycle per symbol, so at most 0.0039 cycle per symbol, about 1/21
       of the Doppler resolution of a 12-symbol window. The Doppler discriminator therefore has
       little gain.
     - medium
     - Open. The width and unit of SF are fixed in the register map and the path state word,
       so a wider range changes the interface.
     - The workload case already seeds the largest SF (65,535). No run measures the
       discriminator's gain yet.
   * - DR-18
     - The testbench runs took about 107 s in sign-off, against a limit of 40 s, which makes
       gate simulation and mutants slow.
     - high
     - Reduced. The multipliers' carry-save levels and the Brent-Kung adder were restructured
       (proved equal). On a heavily loaded machine the twelve runs, with the state RAM fault
       run, now take 34 s of simulation in sign-off (59 s for the bench group with its build),
       and the eleven runs of ``make bench`` take 36 s. Still open while the margin to 40 s
       depends on load.
     - The bench group of sign-off, which times every run.
   * - DR-19
     - Seven mutants survive the bench: the rounded Doppler sum's saturation (unreachable from
       16-bit inputs), the mailbox request synchronizer's first stage without reset, bank 8's
       read-data gate enable stuck at 1, the MBIST drain step's ``done`` update, the state RAM's
       output register enable, ``test_mode`` on the state RAM's BIST enable forcing, and the
       lane's ``control_complex`` register without reset.
     - low
     - Open. Each wants a sharper test; both bars are met (26 of 30 overall).
     - The mutants group of sign-off.
   * - DR-20
     - The SCAN_CFG reset hold of the TAP resets the AHB-Lite slave directly, and its release
       comes from the TCK domain, not synchronous to ``fabric_clk``. A transfer in the fabric
       cycle of the release can find the slave half out of reset.
     - low
     - Open. The crossing list takes it on its reason (the host releases the hold with no bus
       transfer to the block); a release synchronizer in the fabric domain would close it.
     - The crossings group of sign-off (listed as scheme other, not verified).

   * - DR-21
     - Each SRAM clock pin may sit 0.15 ns either side of its read-data registers' mean, but
       the skew budget booked 0.10 ns for it. With the macro's registers the latest sinks the
       tree stage reaches 0.50 ns and the final layout 0.65 ns against 0.6 ns.
     - high
     - The budget books 0.15 ns for the SRAM pins and 0.05 ns for the balancing of the groups
       (tolerance 0.03 ns, delay steps of about 0.13 ns), 0.45 ns at the tree stage.
     - ``make layout-checks`` judges skew over every ``core_clk`` sink, macro pins included,
       and each macro's clock against the window.
   * - DR-22
     - Without the SRAM lead, the macros' address and data hold (0.95 ns on ``A_ADDR`` and
       1.07 ns on the state RAM's ``A_DIN`` at the slow corner with a 120 to 150 ps clock slew,
       not the 0.85 ns of the 8 ps Liberty row) needs about 0.38 ns more delay on some 1,300
       pins, roughly 21,000 um2 of delay cells.
     - medium
     - None in the plan. Hold repair pays it, and the hold-buffer share is measured in every
       mode on the final database against the 10% limit.
     - ``make layout-checks`` (hold-buffer area) and the slack group of sign-off at both
       corners.
   * - DR-23
     - ``fabric_clk`` is built to ``core_clk``'s insertion only at the tree stage, while
       ``core_clk`` is balanced again after the global route and in the ECO. Lane 1's seven
       trunk stages come about 0.5 ns earlier once extracted, so in capture a crossing into the
       fabric could see ``fabric_clk`` late by that much.
     - medium
     - The ECO measures the two means on the extracted layout and adds delay at the
       ``fabric_clk`` port where routing leaves it more than 0.2 ns early. A late
       ``fabric_clk`` is left to hold repair.
     - The slack group of sign-off in shift and capture at both corners on the ECO database.
   * - DR-24
     - The placement estimate takes every clock wire at single width, and the trunk is routed
       at double width, about 0.07 ns a stage faster. Branches with seven stages and with one
       then drift apart by up to 0.4 ns, over the 0.15 ns share of routing drift.
     - medium
     - The groups are balanced again on the global route's parasitics and in the ECO on the
       extraction.
     - The run record *Clock tree closure* gives insertion and skew at the tree stage, after
       the global route and on the final extraction.
   * - DR-25
     - The read path's 0.93 ns without the lead holds only for the state RAM's own lead of
       0.327 ns (1.257 - 0.327 ns). With 0.38 ns it would be 0.88 ns, and a macro 0.15 ns
       late at the window's edge keeps 0.73 ns. The state RAM is the worst macro although its
       clock-to-output is the shorter, so its read path carries about 1 ns of logic or wire.
     - low
     - The figure is given per macro and the window's cost named. Slack stays above the
       0.3 ns that tapping the macros level needs.
     - The read path of every macro on the final extraction, function and MBIST modes.
   * - DR-26
     - In function mode ``fabric_clk`` now arrives 2.5 ns after its port instead of 0.9 ns,
       which adds hold on every AHB-Lite input at the fast corner unless the port budget's
       minimum delay covers it.
     - low
     - Hold repair at the inputs pays it, measured with the rest, and the insertion delay of
       ``fabric_clk`` is given to integration in the timing views.
     - The slack group of sign-off in function mode at the fast corner.
   * - DR-27
     - Insertion and skew limits are stated at the slow corner only, and the port-register
       skew that sign-off checks is not in the budget.
     - low
     - The own check judges insertion, skew and slew at the slow, typical and fast corners in
       all five modes, and the clocks group of sign-off judges the port registers.
     - ``make layout-checks`` and the clocks group of sign-off.

The first review also added a holding register for the Doppler sum, which keeps bin k's sum
while the accumulator restarts for bin k + 1, and re-added the unit estimates.
