Region guide trial
==================

Trial G1: ``make place cts PLACE_REGION_GUIDES=1`` into a build folder of its own, from the
synthesis and floorplan of release run R2 (commit ``7910264``, the same netlist and outline),
with eight threads and the tree stage's scripts of ``7910264``, so that it compares with R2
stage for stage. It asks whether the lanes and the tracker should be kept where the
architecture's floorplan plan puts them, each lane at its channel's mouth and the tracker beside
the state RAM, instead of where the timing-driven placer leaves them. It is judged at placement
and at the tree stage against R2's own stages, by wire length, timing and the gated trees. A
second run with the committed scripts gave a placement database byte for byte equal to the
first.

How the guides work
-------------------

Synthesis flattens the design, so only registers keep their unit's name. ``flow/unit_members.py``
gives every combinational cell the unit whose registers its cone feeds (walked backwards from
each unit register through combinational cells; a cell that feeds two units stays free): 13,701
cells and 183,693 um2 for lane 0, 13,715 and 183,674 um2 for lane 1, 15,155 and 211,817 um2 for
the tracker, 6 cells shared. ``flow/unit_regions.tcl`` then spreads each unit's cells over its
box after the placer's initial (quadratic) placement, in the order of their quadratic positions,
and the Nesterov placement starts from there:

.. list-table::
   :header-rows: 1

   * - unit
     - box, um (die)
     - why
   * - lane 0
     - 1,400 to 2,270 x 1,160 to 1,520
     - east of the field round channel A's mouth (1,227 to 1,327)
   * - lane 1
     - 1,400 to 2,000 x 640 to 1,120
     - round channel B's mouth (736 to 835), clear of the east edge's pins
   * - tracker
     - 600 to 1,700 x 20 to 450
     - under the state RAM, whose pins face south

The placer's own fences (``dbRegion`` with ``dbGroup``) were tried first. Global placement
diverged (``GPL-0305``, invalid step length) with each region's overflow standing still: the
placer counted every macro of the die as fixed area inside each region (1,203,938 um2 against a
region of 335,426 um2, a utilization of -30%), and it takes an L-shaped region as its bounding
box. The guides are therefore no fences, and the later stages' buffers may stand anywhere.

Figures
-------

Slow corner, flow SDC. The placement figures have ideal clocks, the tree stage figures are the
tree stage's own report (placement estimate, Metal4 clock wires) after its repair.

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (free placement)
     - G1 (region guides)
   * - legalized wire length at placement (HPWL)
     - 2,631,646 um
     - 2,802,387 um (+6.5%)
   * - setup at placement
     - +0.287 ns
     - +0.100 ns, a tracker path from ``pass_count`` to the envelope discriminator with a
       0.136 pF net across the south strip
   * - trunk to the lanes' main gates (``segment lanes``)
     - 3 buffers over 1,187 um
     - 7 buffers over 2,974 um; the tracker, east and MBIST segments hang from its end and
       run 1,710 to 1,792 um back
   * - ``core_clk`` registers at the tree stage
     - 2.390 to 2.774 ns (skew 0.384 ns)
     - 3.279 to 3.639 ns (skew 0.359 ns), over the 3.0 ns limit
   * - setup / hold (fast) at the tree stage
     - +0.132 / +0.033 ns
     - +0.100 / +0.007 ns
   * - hold buffers
     - 2.02% of cell area
     - 2.49%
   * - lane 1 main gate group
     - 761 registers over 853 x 748 um, 1.145 ns below the gate
     - 589 registers over 883 x 374 um, 1.129 ns below the gate

Both placements are drawn in the run's pictures with every combinational cell in its unit's
colour (``scripts/layout_boxes.py`` with the member list): R2's in ``runs/7_final.png``
(lane 0 dark blue, lane 1 light blue, tracker orange), G1's in
``runs/region_guide_place.png``. In R2 the placer keeps each unit in one or two blocks: lane 1
in the north-east beside channel A's mouth, lane 0 in the south strip under bank 12 and the
state RAM, near the clock root, and the tracker in two blocks in the middle and the south-east.
The south strip (about 0.45 mm2 clear of macros) has to hold logic of some unit, since the
three units need 1.39 mm2 at the target density of 0.6 and the east of the field offers 1.35
mm2. With the guides the tracker takes the strip, stretched 1,100 um along it, and its paths
lose 0.19 ns; lane 1 lands at channel B's mouth and lane 0 at channel A's.

Reading
-------

The guided placement is worse on every figure that the issue's question names: wire length
+6.5%, setup at placement 0.19 ns less, and at the tree stage an insertion delay of 3.64 ns
that fails the limit. Part of the tree stage's loss belongs to the trunk plan
(``flow/clock_trunk.py``), which routes the tracker, east and MBIST segments on from the lanes'
segment and so suits the free placement; a trunk planned for the guided placement was not
built, so the tree stage figure of G1 does not isolate the placement's own cost. The placement
figures alone (wire length and setup) already favour the free placement, so the flow keeps it.
The guides stay in the flow as a trial switch (``PLACE_REGION_GUIDES=1``, off by default).

What the free placement costs: the lanes and the tracker get gate copies in four to five tap
regions each, and their main gated trees take 1.09 to 1.15 ns from the gate's clock pin to the latest
register at the tree stage, over spans of 800 to 885 um: 0.43 to 0.44 ns for the gate and its
buffer and 0.65 to 0.71 ns for the tree below, within the specification's 0.45 and 0.80 ns. These trees do not set the
insertion delay at the tree stage or on R2's final extraction: the latest registers sat below
MBIST's south-west gate copy, whose two clusters got a gate copy each in release run R3 and
lost them again (run record *Tree stage budget*), and the skew stays within its 0.45 ns share.
