Release runs R5 and R6, and runs R6e and R6f
============================================

The first layouts of the changes since release 1.1: the MBIST result and ``A_BIST_EN`` across a
core reset (``10508e9``), the fabric reset's bound into the core and the scan-mode crossing
entries (``dda8f7f``). Each release run is ``make signoff SIGNOFF_ARGS=--release
FLOW_THREADS=8`` from a clean clone beside the locked copy into an empty build folder.

Result: **SIGNOFF FAIL**. Neither run is a release; release 1.1 (R4, ``3215caa``) stands.

Release run R5, at ``8614edb``, stopped in its ECO
--------------------------------------------------

Started 15:58; detailed route done at 16:53. Its ``6_final`` read setup -1.309 ns at slow on
one path, ``fabric_rst_n`` to ``u_config_core.u_fabric_reset_sync.stage1``/D, against the fabric
reset bound of ``dda8f7f`` (9 ns budget + 2 ns, with ``-ignore_clock_latency``). The path itself
took 0.47 ns from the port. Its arrival also held the ``fabric_clk`` tree's 2.487 ns, since the
port's input delay counts from a register at the tree's mean arrival (``at_mean_arrival``),
which ``-ignore_clock_latency`` does not take out. At placement there is no tree, so the bound had
shown 0.50 ns of slack there. The run was stopped in its ECO at 17:00, since no repair could
take 1.3 ns from a 0.47 ns path, and the bound was mended at ``fd9a88b``: it now adds the tree's
mean arrival (the latest corner's where the flow loads several corners, the one corner's in
sign-off's sessions, 0 before the tree). On R5's ``6_final`` the same path then read +1.06 ns
at slow and +2.95 ns at fast.

Release run R6, at ``fd9a88b``
------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - notes
   * - synthesis to the grid
     - 17:07:28
     - started 17:05:57
   * - placement, scan, trunk
     - 17:13:03
     -
   * - tree stage
     - 17:18:42
     -
   * - global route
     - 17:21:02
     - setup -0.077 ns, hold -0.057 ns (fast) before the route's repairs ended
   * - detailed route and ``6_final``
     - 17:57:29
     - setup -0.239 ns (TNS -0.699 ns, ``u_sequencer.pass_done`` paths), hold -0.025 ns
       (fast, scan inputs of bank 10's registers); the fabric reset bound met by 0.495 ns
   * - ECO, first round (``7_eco``)
     - 18:39:36
     - 657 cells added, 28 resized, 5 removed, 6,905 nets rerouted (3,533 clock nets); two
       clock wire repeaters; 3 clock group delay buffers removed, 39 groups delayed by 39
       buffers, 6 SRAM clock delay buffers in its one trim round; detailed route 27.7 min,
       antenna rounds 11.2 min (154 diodes), the last route ending at 2 violations
   * - ``7_eco_final``, ECO sizing round (``7_eco2``), ``7_final``
     - 18:57:51
     - on ``7_eco_final``'s extraction setup -0.036 ns; two ``nor2`` cells resized, 6 nets
       rerouted; setup +0.171 ns, hold +0.040 ns on the round's estimate
   * - GDS with density fill
     - 19:02:24
     -
   * - sign-off and the own checks side by side
     - 19:42 (sign-off's verdict after 1,444 s)
     - sim checks 2,019 s; ``make views`` after them

Sign-off's lines (``build/logs/signoff_signoff.log``), the failing checks' items shortened::

    FAIL  parasitics   0 of 3 items passed: 8 of 70007 loaded nets have no or partial
          parasitics (clock_trunk_lane_1_7_out, clock_trunk_mbist_1_out,
          clock_trunk_tracker_1_out, clock_trunk_channel_a_1_out, clock_trunk_field_2_out and 3
          more), at every corner
    FAIL  routing      3 of 9 items passed: 8 signal nets open (those 8: five trunk nets and
          three clock delay nets, clock_delay_26223185, clock_delay_23823161,
          clock_delay_10523028); Metal4 spacing 2, Metal4 minimum area 16, Metal5 minimum
          area 4, one Metal5 short of VDD with eco_split_38025522 at (774.380, 478.720) um
    FAIL  lvs          9 of 11 items passed: the same 8 opens and the one short
    FAIL  drc          3 of 4 items passed: M4.b at (103.68, 1249.29) and (349.44, 331.17)
    FAIL  record       15 of 17 items passed: excepted_endpoints 15,095 against the recorded
          15,477 (within 0.02), max_delays_ns 61.705 against 68.333 (within 1.37)
    SIGNOFF FAIL notchback_ddt (not signed off): 25 passed; failed: routing, drc, lvs,
    parasitics, record; not applicable: frozen, rebuilt, levels, faults

Lock, design, size, structure, antenna, bench (17 of 17), placement, grid, equiv, electrical,
macros, slack, corners, coverage, crossings (22 of 22), rtl, gatesim (24 of 24), exceptions,
clocks, constrained, sdc, power, mutants, ir and goals passed. Sign-off's figures: setup
+0.214 ns (func, slow: ``g_lane[1].u_lane.phasor.doppler_adder.a[21]`` to
``folded_cosine[3]``), hold +0.011 ns (func, fast: ``u_history_banks.g_bank[10].din_q[1]`` to
bank 10's ``A_BIST_DIN[1]``), power 61.52 mW, IR drop 0.42% (5.06 mV, VSS), cell area
1,058,708 um2 (70,679 cells), wire length 3,661,843 um, 88,033 timed and 15,095 excepted
endpoints, 93,077 cycles a symbol.

Causes, as read:

* The 8 opens and the short: ``7_eco``'s own extraction has parasitics on every clock net (the
  clock tree check on ``7_eco`` with ``7_eco_final``'s SPEF counts 0 nets without them), so they
  came in the sizing round, whose detailed route and antenna rounds rerouted 6 signal nets and
  tore up parts of untouched clock nets without reporting an open. The first round routes every
  clock net again whole for the same reason (its comment names build r6); the sizing round did
  not. The two M4.b markers are at two of the open nets.
* The record check holds to trial T1's ``runs/signoff.csv``. The changes of ``dda8f7f`` and
  ``fd9a88b`` moved both figures: the scan-mode crossing entries and the fabric reset bound in
  place of the 20 ns one change the excepted endpoints and the sum of the ``set_max_delay``
  values. The record has to be renewed by a ``--record`` run of a layout that passes, before
  the next release run.

Own checks (``build/signoff_summary.txt``): four-state reset and the simulations pass
(8 chains of 868, 0 differences from the chain file, 0 mismatches; full MBIST through the SVF
with 0 mismatches and bank 9's fault found; power by mode at typical: tracking 70.666 mW,
MBIST 64.659 mW, shift 31.786 mW). The layout checks fail:

* clock tree at slow, every mode: insertion 2.855 ns (limit 3.0 ns), skew 0.447 ns (0.6 ns),
  worst slew 0.143 ns (0.150 ns) pass; 8 clock nets without parasitics fail; SRAM clocks of
  bank 2 and bank 5 lead their read-data registers by 0.208 and 0.242 ns against the 0.15 ns
  window. The ECO trims SRAM clocks in one round, one delay buffer an SRAM, where the tree stage
  runs up to six; bank 2 and 5 led by 0.184 and 0.217 ns already on ``6_final``.
* fabric reset lead: -2.821 ns at slow and -1.081 ns at fast (limit 2.0 ns) pass; the typical
  corner's run stopped on a variable that the flow's settings do not define. Mended at
  ``f00116f``; run by hand on R6's ``7_final`` with ``7_final.spef`` it reads -1.685 ns, pass.
* hold buffers 2.28%, utilization 0.6232, TopMetal2 spacing: pass. Each check failed on its bad
  input, as it must.

Mended at ``1711b61``: the ECO trims SRAM clocks in up to four rounds and prints each SRAM's
lead, and the sizing round routes every clock net again whole (run R6e, below: the first
mend works; the sizing round then stops on its guide check for another cause, and its clock
reroute has not run).

SDF simulations and the kit's extra DRC rules
---------------------------------------------

While sign-off ran, ``nice -n 19 make scan-shift-sdf mbist-sdf SIM_BUILD=build/sdf_checks
SIM_SUMMARY=build/sdf_checks.txt -o build/flow/7_final.odb -o build/flow/7_final.gds -o
build/flow/7_final.spef`` ran in R6's checkout on its ``7_final`` (19:07 to 20:08). Icarus, with
the kit's cell models and the SDF of the final extraction: the scan flush at slow (1,762 s) and
fast (1,769 s), 8 chains of 868, 1,825 bits a chain, 0 mismatches, walking one seen, 7,047 SDF
warnings, none other than on timing checks that Icarus does not support; the slow run with a
chain a flop too long failed as it must. The full MBIST through ``handoff/tap/mbist.svf`` at
slow and fast: done after 20,495 cycles with no fail bit (``500f0001``), 0 SVF mismatches (9
scans, 4,336 TCK cycles); at slow with a stuck bit in bank 9 (``9:301:17:1``) the SVF compare
fails and bank 9 is read back, as it must. Icarus checks no setup or hold here.

``make views`` built the views from R6's ``7_final`` after the checks; they are views of a
layout that failed sign-off and are not hand-off views.

``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --only drc --out
/var/cache/rel3/drc_extra`` (19:07 to 19:51, 2,627 s) ran the kit's main, extra and density
rules on R6's filled GDS: M4.b 2 (as above), M4.d (Metal4 minimum area) 16 and M5.d (Metal5
minimum area) 4, as many as sign-off's routing check counts of its minimum-area rules, which it
names on the open nets (the four Metal5 ones at the same points); no other marker.

Run R6e: the ECO again at ``1711b61`` in R6's build folder
----------------------------------------------------------

``git pull`` of ``1711b61`` into R6's clone and ``make build/flow/7_final.odb FLOW_THREADS=8``
(19:33 to 20:29): the stage inputs changed only from the ECO on, so make ran the ECO's rounds
again on R6's ``6_final``.

* First round: SRAM clock delay buffers 6, 3 and 2 in three rounds, the fourth adding none; every
  SRAM then -0.037 to +0.080 ns ahead of its read-data registers on the round's estimate. 670
  cells added, 28 resized, 5 removed, 7,070 nets rerouted (3,538 clock nets); detailed route
  19.0 min, antenna rounds 15.2 min.
* On ``7_eco_final``'s extraction: setup -0.006 ns, hold +0.036 ns (fast). The clock tree check
  on ``7_eco`` with that extraction passes: 0 clock nets without parasitics, insertion 2.890 ns,
  skew 0.454 ns, worst slew 0.143 ns, every SRAM clock -0.059 to +0.089 ns ahead of its
  read-data registers (bank 2 -0.003 ns, bank 5 0.000 ns).
* Sizing round: two cells resized (``_59378_`` ``nor2_1`` to ``nor2_2``, ``_59973_``
  ``a21oi_1`` to ``a21oi_2``), setup +0.238 ns on its estimate; with the 3,538 clock nets'
  wires taken off as well, its global route's guides of ``_18815_`` did not cover the resized
  cell's ``B1`` pin, and the round's own guide check stopped it (``ECO sizing: _59973_/B1 lies
  outside the guides of _18815_``). R6's sizing round had resized two ``nor2`` cells only and
  passed that check.
* The sizing round again at ``873aa88``, which takes the clock nets' wires off only after the
  global route and the guide check (``make build/flow/7_final.odb`` in the same folder, 20:30 to
  20:44; only ``7_eco2`` was remade): the same two cells, the same stop. A copy of the round
  that prints the net instead of stopping (not kept in the tree) shows why: ``_59973_/B1`` of
  the ``a21oi_2`` lies at x = 1,246.92 to 1,247.26 um, and the net's guides on Metal1 and Metal2
  cover the one gcell from 1,238.4 to 1,245.6 um that also holds the driver ``_59972_/Y``. The
  incremental global route kept the pin where the narrower ``a21oi_1`` had it, one gcell west,
  so the check stops a route that would have failed; the clock nets' reroute is not the cause.

So R6e has no ``7_final`` and no sign-off. Its first round cured the SRAM clocks. The sizing
round's reroute of the clock nets (on the first round's guides, as at ``873aa88``) has not run
through a detailed route, and the sizing round stops on this layout until its global route
takes a resized cell's moved pins.

Run R6f: the sizing round at ``6b93ea5`` on R6e's first round
-------------------------------------------------------------

The stale pin position came from the access points: a resized cell keeps the points that the
detailed router gave its old master's pins (``getPrefAccessPoints`` of ``_59973_/B1`` read
``{480 2100}`` before and after the resize), and the global router takes a pin's gcell from
them. A session on R6e's ``7_eco_final`` that resized ``_59973_`` by ``replace_cell`` and
cleared the cell's access points before the incremental route gave ``_18815_`` a Metal1 guide on
the new pin's gcell (1,245.6 to 1,252.8 um). In the sizing round itself, after
``repair_timing``, clearing alone left the net's old guides, since the incremental router did
not route the net again; a move of the cell by one unit and back marks its nets, and the guides
then cover the pin. ``6b93ea5`` does both in ``clear_stale_access_points`` (``flow/eco_procs.tcl``),
called by both rounds on every resized or turned cell.

In R6's folder (21:23 to 21:38, by hand: ``flow/eco_sizing.tcl`` of ``6b93ea5`` on
``7_eco_final``, then ``flow/finish.tcl`` and ``flow/gds.sh``): the same two cells resized,
access points cleared on both, 7 nets and every one of the 3,538 clock nets routed again;
the guide check passed, detailed route 5.2 min with 0 violations, antenna rounds 0.2 min (0
nets over the ratio). On ``7_final``: setup +0.237 ns, hold +0.032 ns (fast), 4 slew and 7
fanout items in the flow's electrical report.

