Notchback-DDT integration notes
===============================

Notchback-DDT is the delay-Doppler path tracker of the survey receiver. It takes the OFDM
demodulator's channel estimates on the pilot stream, tracks eight paths and sends their state
on the report stream. Software configures it over AHB-Lite, and production test reaches its
scan chains and memory BIST through an IEEE 1149.1 TAP. It is delivered as one flat hard
block, ``notchback_ddt``, in IHP SG13G2 with its fourteen SRAM macros inside. The block is
meant to sit on the east side of the demodulator. The pilot stream comes in on the west edge,
the report stream and the AHB-Lite slave face the system on the east edge, and the test pins
and the core and fabric resets are on the south edge.

The outline is fixed by *Notchback-DDT specification*, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - die
     - 2,291.52 x 1,538.46 um (3.53 mm2)
   * - core
     - 2,271.36 x 1,515.78 um, 401 rows of 3.78 um and 4,732 sites of 0.48 um
   * - margins, die to core
     - 10.08 um east and west, 11.34 um north and south

Coordinates in these notes are in um from the lower left corner of the die.

Pins
----

The signal pins sit on the die edge, on Metal3 on the west and east edges and on Metal2 on the
south edge. The north edge has none. The table below is generated from the final database, and
its feed points are those of sign-off's IR analysis.

.. include:: pins.rst

The port budgets are those of *Notchback-DDT interface*, section Ports. They assume drivers of
``sg13g2_buf_4`` on the inputs and ``sg13g2_buf_8`` on the clock pins, and loads of 10 fF on
the pilot stream, 30 fF on the report stream and AHB-Lite, and 50 fF on the other outputs. The
pilot budget of 3.3 ns assumes that the demodulator's registers sit next to the west edge.
Inside the block, signals route on Metal2 to Metal5, and the supply grid takes TopMetal1 and
TopMetal2 across the whole core, so no chip-level routing over the block is planned.

Clocks
------

Each clock has one root pin, and the three are asynchronous to each other in function. In
shift and capture the tester drives ``core_clk`` and ``fabric_clk`` from one 25 MHz source, so
the chip must bring that source to both pins with the same delay. ``tck`` keeps its 50 ns
period in every mode. Every symbol boundary waits for the register copy, which only a fabric
reset skips, so ``fabric_clk`` must run while the pilot stream runs.

The port budgets count from the clock's arrival at the block's registers, not from the clock
pin. Each stand-alone SDC names the register it counts from, the one nearest the mean arrival.
The registers on the other side of a port (the demodulator's on the pilot stream, the report
consumer's and the bus master's) should therefore be clocked level with that register. To the
chip's clock tree, the block's clock pin is a sink with the mean insertion delay below behind
it. If the chip balanced its tree to the pin alone, the block's registers would sit one
insertion delay later than the demodulator's, and that would cost the output budgets as much
and eat the hold margin of the inputs, whose minimum external delay is 0. ``fabric_clk`` is
built to the mean insertion delay of ``core_clk``, so the two stay level in shift and capture.

The figures are measured on the extracted layout at every clock sink, register and macro clock
pins alike (``make layout-checks``). The limits of *Notchback-DDT specification*, section Clock
tree, are 3.0 ns for the latest ``core_clk`` sink and 0.6 ns of skew at the slow corner. The
figures are those of the release run of 1.1 (release run R4 of the run record *Release 1.1*,
ECO database), where insertion (2.736 ns, at bank 6's read-data registers) and skew (0.366 ns)
meet their limits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Clock
     - Entry
     - Period
     - Mean insertion, slow
     - Mean insertion, fast
     - Latest sink, slow
   * - ``core_clk``
     - west edge, at the south end
     - 8.333 ns, 40 ns in shift and capture
     - 2.501 ns
     - 1.099 ns
     - 2.736 ns
   * - ``fabric_clk``
     - east edge
     - 20 ns, 40 ns in shift and capture
     - 2.520 ns
     - 1.087 ns
     - 2.546 ns
   * - ``tck``
     - south edge
     - 50 ns
     - 0.899 ns
     - 0.391 ns
     - 0.978 ns

Resets
------

Each domain has its own active-low reset, and a reset of one domain alone leaves the others
running. The behaviour at the ports and the minimum lengths are given in *Notchback-DDT
interface*, section Resets. For the chip they mean the following.

* ``core_rst_n`` can be asserted and released at any time, for at least four ``core_clk``
  cycles. The core leaves reset two ``core_clk`` edges after the release. A core reset cuts an
  unfinished report packet, so the report consumer should be reset with it or discard a packet
  that ends without ``rpt_tlast``. Every path is unseeded afterwards, and software must seed
  the paths again.
* ``fabric_rst_n`` should be the bus reset of the AHB-Lite segment. It must be held for at
  least two ``fabric_clk`` cycles and released synchronously to ``fabric_clk``, because the
  slave has no synchronizer and takes the first transfer after the release. The block cannot
  check this, so the chip's reset generator must guarantee it. After a fabric reset the next
  copy brings ``CONTROL`` = 0, so every path stops reporting but stays seeded.
* ``tap_trst_n`` must be held for at least one ``tck`` cycle and released while TMS is high.
  Test mode and reset hold (``SCAN_CFG``) are undefined at power-up and switch the core and
  fabric resets, and ``SCAN_CFG`` may change only while both of those domains are held in reset
  or their clocks are stopped. At power-up the TAP must therefore be reset first, by
  ``tap_trst_n`` or by five ``tck`` cycles with TMS high, while ``core_rst_n`` and
  ``fabric_rst_n`` are still asserted. The order of the two functional releases is free.

Power
-----

The block has one supply pair, VDD (1.2 V nominal, 1.08 V at the slow corner and 1.32 V at
the fast corner) and VSS. The macros' array supply joins VDD inside the block. Each rail is fed
at six feed points on TopMetal2 (see the feed point table in section Pins), three on the south
edge and three on the north edge, at one sixth, one half and five sixths of the core width.
Each edge has one 10 um bar per rail, 5 um apart. In the LEF abstract each feed point is a
square as tall as the bar under it.

The specification holds the block's static IR drop within 2% per rail at 1.25 times the power
of its highest mode, measured from these feed points inward (*Notchback-DDT specification*,
section Power grid). The drop of the chip's grid up to the feed points comes on top, so the
chip must budget its own share separately.

The figures below are the power of each mode on the routed netlist at the typical corner, with
the activity of a gate-level simulation and the SRAMs' access energy from Liberty (``make
sim-checks``, mode power). The current per rail is the power over 1.2 V. On average each feed
point carries a sixth of it. The figures are those of the release run of 1.1 (release run R4 of
the run record *Release 1.1*).

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Mode
     - Activity
     - Power, mW
     - Current per rail, mA
   * - tracking
     - the workload at 120 MHz
     - 69.67
     - 58.1
   * - MBIST
     - a round of four macros at 120 MHz, datapath held
     - 64.31
     - 53.6
   * - scan shift
     - every chain shifting at 25 MHz
     - 31.52
     - 26.3

