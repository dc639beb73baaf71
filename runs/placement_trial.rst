Placement at full size
======================

Run: ``make place`` (own stages: floorplan by query, power grid, scan flops swapped in before
the grid, timing-driven global placement, ``repair_design``, detailed placement), slow corner
with both corners loaded, 5% derates and the SDC's uncertainty, ideal clocks.

Timing-driven placement decided the run. Without it the core clock missed by 11.2 ns, because
tracker paths wandered about 700 um through chains of weak repair buffers. With it the core
clock has +0.753 ns of slack at its worst path (lane MAC control into the Doppler accumulator),
for about 2.5 minutes more run time.

The SRAM read path into the read-data registers has +1.033 ns: 6.717 ns of clock-to-output with
the late derate, 0.333 ns of setup and 0.25 ns of uncertainty, with the 416 read-data registers
fixed in two rows at the DOUT pins. That leaves about 1 ns for the early macro clock tap that
the clock tree stage will add.

The first run also showed one failing endpoint (-1.799 ns): the ``fabric_rst_n`` port into the
core's synchronizer of the fabric reset. The port's 9 ns budget on ``fabric_clk`` cannot meet
the 8.333 ns bound between the fabric and core clocks. The SDC now bounds that path by one fabric
period, since the core only needs to see the reset in time to end a copy.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - before
     - after
   * - core_clk worst setup
     - -11.2 ns (not timing driven)
     - +0.753 ns
   * - SRAM read into read-data registers
     - 
     - +1.033 ns
   * - fabric_rst_n into the core synchronizer
     - -1.799 ns
     - met (own bound); worst setup overall +0.768 ns

Open after this run: 17 maximum-slew misses (``scan_en`` into nine clock-gate test enables,
2.6 to 2.96 ns against 2.51 ns, and bank 12's data pins), which the clock tree and repair stages
must clear; fast-corner hold (-0.76 ns before the clock tree); and routing. A trial global route
outside the flow gave 86 overflows at the east end of channel B and on nets crossing the macro
field. The SRAMs' Metal4 obstructions block Metal5 over them for the global router, so the
plan's signal capacity over the macros does not exist yet.