``signoff run signoff/notchback_ddt.toml -D flow=build/flow -D final=7_final --only
routing,lvs,parasitics,antenna,slack,drc --out /var/cache/r6f_sig`` (21:56 to 22:41): SIGNOFF
PARTIAL with all six passing, routing 6 of 6 items (505 s), lvs 11 of 11 (852 s), parasitics 3
of 3, slack 105 of 105 (setup +0.237 ns, hold +0.029 ns), antenna, and drc 3 of 3 (2,663 s, the
kit's main, extra and density rules on the filled GDS, no marker).
``make layout-checks`` on it passes: insertion 2.886 ns at slow (1.815 typical, 1.244 fast),
skew 0.449 ns, worst clock slew 0.143 ns, 0 clock nets without parasitics at every corner, every
SRAM clock in its window, fabric reset lead -2.823 ns at slow, -1.082 ns at fast and -1.686 ns at
typical, hold buffers 2.29%, utilization 0.6232, TopMetal2 spacing clean. Its first attempt in
this folder reported R6's typical-corner clock results again (8 clock nets without parasitics,
bank 5 at 0.158 ns), since the layout is given to make as old and those results stood; the
sign-off runner removes the check results before each run since ``dc3d145``.

What these runs did not cover
-----------------------------

* No release: the layout of the present commit is not signed off, and the record is not renewed.
* Hold at the fast corner has 0.011 ns to spare in R6 (func and mbist and tap, into bank 10's
  ``A_BIST_DIN[1]``).
* The router reports no open of its own; the flow's ``design_is_routed`` test passed with 8
  open nets. Only sign-off and the clock tree check's parasitics count found them.
