Density fill
============

Run I's GDS had filler cells in every row but no density fill, and sign-off's DRC left the
density rules out (its note). The kit's density deck, run on that GDS as a probe, found every
layer but GatPoly under its minimum global density (*Closing run I*, What was not run). This
record covers the fill stage that closes that gap and the trials that chose it. Every trial
reads run I's ``7_final.gds`` (commit ``26ccd72``) and writes into a folder of its own; none of
them changes the database, so run I's timing, clock and electrical figures stand.

The fill stage
--------------

``flow/fill.py`` (KLayout, Python) adds the fill to the streamed layout as flat shapes on the
kit's filler datatype (22) in the top cell, as sign-off allows: fill in the design's top cell,
and no device layer over a cell. ``flow/gds.sh`` runs it for the ECO's GDS (``FILL=1``) and
keeps the streamed GDS beside it as ``7_final_nofill.gds``; the stage's figures go to
``7_final_fill.txt``. The sign-off configuration now sets ``density = true``, so sign-off's DRC
runs the kit's density rules on the filled GDS. The LEF abstract obstructs Metal1 to TopMetal2
over the whole die, with every pin cut out, since the fill covers the block on each of those
layers and the database does not hold it.

Trials
------

fill1: squares on fixed grids at the kit's default distances
   Activ 3.4 um squares at a 5.0 um pitch; metal squares of 3.5 um and 1.0 um at 1.5 um (Metal1,
   Metal2) and 2.0 um (Metal3 to Metal5) from drawn metal; TopMetal 5 x 10 um. Added fill as a
   share of the die: Activ 1.13%, then (after a first Activ change) Metal1 8.07%, Metal2
   12.18%, Metal3 10.43%, Metal4 28.80%, Metal5 41.48%, TopMetal1 41.51%, TopMetal2 39.54%.
   With run I's drawn densities this leaves Activ at about 34.4% and Metal2 and Metal3 at
   about 29.7% and 32.8%, under the 35% minimum.

   The cause, read on a 150 x 150 um window of standard cells (x 1700, y 700): Metal2 there
   is 10.3% drawn in 9,619 shapes, mostly via pads and stubs 0.2 um wide, so the free area
   that can take a 1 um wide shape is 39.5% of the window, but squares on a fixed grid filled
   only 10.4% of it. The fragments between pads are too short for a grid's squares.

   Activ fill is allowed only outside every cell instance, which leaves the die margin, the
   macro halos and the channels. 3.4 um squares at 5.0 um fill 46% of such an area at best;
   the kit's rules allow 5.0 um squares at 0.42 um space (Activ:filler a, b).

fill2: mesh fill on the metals, three Activ passes
   Metal1 to Metal5: the free area, 0.5 um from drawn metal (0.45 um on Metal3), cut by a
   fixed mesh of 4.0 um squares at a 4.5 um pitch (3.0 um at 4.0 and 4.5 um on Metal4 and
   Metal5, which are freer, to stay under the 60% and 75% maximum densities), and every part
   narrower than the 1.0 um minimum width taken off. On the same window this fills 27.3% on
   Metal2 against 10.4%. Activ: squares of 5.0, 2.5 and 1.0 um in three passes at 0.5 um
   space. The stage took 1,131 s with six workers beside the release run.

   Added fill: Activ 2.17%, Metal1 17.03%, Metal2 24.24%, Metal3 18.76%, Metal4 28.68%,
   Metal5 29.60%, TopMetal1 41.51%, TopMetal2 39.54% of the die.

   The kit's density deck (four threads, 656 s) on fill2's GDS gives no marker, global and
   800 um windows alike::

      Activ      Density % = 35.45%  [Min = 35.00%,  Max = 55.00%]
      GatPoly    Density % = 22.33%  [Min = 15.00%]
      Metal1     Density % = 45.10%  [Min = 35.00%,  Max = 60.00%]
      Metal2     Density % = 41.73%  [Min = 35.00%,  Max = 60.00%]
      Metal3     Density % = 41.14%  [Min = 35.00%,  Max = 60.00%]
      Metal4     Density % = 46.30%  [Min = 35.00%,  Max = 60.00%]
      Metal5     Density % = 42.41%  [Min = 35.00%,  Max = 60.00%]
      TopMetal1  Density % = 47.16%  [Min = 25.00%,  Max = 70.00%]
      TopMetal2  Density % = 47.79%  [Min = 25.00%,  Max = 70.00%]

   Activ passes its minimum by 0.45 points only: the cells' own Activ sets it, and fill can go
   only where no cell stands.

