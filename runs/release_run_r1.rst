Release run R1
==============

R1 is the first release run: ``make signoff SIGNOFF_ARGS=--release`` at commit ``824f7f1``
(run I's sources and figures), from a clean clone beside the locked copy, so that sign-off's
lock check compares the two, into an empty build folder, with eight threads. It started at
02:07 and sign-off's verdict came at 05:45; the own checks and the views followed.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 213 s
            fail nets: 2 nets break an antenna rule: net21235 on Metal2 at _76299_/A2 (ratio
            358.69, at most 200.00), eco_split_36825459 on Metal2 at
            u_history_banks.g_bank[8].din_q[0]$_DFF_P_/D (ratio 366.83, at most 200.00)
    PASS  slack        105 of 105 items passed, 493 s
    PASS  electrical   46 of 46 items passed, 450 s
    PASS  lvs          11 of 11 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 1760 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL notchback_ddt (not signed off): 29 passed; failed: antenna; not applicable:
    frozen, rebuilt, levels, faults

Sign-off's figures: setup +0.331 ns, hold +0.041 ns, power 60.955 mW, cell area 1,053,600 um2,
wire length 3,639,800 um, die 3,525,400 um2 at aspect 1.4895. The record check holds them to
run I's ``runs/signoff.csv`` and passes. The own layout checks pass: insertion 2.767 ns, skew
0.398 ns, clock slew 0.142 ns at slow; hold buffers 2.19% of cell area; utilization 0.6217;
TopMetal2 spacing. Sign-off's IR drop is 0.423% (5.07 mV) at 60.95 mW. The own simulations on
R1's routed netlist pass (``sim-checks``, 2,478 s): 8 scan chains traced and flushed, the full
MBIST through the TAP done in 20,495 cycles with no fail bit, bank 9's planted fault read back,
and tracking the highest mode power at 70.07 mW. Release 1.0 is not made: R1 fails on two
antenna nets.

The two antenna nets
--------------------

The ECO runs three antenna rounds (check, ``repair_antennas``, diodes placed beside their pins,
ECO route). R1's rounds found 42, then 4, then 2 violating nets, and the same two nets
(``net21235`` and ``eco_split_36825459``) broke the rule after the second and the third round,
each round adding a diode for each; run I's ECO had cleared every net in two rounds. The
routed ``net21235`` shows the cause: its driver is at (396, 790) and six of its loads at
y = 1,251 to 1,278, and the detailed router takes it up the 20 um channel between the first two
macro columns (x = 507 to 527) as one Metal2 wire from y = 828 to y = 1,253, which lands on
``_76299_/A2``. The diodes stand beside that gate, but the router joins them to the net on
Metal3, so at Metal2 the gate still sees the whole wire (ratio 358.69 against 200). More
diodes do not help such a net.

The ECO now gives a net that is still violated in its third antenna round a buffer with a large
input (``sg13g2_buf_16``, 1.45 um2 of gate against 0.24 um2) beside the failing gate; the buffer
takes the net's inputs within 50 um of that gate, so the long wire ends on the buffer's input at
about a sixth of the ratio, and a fourth round follows. Trial ant2 ran the ECO with this change
on R1's ``6_final``: it repeated R1's rounds (42, 4 and 2 violating nets), put
``antenna_buffer_1*`` on ``net21235`` beside ``_76299_/A2`` (three inputs) and
``antenna_buffer_2*`` on ``eco_split_36825459`` beside bank 8's ``din_q[0]`` register (one
input), and the check after the reroute found 0 net and 0 pin violations. The trial then
stopped at the final placement check (DPL-0033, two overlaps): ``insert_buffer`` had left the
buffers over their neighbours. The buffers are now legalised with every other cell held; a
harness on R1's final database (fillers removed, global route stubbed) moved them 5.5 um at most
and the placement check passed. The ECO with both changes has not run end to end, and the
timing of the two buffered nets after the ECO was not read.

Repeatability
-------------

R1 and run I are built from the same sources. Synthesis, floorplan, placement, the scan stage
and the trunk give identical files (``3_place.odb``, ``3_scan.odb`` and ``4_1_trunk.odb`` are
byte for byte the same), but the tree stage's database ``4_2_tree.odb`` differs, and from the
group balancing on the figures part: the latest group mean is 2.476 ns in run I and 2.475 ns in
R1, run I adds 351 delay buffers and R1 350, and everything downstream follows (6_final setup
-0.385 ns in run I, -0.417 ns in R1; after the ECO +0.284 ns and +0.331 ns). A release run at
``824f7f1`` is therefore not a replay of the closing run, and its pass is not implied by run
I's.

The cause: the tree stage's slew repair sorted the clock nets to split with ``lsort -unique``
on their database handles, which are SWIG pointer strings whose order follows memory
addresses, and the tree's register lists were sorted the same way. Two runs of the tree stage
from R1's trunk (``FLOW_THREADS=2``, trials det2a and det2b) named and placed their clock
repeaters in different orders (52 lines of the sorted cell and net lists differ). Sorted by
name (commit ``da41734``), two more such runs (det3a and det3b) give identical cell and net
lists and identical logs: 354 delay buffers, registers at 2.390 to 2.774 ns, skew 0.384 ns at
the tree stage.

What R1 did not cover
---------------------

* R1's GDS has no density fill, since the fill stage landed after ``824f7f1`` (run record
  *Density fill*); sign-off's DRC did not check density in R1.
* A release of over 10,000 cells leaves the kit's extra DRC rules out (sign-off's note); run I
  ran them.
