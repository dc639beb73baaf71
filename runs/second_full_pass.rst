Second full pass
================

Runs: two builds from the frozen RTL in build folders of their own. Build ``r5`` ran
``make gds`` from synthesis with the scripts of commit ``391d248``; its timing ECO and the ECO's
final stage were run by hand with the same scripts. Build ``r6`` took ``r5``'s stitched
placement (``3_scan.odb``) and ran the trunk, tree, global route, detailed route and final
stages with the clock tree scripts of commit ``ae27b6b`` and the rest of ``391d248``. Sign-off
ran on ``r6`` with ``scripts/signoff_all.sh`` (what ``make signoff`` runs), and on the ECO
databases in ``signoff run --only`` groups with folders of their own.

The first full pass had left five causes open. Each is fixed below, and each fix is judged on
these runs.

Constraints for the flow
------------------------

The flow placed, repaired and routed against the function mode's constraints, whose case
analysis holds ``scan_en``, test mode and the BIST enable. The nets behind them were never
seen: the worst tap-mode path ran from the MBIST enable register through ``sg13g2_buf_1``
fanout buffers with 1.5 ns slews (-3.665 ns), and the scan paths were never hold-repaired
(-0.902 ns in shift). The flow now reads ``constraints/flow.sdc``, which has the function clocks
and holds nothing. Its first version gave ``scan_en`` and ``core_rst_n`` the pilot stream's
3.3 ns, which no mode has, and the routed flow view of ``r5`` then read -1.4 ns on ``RESET_B``
and scan-enable pins. Commit ``9c75aba`` gives both one function period instead. Builds ``r5``
and ``r6`` were placed and routed with the first version, and their ECOs and final stages ran
with the second.

Parasitics by corner
--------------------

Sign-off extracts once and reads the slow corner at 1.12 times the capacitance and the fast
corner at 0.88 times. The flow read one extraction for both corners and estimated with the
platform's wire RC, so its slack read about 0.7 ns better than sign-off's on long nets (the
first pass's -1.549 ns path read -0.802 ns in the flow). Every stage now scales the estimate and
the extraction the same way.

Registers kept by synthesis
---------------------------

Sign-off's ``rtl`` check left 1,927 registers unproved. Synthesis had merged equal flops (the
MBIST ``hold`` into ``busy``, the thirteen banks' ``din_q``), folded repeated bits
(``bist_din``), widened the tracker's three-word tag array into one word and dropped a flop with
a constant input. Those registers had no partner in the RTL, and what they fed rested on random
runs, ten of which differed. Synthesis now keeps every RTL register as a flop of its own name.
The rtl check on the synthesized netlist of this change passed all six items (7,038 registers,
2,306 macro inputs). The cost is 586 flops and 4.3% of cell area (735,713 um2 against 704,362),
and with the outline sized from that area at 53% the die grows to 2,291.52 x 1,538.46 um.

Clock tree
----------

The routed tree of the first pass missed all three figures (insertion 3.201 ns, skew 1.343 ns
with the SRAM clock pins, 52 pins over 150 ps). Reading its paths showed two causes. Gated
trees crossed the macro field, and the router took their upright wires round the macros at three
to six times their length (``clknet_5_11__leaf`` of lane 1's gate: 530 um apart, 1,724 um
routed). And the tree builder left nets under about 200 sinks unclustered, with leaf wires of
400 to 600 um, which the repeater rounds then lengthened one branch at a time: the latest
registers sat behind four repeaters of 0.13 ns each. The tree builder honours neither
``configure_cts_characterization -max_slew`` nor ``set_max_transition -clock_path``; three such
runs gave the same tree.

Commit ``ae27b6b`` gives each large clock gate a copy in every tap region that holds its
registers, hangs every gate on the nearest trunk buffer, and builds ``core_clk``'s trees itself:
sinks quartered by count to eight a leaf, equal depth, and repeaters on every sibling of a long
branch. Two earlier tries made the tree worse and were dropped: regional copies fed from the
trunk's end by the tree builder (skew 1.77 ns at the tree stage) and a buffer distance of
200 um with balanced levels (0.98 ns).

.. list-table::
   :header-rows: 1

   * - ``core_clk`` registers, slow corner
     - ``r5`` (previous tree)
     - ``r6`` (commit ``ae27b6b``)
   * - tree stage, estimated wires
     - 2.300 to 3.307 ns
     - 2.510 to 2.946 ns
   * - global route
     - 2.177 to 3.737 ns
     - 2.399 to 3.054 ns
   * - clock pins over 150 ps at global route
     - 8 (worst 0.761 ns)
     - 0 (worst 0.145 ns)
   * - final extraction, every sink (``make layout-checks``)
     - not measured
     - 2.080 to 3.137 ns, skew 1.057 ns (registers alone 0.803 ns)
   * - clock pins over 150 ps, final, slow corner
     - not measured
     - 8 (worst 0.192 ns)

On the final extraction of ``r6`` the tree still misses insertion (3.137 ns against 3.0) and
skew (1.057 ns against 0.6), and eight pins at the slow corner exceed 150 ps (three at typical,
none at fast). The latest registers are a bank's compare register behind its gate, the
earliest sink is bank 5's SRAM clock pin (2.080 ns). Every SRAM leads its read-data registers
by 0.327 to 0.465 ns, inside the window. Sign-off's own ``clocks`` check (port skew and clock
slew at typical) now passes in every mode and corner.

