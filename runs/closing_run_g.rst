Closing run G
=============

Runs: ``make signoff SIGNOFF_ARGS=--record`` at commit ``1de34e5``, from a clean clone into an
empty build folder with eight threads (run G), started at 14:21 and through the ECO at 15:59.
No stage was run by hand. Trials e42 and e43 ran the ECO on the ``6_final`` of runs F and G in
folders of their own, with eight threads; trials are no ``make`` results, and their figures are
marked so.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, slow corner, ``core_clk``
     - run G
   * - tree stage, after repair
     - registers 2.460 to 2.711 ns (0.252 ns); 51 gate groups, 372 delay buffers
   * - global route, after rebalancing
     - registers 2.416 to 2.734 ns (0.317 ns); 12 groups delayed by one buffer each; one wire
       round the field (1,246 um on its guides) got a repeater halfway
   * - ``6_final`` (flow SDC, final extraction)
     - setup -0.366 ns, hold -0.006 ns (fast)
   * - ECO
     - 8 groups delayed by one buffer, latest register 2.728 ns on the extraction; 1 delay
       buffer taken out of the latest group and 4 from SRAM clocks; 285 and 140 splits; 600
       cells added, 24 resized; 6 gate buffers put beside their gates (8.2 um off); setup
       +0.055 ns, hold +0.050 ns (fast) on the ECO's estimates; detailed route clean, antennas
       clean after two rounds (63 nets, then 2)
   * - ECO database, every sink (``make layout-checks``)
     - insertion 2.721 ns, skew 0.375 ns (registers alone 0.375 ns), worst clock slew 0.141 ns;
       every SRAM clock -0.093 to +0.062 ns against its read-data registers

Run G: sign-off
---------------

``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --record`` from
``scripts/signoff_all.sh``::

    FAIL  electrical   41 of 46 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_history_banks.g_bank[12].u_sram.u_macro/A_DIN[19]
               0.6192 ns (at most 0.5952), u_history_banks.g_bank[12].u_sram.u_macro/A_BIST_DIN[19] 0.6192 ns (at most 0.5952)