Test
----

Scan and MBIST are both set up and read through the TAP (*Notchback-DDT interface*, sections
TAP and Scan). The TAP sequences come as SVF files for the tester in ``handoff/tap/``. They are
generated from the TAP register map by ``scripts/gen_tap_svf.py``, and the gate-level benches
of ``make sim-checks`` play them on the routed netlist. Each file begins with its conditions and
the meaning of its compared bits.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Sequence
   * - ``scan_setup.svf``
     - TAP reset, IDCODE check, ``SCAN_CFG`` = ``2'b01`` (test mode on, reset hold off) and its
       read-back. It ends in Run-Test/Idle with ``SCAN_CFG`` selected.
   * - ``scan_exit.svf``
     - ``SCAN_CFG`` = ``2'b00`` and its read-back, then Test-Logic-Reset through TMS.
   * - ``mbist.svf``
     - TAP reset, IDCODE check, start over all four rounds, a wait of 4,099 ``tck`` cycles
       (204.9 us), then done, busy and the fourteen fail bits checked. The cycle count is read
       but not compared.

The scan chains are described by a chain file that ``scripts/write_scan_chains.py`` writes
from the final database, by tracing every chain from its ``scan_in`` port to its ``scan_out``
port (``make sim-checks``, in ``sim_checks/scan_chains.txt`` of the build folder). For each of
the eight chains it gives the ports, the length, the segments on each clock tree, and every
flop, buffer and lockup latch in shift order from ``scan_in``.

Lines that begin with ``#`` are comments, and the first names the generator and the database.
Each chain is a block from its ``chain`` line to its ``end`` line: the chain line, then the
chain's segments, then every cell on the path in scan order from ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Content
   * - ``chain NAME SCAN_IN SCAN_OUT length N lockups L buffers B segments S``
     - chain name and ports, with its counts of scan flops, lockup latches, buffers and segments
   * - ``segment K TREE first P last Q length N``
     - the K-th run of flops on one clock tree (``core_clk``, ``fabric_clk`` or ``tck``), from
       flop position P to Q
   * - ``flop INSTANCE TREE``
     - a scan flop and the clock tree at its CLK pin
   * - ``buffer INSTANCE CELL``
     - a buffer or delay cell on the scan path (hold buffer, repair buffer, ``scan_out`` driver)
   * - ``lockup INSTANCE FROM TO``
     - a lockup latch, clocked by the tree FROM of the flop before it, where the chain passes to
       the tree TO
   * - ``end NAME``
     - end of the chain

Flop positions count from 0 at ``scan_in``. A lockup latch passes its bit in the low phase of
the same cycle, so a chain of N flops shifts in N cycles, and the flop at position p reaches
``scan_out`` after N - 1 - p shift cycles. The ``chain``, ``flop`` and ``lockup`` lines keep the
format of the file that the scan stitch stage writes after placement, so a reader that takes the
length from the sixth field of the chain line reads both files.

A scan test runs as follows.

1. Stop ``core_clk`` and ``fabric_clk``, or hold both domains in reset, and play
   ``scan_setup.svf``.