Timing ECO
----------

The ECO stage (``make eco``) repairs on the extracted wires against ``flow.sdc``, reroutes every
net whose pins changed or moved, and reruns the detailed route with the wires of nets whose pins
lost access removed (DRT-1231 stopped the first pass's ECO; it did not occur here). On ``r5``
it took 34 minutes: 521 cells added, 42 resized, 3,590 nets rerouted, 14 minutes of detailed
route.

The ECO database of ``r5`` and ``r6``'s 6_final both missed hold by up to 1.12 ns in shift and
capture. The tester
drives ``core_clk`` and ``fabric_clk`` from one source in those modes, and the fabric tree sat
1.65 ns ahead of the core's, so every crossing from the fabric and every AHB-Lite output missed
hold. Commits ``9cf1c97`` and ``ea487ea`` put a chain of buffers behind the ``fabric_clk`` port
first (15 here, leaving 0.137 ns between the trees' means). ``insert_buffer`` is used because
cells made through OpenDB after the parasitics estimate stop the repair (EST-0104).

.. code-block:: text

   Fabric clock: 1.652 ns ahead of core_clk, 15 delay buffers, now 0.137 ns ahead
   Electrical violations: 23 slew, 10 capacitance, 31 fanout      (before)
   Electrical violations: 5 slew, 5 capacitance, 0 fanout         (after repair_design)
   ECO cells: 174 added, 18 resized, 0 removed, 1880 nets rerouted
   ECO step detailed route: 11.7 min
   ECO step antennas: 11.1 min

.. list-table::
   :header-rows: 1

   * - sign-off, slow corner unless named
     - ``r6`` 6_final
     - ``r6`` 7_final (ECO)
   * - setup, worst mode
     - met
     - +0.239 ns (func)
   * - hold
     - -0.017 ns (func, fast), -1.124 ns (shift)
     - +0.032 ns (func, fast)
   * - output hold
     - -1.015 ns (shift, AHB-Lite)
     - met
   * - slew and capacitance misses
     - 23 and 9
     - 4 and 9
   * - antenna
     - one net at 383
     - pass
   * - routing
     - pass
     - 16 open nets, 21 minimum-area markers

Sign-off
--------

``scripts/signoff_all.sh`` with ``--record`` on ``r6``'s 6_final took 81 minutes (DRC most of
it):

.. code-block:: text

   SIGNOFF FAIL notchback_ddt (not signed off): 24 passed; failed: rtl, antenna, clocks, record;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
   reset-x: PASS    layout-checks: FAIL    sim-checks: PASS

``rtl``, ``clocks`` and ``record`` failed only on their pending rows, which had nothing left to
hold: every item of the three passed, and the rows are removed. ``drc`` and ``lvs`` pass,
power is 58.17 mW on the workload and the IR drop 0.40% (4.76 mV). Scan shift passes on all
eight chains of 868 flops, the full MBIST through the TAP takes 20,495 cycles, and tracking
draws most of the three modes (67.12 mW against 59.99 mW in MBIST and 29.70 mW in shift, typical
corner). The layout checks fail on the clock tree and, in this run only, on the utilization
check's outline, which still held the smaller die; run alone after commit ``347d369`` it passes
(61.1% placed).

The ECO database went through ``signoff run --only slack,electrical,clocks,antenna,routing``:
slack, clocks and antenna pass, electrical is open (4 slew and 9 capacitance misses) and routing
fails with 16 open nets and 21 minimum-area markers on clock trunk and group delay nets.

What failed or went unchecked
-----------------------------

- The clock tree misses its three figures on the final extraction (above).
- The tree stage does not balance ``fabric_clk`` against ``core_clk``; only the ECO does.
- The ECO's incremental routes leave opens on clock trunk nets; DRC, LVS, the function checks
  and the own simulations have not been run on the ECO database.
- While the sign-off run was in progress, a ``make picture`` in ``r6``, which has no stamps of
  its own, rebuilt its synthesis, placement and chain file in place until it was stopped at the
  tree stage. The final databases were not touched, and ``r5``'s synthesized netlist and chain
  file were copied back afterwards. The rebuilt netlist differs from ``r5``'s (byte comparison
  only), and the run's equivalence check, which passed, may have read either one. The scan shift
  check finished before the chain file was rewritten, and a wrong chain file would have failed
  it.
- The runs of ``r5`` and ``r6`` are not a clean ``make signoff`` from a checkout: their stages
  were run in two build folders and partly by hand.