alike in all five modes at the slow corner; no capacitance miss, and typical and fast pass.
Every other check passes, DRC (the kit's deck, no waiver, 74 minutes) and LVS on the ECO
database among them; slack passes in all five modes at all three corners (setup +0.377 ns,
hold +0.022 ns)::

    figures: bench_symbol_cycles=93077 synth_cells=61528 die_area_um2=3.5254e+06 core_area_um2=3.4429e+06
      cell_area_um2=1.0499e+06 wire_length_um=3.597e+06 power_mw=60.921 period_ns=8.333 setup_slack_ns=0.37733
      hold_slack_ns=0.022417 timed_endpoints=88258 exceptions=21 excepted_endpoints=15453 max_delays_ns=68.333
      die_aspect=1.4895
    SIGNOFF FAIL notchback_ddt (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
      rebuilt, levels, faults, record

The run wrote its 15 figures to ``runs/signoff.csv``. Power 60.92 mW (workload, typical); static
IR 0.418% on VSS (5.01 mV) and 0.411% on VDD at that power, fed at the six TopMetal2 points of
each rail. Scaled with the current to 1.25 times tracking's 70.011 mW (87.51 mW), the worse rail
drops 0.418% x 87.51 / 60.92 = 0.60%, against the specification's 2%.

The net ``eco_split_36125197`` is driven by a split buffer (``sg13g2_buf_4``) of the ECO in the
west strip at (51.8, 529.2) um, and feeds the two pins on bank 12's foot at (368, 344) um. The
split left it with a cumulative antenna ratio of 222 at the pins (limit 200), and
``repair_antennas`` put its four diodes at (75.8 to 78.7, 1,519.6 to 1,523.3) um, the top of the
west strip, 1,180 um from the pins. The wire out to them took the net to 284 fF and the pins to
0.619 ns. Of the ECO's 145 new diodes, those four stood 1,464 to 1,471 um from the nearest
input of their net (pin centres, Manhattan), two others 41.8 and 46.0 um, the rest closer.

Run G: own checks
-----------------

``scripts/signoff_all.sh``::

    reset-x: PASS
    layout-checks: PASS
      clock_tree_check slow func: insertion 2.721 ns, skew 0.375 ns, worst slew 0.141 ns: PASS   (alike in every mode)
      clock_tree_check typ func: insertion 1.735 ns, skew 0.245 ns, worst slew 0.094 ns: PASS
      clock_tree_check fast func: insertion 1.201 ns, skew 0.187 ns, worst slew 0.071 ns: PASS
      Hold-repair area: 22551 um2 of 1049888 um2 standard-cell area, 2.15%, limit 10%: PASS
      Standard cells 69658 (1049888 um2, without fill and decap), macros 14: utilization 0.6206
      tm2_spacing_check: PASS
    sim-checks: PASS
      COMPARE 0 differences from build/flow/scan_chains.txt
      SCAN_SHIFT PASS
      GATE_MBIST PASS        (20,495 cycles; bank 9's planted fault found)
      tracking 70.011 mW, mbist 64.359 mW, shift 31.499 mW (typical corner); highest: tracking

Each own check also failed as it must on its bad input.

Two syntheses, two layouts
--------------------------

Runs F and G synthesised the same RTL with the same script, and their netlists have the same
cell counts, but not the same cells in the same order under the same names, so that their
layouts differ from placement on (run F's ``6_final``: setup -0.140 ns; run G's: -0.366 ns).
Four more syntheses in scratch folders each gave another netlist, with ``read_slang -j 1`` and
with ``YOSYS_MAX_THREADS=1`` too. Written out after each step, the design first differs after
``splitnets``, whose new wires come in an order that changes from run to run. With ``sort``
after each ``splitnets`` (commit ``3e5bf8c``) two syntheses gave the same netlist, byte for
byte, and run H's synthesis gave it again. The sorted order gives ABC another input, and its
netlist another result: 51,283 cells in the units' count against run G's 50,743.

The ECO itself repeats: trial e42, the ECO of ``1de34e5`` on run F's ``6_final`` with eight
threads, gave the figures of trial e41 with twelve (wire 3.5925e+06 um, setup +0.094676 ns,
hold +0.019633 ns, clock 2.727/0.383/0.143 ns at slow), and passed LVS on its database.

Change (``3e5bf8c``)
--------------------

* ECO: after each ``repair_antennas``, a new diode more than 30 um from every input of its net
  is set at the nearest input and legalised there with every other cell held, inside an
  incremental global route with its net's wire taken off; the ECO reports how many of its new
  diodes stand more than 30 um off at its end.
* Synthesis: ``sort`` after each ``splitnets``.

Trial e43, the ECO of ``3e5bf8c`` on run G's ``6_final``, eight threads: 12 diodes placed again
in the first antenna round (the four of bank 12 at 19.8 to 28.1 um from the pin, eight others
from 36 to 46 um to 3.6 to 20.5 um), none in the second; no new diode over 30 um at the end.
Sign-off on its final database::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   46 of 46 items passed
    PASS  slack        105 of 105 items passed
    PASS  clocks       55 of 55 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=3.596e+06 period_ns=8.333 setup_slack_ns=0.37722 hold_slack_ns=0.022255

Own clock check on its final extraction: slow 2.721/0.376/0.141 ns, typical 1.738/0.249/0.094 ns,
fast 1.201/0.187/0.071 ns (insertion, skew, worst clock slew), all pass. DRC and LVS were not
run on it.

Run H, ``make signoff SIGNOFF_ARGS=--record`` at ``3e5bf8c`` from a clean clone into an empty
build folder, was started at 16:29 and had not ended when this record was written.
