Notchback-DDT integration notes
===============================

Notchback-DDT is one flat hard block, ``notchback_ddt``, placed beside the OFDM demodulator on
its east side. The pilot stream comes in on the west edge, the report stream and the AHB-Lite
slave face the system on the east edge, and test reaches the TAP and scan ports on the south
edge. The core is a 3:2 rectangle of 2,271.36 x 1,515.78 um, sized from the synthesis of the
frozen RTL, and the die with its margins is 2,291.52 x 1,538.46 um (*Notchback-DDT specification*, section
Floorplan).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Port
     - Frequency
     - Source
     - Entry and notes
   * - ``core_clk``
     - 120 MHz
     - the demodulator's clock root
     - southwest corner. Insertion delay at most 3.0 ns and skew at most 0.6 ns at the port
       registers, to match the demodulator's launch timing.
   * - ``fabric_clk``
     - 50 MHz
     - the system bus clock
     - east edge, asynchronous to ``core_clk``
   * - ``tck``
     - 20 MHz
     - the test access controller
     - south edge, asynchronous to both, 50 ns in every mode

In shift and capture the tester drives ``core_clk`` and ``fabric_clk`` from one 25 MHz source.
The clock drivers are assumed to be ``sg13g2_buf_8``.

Resets
------

Each domain has its own active-low reset, and each may be asserted alone. The rules at the
ports and the minimum lengths are given in *Notchback-DDT interface*, section Resets. For
integration they come to the following.

* ``core_rst_n`` may be asserted and released at any time, for at least four ``core_clk``
  cycles. A core reset cuts an unfinished report packet, so the report consumer should be
  reset with it or discard a packet that ends without ``rpt_tlast``.
* ``fabric_rst_n`` should be the bus reset of the AHB-Lite segment. It must be held for at
  least two ``fabric_clk`` cycles and released synchronously to ``fabric_clk``, because the
  slave has no synchronizer and must take the first transfer after the release.
* ``tap_trst_n`` must be released with TMS high and held for at least one ``tck`` cycle. It
  must be asserted at power-up, or five ``tck`` cycles with TMS high given instead, so that test
  mode is off before the block is used.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Pins
     - Count
   * - west
     - ``pil_valid``, ``pil_first``, ``pil_i[15:0]``, ``pil_q[15:0]``, ``pil_bin[8:0]``,
       ``pil_ready``, with ``core_clk`` at the south end
     - 45
   * - east, middle third
     - ``rpt_*`` (35), ``ahb_*`` (93), ``fabric_clk``
     - 129
   * - south
     - ``tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, with ``core_rst_n`` at the west end
       and ``fabric_rst_n`` at the east end
     - 25
   * - north
     - none
     - 0

The port budgets are those of *Notchback-DDT interface*, section Ports. They assume drivers of
``sg13g2_buf_4`` and loads of 10 fF on the pilot stream, 30 fF on the report stream and AHB-Lite,
and 50 fF on the TAP, scan, clock and reset pins. The pilot budget of 3.3 ns assumes that the
demodulator's registers sit next to the west edge. Signals route on Metal1 to Metal5. The block's
grid uses TopMetal1 and TopMetal2 across the whole core, so no chip-level routing over the block
is planned.

Power
-----

The block has one supply pair, VDD (1.2 V nominal, 1.08 V at the slow corner) and VSS. The
macros' array supply joins VDD inside the block. Each rail is fed at six TopMetal2 feed points
on bars along the north and south core edges, three on each edge at one sixth, one half and five
sixths of the core width from its west edge.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Core width
     - W / 6
     - W / 2
     - 5 W / 6
   * - 2,271.36 um
     - 378.56 um
     - 1,135.68 um
     - 1,892.80 um

The block's static IR drop is held within 2% per rail at 1.25 times its highest mode power,
measured from these feed points inward. The drop of the chip grid up to the feed points adds to
it, so the chip must budget its own share separately. On the routed block of the first full
pass, tracking draws most: 59.84 mW at the typical corner (``make sim-checks``, with the SRAMs'
access energy counted from Liberty), about 50 mA per rail, against 48.89 mW in MBIST and
27.50 mW in shift. Sign-off's own power run gives 51.46 mW on its workload window, and a static
drop of 0.44% at that power (run record *First full pass*).

Test
----

Production test reaches the block through the TAP (*Notchback-DDT interface*, section TAP).
Scan uses eight chains with test mode set through SCAN_CFG. MBIST tests all fourteen macros in
20,495 ``core_clk`` cycles, about 171 us at 120 MHz, and reports a fail bit per macro.

Hand-off views
--------------

None of the hand-off views exists yet. They come with the routed database, from which ``make``
builds them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - layout of the routed block
   * - LEF
     - abstract with pins, blockages and the TopMetal2 feed points
   * - Liberty
     - timing model at the slow (1.08 V, 125 C) and fast (1.32 V, -55 C) corners
   * - netlist
     - Verilog netlist of the routed block, with scan chains and lockup latches
   * - SPEF
     - extracted parasitics per corner
   * - SDC
     - constraints per mode (func, shift, capture, mbist, tap)
   * - scan chain definition
     - order and length of the eight chains, with their scan inputs and outputs
   * - TAP sequences
     - the sequences of *Notchback-DDT interface*, section TAP sequences, as files for the
       tester
