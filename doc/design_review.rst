Notchback-DDT design review
===========================

The plan was reviewed before design work by working concrete cases through it, and each case
below failed on the plan as it then stood. DR-1 to DR-8 come from the review of the first plan
and DR-9 to DR-13 from the review of the plan with those fixes folded in.
*Notchback-DDT specification* and *Notchback-DDT interface* carry every fix.

Tests are named by their testbench run (``+test=NAME``). Runs of later flow stages are named
by their stage, and those that are not built yet say so.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A complex MAC needs cosine and sine of one angle, but a quarter-wave table gives one
       value a cycle. A 15-MAC slot then takes 30 cycles and three lanes need 122,880 cycles
       per symbol, over the 108,000 available.
     - high
     - An eighth-wave table returns cosine and sine together from one folded address, one
       lookup a cycle.
     - ``+test=workload`` reports ``FIGURE symbol_cycles`` against 108,000 and compares every
       packet with the model bit for bit, which checks the phasor values.
   * - DR-2
     - The delay MACs fed the 20-bit Doppler sum into a 16 x 16 multiplier and lost 4 bits. A
       20 x 16 complex multiplier is about 7,000 cells on its own (estimate), so the lane
       estimate was about 1.6 times low.
     - medium
     - Four 20 x 16 real products per lane. The lane is re-estimated at 11,000 cells and
       ``LANES`` is fixed at the first synthesis.
     - ``+test=fullscale`` (largest I and Q in every symbol) against the model bit for bit.
       The first synthesis records the cells per unit in the run table (not run yet).
   * - DR-3
     - A consumer holds ``rpt_tready`` low in mid-report for over about 54,000 cycles. The report
       read live path state, so the rest of the packet carried the next symbol's values, and
       an offered AXI4-Stream packet cannot be dropped.
     - medium
     - Each report is a five-word packet copied into a two-packet buffer when the path is
       written. A packet that finds the buffer full is dropped whole and counted, and an
       offered packet always completes.
     - ``+test=stalls`` with long and random stalls checks every packet and ``RPT_DROP``
       against the model, and that ``rpt_tvalid`` and ``rpt_tdata`` hold until the transfer.
   * - DR-4
     - With two or four lanes, the three items of a path fall into different passes. The lane
       sums are overwritten early in the next pass, and up to six items (four lanes, paths 2
       and 3 together) had nowhere to wait.
     - medium
     - A result store in the tracker keeps the reduced items of every unfinished path, up to
       six, and is filled in a short gap after each pass.
     - ``+test=workload`` at ``LANES`` = 2. The same run at ``LANES`` = 3 and 4 as a
       simulation of its own is not built yet.
   * - DR-5
     - Symbol 100 ends after 300 bins, so its bank still holds bins 300 to 511 of symbol 87.
       Skipping one pass leaves those stale bins in the next eleven windows, and they bias
       eleven loop updates. A reset or an MBIST run leaves the same kind of stale data.
     - high
     - A valid bit per bank, cleared by a damaged symbol, a core reset and the MBIST restart.
       An invalid bank's operand is zero while its phasor still steps, and the tracker coasts
       every path across a symbol that it did not measure.
     - ``+test=damaged`` (short, long and out-of-order symbols), ``+test=resets`` (first passes
       after a reset) and ``+test=mbist`` (first passes after a run), all against the model.
   * - DR-6
     - The 784.48 um state RAM cannot be rotated, does not fit in the 783 to 790 um east of
       the 1,370 um macro field, and would block every north-south wire there.
     - high
     - The state RAM sits at the row 5 level under the middle and east columns, where 853 um
       are free, with its pins facing south and the tracker beside it.
     - The floorplan check in CI (legal macros, orientation, pin sides) and the placed layout
       picture, both not built yet.
   * - DR-7
     - MBIST starts while the sequencer reads a bank on 12 of 15 cycles. ``A_BIST_EN`` changes
       with a functional enable high, against the macro datasheet, pilot writes are lost, the
       lanes integrate BIST patterns and the state RAM ends at zero, which stops every loop.
     - medium
     - A start holds the datapath first. Both memory enables are low the cycle before, of and
       after each ``A_BIST_EN`` change. After the run the datapath restarts as after a core
       reset. Test mode forces the enables low.
     - ``+test=mbist`` starts a run through the TAP in mid-traffic and checks the resumed
       datapath. The macros' simulation models assert the ``A_BIST_EN`` rule.
   * - DR-8
     - A registered 24 x 24 multiply at the slow corner arrives at about 7.1 ns against about
       7.9 ns required (estimates), before the operand mux, scan flops and wires.
     - medium
     - The tracker's multiplier has two pipeline stages, which costs 20 to 50 cycles of a
       300-cycle path update.
     - Placed timing at the slow corner with scan flops, clock gates, OCV and uncertainty
       (placement stage, not built yet), then ``make signoff``.
   * - DR-9
     - A host write to a live path is overwritten by the tracker's next update or lands in
       the middle of a measurement, which then mixes old and new path state.
     - high
     - A seed is held in the fabric domain as one complete record, taken at a copy and
       applied whole at the symbol boundary, after the path's last update and before its next
       pass.
     - ``+test=seeds`` and the seed and copy collisions in ``+test=ahb``.
   * - DR-10
     - A two-flop release makes the AHB slave and the TAP leave reset late, so they miss the
       first accesses after the reset ends.
     - high
     - The AHB slave and the TAP are reset directly from their ports. ``fabric_rst_n`` is
       released synchronously to ``fabric_clk`` and ``tap_trst_n`` with TMS high, and recovery
       and removal are timed at the ports.
     - ``+test=resets`` with an access in the first cycle after each reset, and ``+test=tap``.
   * - DR-11
     - ``scan_en`` is constant in both scan modes, so its own switching is never timed.
     - medium
     - A 25 MHz timing run with ``scan_en`` free and its input delay of 0 to 16 ns checks
       setup and hold to every scan-enable and clock-gate test-enable pin.
     - The scan-enable timing mode in the constraints. The constraints are in place, closure
       is open.
   * - DR-12
     - A symbol that runs long clears its bank's valid bit while the passes still read it.
     - high
     - A symbol closes at its 512th in-order bin. Later beats without ``pil_first`` are
       accepted, counted once and discarded, and never touch the closed bank.
     - ``+test=damaged``.
   * - DR-13
     - The clock tree was designed to its slew limit at the typical corner, where slew is
       lower than at the slow corner.
     - medium
     - The 150 ps limit is stated at the slow corner and the tree is sized there. An own
       script measures every clock pin at every corner and mode.
     - The clock-tree slew script, which comes with the clock tree stage and is not built yet.

The first review also added a holding register for the Doppler sum, which keeps bin k's sum
while the accumulator restarts for bin k + 1, and re-added the unit estimates.