2. Drive ``core_clk`` and ``fabric_clk`` from one 25 MHz source, shift with ``scan_en`` = 1 and
   capture with ``scan_en`` = 0, following the chain file. The TAP flops are not on a chain, so
   the setting holds while the chains shift. Keep TMS low or ``tck`` stopped, because five
   ``tck`` cycles with TMS high reset the TAP and with it test mode.
3. Stop the clocks again and play ``scan_exit.svf``. Then reset the core and fabric domains,
   since their flops still hold the last pattern.

For MBIST, ``core_clk`` must run at 120 MHz with ``core_rst_n`` released and ``SCAN_CFG`` = 0.
``mbist.svf`` then tests all fourteen macros in 20,495 ``core_clk`` cycles, about 171 us. A
start holds the datapath first, so the demodulator sees ``pil_ready`` low for the whole run.
After the run the datapath restarts as after a core reset, and software must seed the paths
again.

Hand-off views
--------------

``make views`` writes the views from the final database and its extraction, and ``make
signoff`` ends with it. Every view comes from that one database. *Notchback-DDT hand-off
views*, which is written beside them, lists each file with its size, the reference pins of the
constraints and the results of the checks on the views.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files
     - Content
   * - GDS
     - ``notchback_ddt.gds``
     - layout with filler cells and density fill (Activ, Metal1 to Metal5, TopMetal1 and
       TopMetal2 on the filler datatype 22, in the top cell), as DRC and LVS read it
   * - netlist
     - ``notchback_ddt.v``
     - routed netlist with the scan chains and lockup latches, without physical-only cells but
       with the antenna diodes, whose pins the SPEF connects
   * -
     - ``notchback_ddt_pwr.v``
     - the same with VDD and VSS pins, every cell but the fillers, for LVS
   * - LEF
     - ``notchback_ddt.lef``
     - abstract with the signal pins, six TopMetal2 feed points per rail, and Metal1 to
       TopMetal2 obstructed over the whole die (the density fill covers it) with every pin
       cut out
   * - Liberty
     - ``notchback_ddt_<mode>_<corner>.lib``
     - timing model of the extracted layout for func, shift, capture and tap at the slow and
       the fast corner
   * - SPEF
     - ``notchback_ddt_<corner>.spef``
     - extracted parasitics at the slow, typical and fast corners
   * - SDC
     - ``notchback_ddt_<mode>.sdc``
     - stand-alone constraints for func, shift, capture, mbist and tap

The corners are those of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Corner
     - Liberty
     - SPEF
   * - slow
     - 1.08 V, 125 C
     - wire capacitance x 1.12
   * - fast
     - 1.32 V, -40 C for the standard cells, -55 C for the SRAM macros
     - wire capacitance x 0.88
   * - typical
     -
     - the extraction as written, for power

Each Liberty model is written by ``write_timing_model`` with only its own corner loaded and
propagated clocks, so its arcs count from the block's clock pins and already contain the
block's insertion delay. The clock pins' driving cells are left out of the models, and the
chip's own drivers count instead. The mbist mode has an SDC but no model, since the chip times
the block's ports in func, shift, capture and tap.

The SDC files give the port budgets as plain numbers. Each counts from the clock's arrival at
one register's clock pin (``-reference_pin``), and the case analysis of each mode sits on the
test-mode and MBIST-enable registers. Those are inner pins, so the files must be read with the
routed netlist and cannot be read with the Liberty models alone. Every file was read back in
plain OpenSTA on the routed netlist, and its port delays equal those of the mode's constraints.

Open items
----------

The following questions are open for integration.

* In the LEF abstract the inner bar on each edge, VDD on the south edge and VSS on the north
  edge, is walled in on TopMetal2 by the other rail's outer bar towards the die edge and by the
  other rail's first strap towards the core. Half of the feed points (the three inner ones of
  each rail) may therefore be unreachable from chip-level TopMetal2 routing unless the chip
  brings its own via scheme to them. How the chip reaches them is open, and so is the IR drop
  if only the outer three feed points of each rail are connected, because sign-off feeds all
  six.
* ``write_timing_model`` ignores ``set_timing_derate``, so the Liberty models carry no OCV
  derate. The block's own sign-off applies 0.95 early and 1.05 late. The chip must apply its
  own derate to the block's arcs, and which derate it uses there is to be agreed.
* The fast corner is -40 C for the standard cells and -55 C for the SRAM macros, the
  temperatures of the kit's fast models at 1.32 V. The fast Liberty models and the block's
  sign-off mix the two, as *Notchback-DDT specification*, section Modes, states. The chip must
  decide whether its fast corner accepts that.
* The GDS carries density fill on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2
  (``flow/fill.py``, run record *Density fill*). The fill is not in the routed database, so the
  extraction behind the SPEF and the Liberty models has no fill capacitance; fill stands 0.5 um
  from drawn metal on Metal1 to Metal5 (0.45 um on Metal3) and 3.05 um on the top metals. Its
  effect on the block's slack was not measured. The block covers every routing layer with fill,
  so the abstract obstructs each of them over the whole die and the chip cannot route over the
  block. Activ's global density stands 0.45 points over its 35% minimum on R4's layout (35.45%).