Sign-off on fill2
-----------------

``signoff run --only drc,lvs`` with ``density = true`` on fill2's GDS and run I's database
(trial folder of its own, extra rules included, as on every run that is not a release)::

    PASS  lvs          11 of 11 items passed, 1476 s
    FAIL  drc          3 of 11 items passed, 5382 s
            fail rule/M2Fil.a1: 974 of 'Min. Metal2:filler width = 1.00'
            fail rule/M2Fil.b: 529 of 'Min. Metal2:filler space = 0.42'
            fail rule/M3Fil.a1: 208, M3Fil.b: 134, M4Fil.a1: 51, M4Fil.b: 16,
            M5Fil.a1: 11, M5Fil.b: 1

The density rules pass inside sign-off too, and Activ, Metal1 and the top metals have no
marker. The mesh pieces broke the extra rules' width and space, which are Euclidean: the
opening keeps every part 1.0 um wide along x and y, but a diagonal neck between two parts of
one piece, or two pieces whose corners touch, is narrower. A KLayout width and space check of
the filler layers alone (a probe, outside sign-off) gives exactly sign-off's counts on fill2's
GDS.

fill5: pieces that break the width or space dropped
   Each piece with a width under 1.0 um or a space under 0.42 um to another is dropped
   (Metal2 loses 1,374 of 105,084 pieces, 0.2 points of density; Metal3 355). The same probe
   then counts no width or space error on any filler layer. Two more runs of the final script
   give the same fill shape for shape: fill3 (48 stripes, four workers) and fill4 (48 stripes,
   six workers) against fill2 (24 stripes, six workers), by a per-layer XOR. The stage took
   357 s with eight workers; the SRAM macros' own shapes are no longer read on the layers over
   which each macro is kept clear, which took the slowest stripe from 96 s to 30 s.

   Sign-off's DRC on fill5's GDS (``signoff run --only drc``, density included)::

       PASS  drc          3 of 3 items passed, 4697 s
               note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist,
               RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
       SIGNOFF PARTIAL notchback_ddt (not signed off): 1 passed; ...

   Its items: the GDS holds every shape and cell of the database, and the deck "ran 862
   KLayout rules, density" with no marker: the main and extra rules and the density rules. LVS was not run
   again on fill5; it passed on fill2, whose fill differs from fill5's only by the dropped
   pieces.

The stage on release run R1's layout
------------------------------------

``flow/gds.sh`` with ``FILL=1`` on a copy of R1's build folder (trial gds1) streamed and filled
R1's ``7_final`` in 313 s of fill with eight workers. The kit's density deck finds no marker:
Activ 35.45%, Metal1 45.10%, Metal2 41.57%, Metal3 41.03%, Metal4 46.37%, Metal5 42.35%,
TopMetal1 47.16%, TopMetal2 47.79%; the width and space probe counts no error.

What this leaves open
---------------------

* The fill is not in the routed database, so the extraction that sign-off's timing reads has
  no fill capacitance. Fill stands 0.5 um from drawn metal (0.45 um on Metal3) on Metal1 to
  Metal5; its effect on run I's slack (setup +0.284 ns, hold +0.024 ns) was not measured.
* Activ's global density has 0.45 points of margin over its minimum.
