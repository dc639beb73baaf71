Notchback-DDT interface
=======================

Notchback-DDT has five interfaces in three clock domains. Channel estimates come in on the
pilot stream and path reports leave on the report stream, both in the core domain at 120 MHz.
Software configures the tracker through an AHB-Lite slave at 50 MHz, and test equipment reaches
scan setup and memory BIST through an IEEE 1149.1 TAP at 20 MHz. The scan ports serve only
production test. The arithmetic behind the reports is specified in *Notchback-DDT
specification*.

Ports
-----

The budget is the external delay that the specification allows at the port, taken from the
clock edge named in the clock column. In shift and capture every functional port takes the
scan ports' 16 ns. No combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 15 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - In reset
   * - ``core_clk``
     - in
     - 1
     -
     - 8.333 ns period
     -
   * - ``core_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - active low, resets the core domain
   * - ``fabric_clk``
     - in
     - 1
     -
     - 20 ns period
     -
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - 9 ns, release as recovery and removal
     - active low, resets the AHB slave and register file directly
   * - ``tck``
     - in
     - 1
     -
     - 50 ns period
     -
   * - ``tap_trst_n``
     - in
     - 1
     - none
     - asynchronous, released with TMS high
     - active low, resets the TAP directly
   * - ``pil_valid``, ``pil_first``
     - in
     - 1
     - ``core_clk``
     - 3.3 ns
     - ignored
   * - ``pil_i``, ``pil_q``
     - in
     - 16
     - ``core_clk``
     - 3.3 ns
     - ignored
   * - ``pil_bin``
     - in
     - 9
     - ``core_clk``
     - 3.3 ns
     - ignored
   * - ``pil_ready``
     - out
     - 1
     - ``core_clk``
     - 3.3 ns
     - 0
   * - ``rpt_tvalid``
     - out
     - 1
     - ``core_clk``
     - 4.2 ns
     - 0
   * - ``rpt_tlast``
     - out
     - 1
     - ``core_clk``
     - 4.2 ns
     - qualified by ``rpt_tvalid``
   * - ``rpt_tdata``
     - out
     - 32
     - ``core_clk``
     - 4.2 ns
     - qualified by ``rpt_tvalid``
   * - ``rpt_tready``
     - in
     - 1
     - ``core_clk``
     - 4.2 ns
     - ignored
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - 9 ns
     - ignored
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - 9 ns
     - ignored
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - 9 ns
     - ignored
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - ``fabric_clk``
     - 9 ns
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``fabric_clk``
     - 9 ns
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - 9 ns
     - ignored
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - 9 ns
     - 1
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 9 ns
     - 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - 9 ns
     - qualified by a read data phase
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck`` falling
     - 20 ns
     - TMS must be high at release
   * - ``tap_tdo``
     - out
     - 1
     - ``tck`` falling
     - 25 ns
     - qualified by ``tap_tdo_en``
   * - ``tap_tdo_en``
     - out
     - 1
     - ``tck`` falling
     - 25 ns
     - 0
   * - ``scan_en``
     - in
     - 1
     - scan clock
     - 16 ns
     - held 0 in function
   * - ``scan_in``
     - in
     - 8
     - scan clock
     - 16 ns
     - ignored in function
   * - ``scan_out``
     - out
     - 8
     - scan clock
     - 16 ns
     - chain outputs, 0 until the chains are stitched

Pilot stream
------------

A beat is transferred at a rising edge of ``core_clk`` where ``pil_valid`` and ``pil_ready``
are both high. ``pil_i`` and ``pil_q`` are signed, ``pil_bin`` is the bin index and
``pil_first`` marks the first bin of a symbol. The source must hold a beat stable from the cycle
it raises ``pil_valid`` until the beat is taken. The block acts only on beats that are taken.

A good symbol is 512 beats carrying bins 0 to 511 in order, the first with ``pil_first`` = 1.
How short, long and out-of-order symbols are closed, counted and discarded is specified in
*Notchback-DDT specification*, section Ingest.

``pil_ready`` comes from a flop. It is low

* while the core domain is in reset,
* while MBIST holds the datapath, from one cycle after the hold starts to one cycle after it
  ends,
* for one cycle after every accepted beat with ``pil_first`` = 1, and further while that first
  beat waits until the symbol closed before it has been taken at its symbol boundary.

It is high otherwise.

The last rule keeps one closed symbol pending at most. It also means that the first beat of
every symbol waits for the previous symbol's boundary and register copy, so the demodulator
sees a stall of that length once per symbol. A first beat that ends a short symbol closes it
at once and then waits in the same way before it opens its own symbol.

Because ``pil_ready`` follows the MBIST hold one cycle late, one more beat can be taken after
the hold starts. Beats already taken are processed as usual under the hold, but a first beat
that is still waiting when the hold starts is dropped at the restart. The beats that follow it
are then discarded as beats before the first symbol.

Report stream
-------------

The report stream is an AXI4-Stream master with ``rpt_tvalid``, ``rpt_tready``, ``rpt_tdata``
and ``rpt_tlast``. A word is transferred at a rising edge of ``core_clk`` where ``rpt_tvalid``
and ``rpt_tready`` are both high. Once ``rpt_tvalid`` is high, it, ``rpt_tdata`` and
``rpt_tlast`` hold until the transfer.

Every update of a live path produces one packet of five words, w0 to w4 in that order, with
``rpt_tlast`` on w4. Packets leave in the order of the updates, which is symbol order and,
within a symbol, path order. A path sends nothing while it is not seeded or not enabled.

The report unit buffers two packets in front of its output register. A slot becomes free in
the cycle its fifth word moves into the output register. A packet is dropped whole and counted
in ``RPT_DROP`` when both slots are held in the cycle the tracker hands it over, even if one of
them frees in that cycle, so the tracker never waits for the consumer. A packet whose first
word has been offered is always completed, also across an MBIST run. Only a core reset cuts a
packet short.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Word
     - Bits
     - Content
   * - w0
     - 31:28
     - ``4'hA``
   * -
     - 27
     - 0
   * -
     - 26:24
     - path
   * -
     - 23:19
     - 0
   * -
     - 18
     - seeded now (this symbol's boundary applied the path's seed)
   * -
     - 17
     - coast (the symbol was damaged and the path was advanced without a measurement)
   * -
     - 16
     - locked (lock count at or above the lock threshold)
   * -
     - 15:0
     - symbol count (1 for the first symbol after a core reset or an MBIST run)
   * - w1
     - 31:0
     - ``{8'h00, D'}``, delay
   * - w2
     - 31:0
     - F' sign-extended from 24 bits, Doppler
   * - w3
     - 31:0
     - ``{8'h00, PHI'}``, phase
   * - w4
     - 31:0
     - POW', power

For example the header ``32'hA304_0012`` reports path 3 for symbol 18, tracking, seeded at this
symbol's boundary and not yet locked. Bit 27 is 0 in every header.

Configuration
-------------

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave has zero wait states. It takes a transfer in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). Read data is driven in the data
phase, and write data is stored at the end of the data phase. ``ahb_hburst`` and ``ahb_hprot``
are ignored. IDLE and BUSY transfers get a zero-wait OKAY.

Only 32-bit transfers (``ahb_hsize`` = 2) at word addresses are supported. Any other size, and
any address with ``ahb_haddr[1:0]`` not 0, gets a two-cycle ERROR response. In the first cycle
``ahb_hresp`` = 1 and ``ahb_hreadyout`` = 0, in the second both are 1. In every other cycle
``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, whether or not the slave is addressed. A write
that gets ERROR is ignored, and a read that gets ERROR returns 0. Word addresses outside the map
read 0 and ignore writes, with OKAY. Writes to read-only registers and to read-only bits are ignored.
Unused bits read 0. A read directly after a write to the same register returns the written
value. Read data comes from the registers as they stand in the data phase, so a read whose
data phase is the fabric cycle in which a copy or the mailbox loads a register returns the
value from before that load. No register changes when it is read.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 17 14 36

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - ``0x4E44_0001``
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - [7:0]
     - 0
     - path enable, bit p for path p
   * - 0x008
     - ``GAIN_PHASE``
     - RW
     - [15:0], [31:16]
     - 0, 0
     - Kp, Kfi
   * - 0x00C
     - ``GAIN_DOPPLER``
     - RW
     - [15:0]
     - 0
     - Kfd
   * - 0x010
     - ``GAIN_DELAY``
     - RW
     - [15:0], [31:16]
     - 0, 0
     - Kd, Kc
   * - 0x014
     - ``LOCK``
     - RW
     - [7:0]
     - 8
     - lock threshold
   * - 0x020
     - ``SEED_DELAY``
     - RW
     - [23:0]
     - 0
     - seed delay D
   * - 0x024
     - ``SEED_DOPPLER``
     - RW
     - [23:0]
     - 0
     - seed Doppler F
   * - 0x028
     - ``SEED_PHASE``
     - RW
     - [23:0]
     - 0
     - seed phase PHI
   * - 0x02C
     - ``SEED_SPACING``
     - RW
     - [15:0], [31:16]
     - 0, 0
     - SD, SF
   * - 0x030
     - ``SEED_CMD``
     - W
     - [31], [2:0]
     - 
     - go, path
   * -
     -
     - R
     - [2:0], [8]
     - 0, 0
     - path of the last go, busy
   * - 0x040
     - ``STATUS``
     - RO
     - [15:0], [23:16], [31:24]
     - 0, 0, 0
     - symbol count, seeded, locked, as of the last copy. Locked: each path's locked flag as
       its last update or coast wrote it, 0 after a seed
   * - 0x044
     - ``ERR_SHORT``
     - RO
     - [15:0]
     - 0
     - short symbols, as of the last copy
   * - 0x048
     - ``ERR_LONG``
     - RO
     - [15:0]
     - 0
     - long symbols, as of the last copy
   * - 0x04C
     - ``ERR_ORDER``
     - RO
     - [15:0]
     - 0
     - out-of-order symbols, as of the last copy
   * - 0x050
     - ``RPT_DROP``
     - RO
     - [15:0]
     - 0
     - dropped report packets, as of the last copy
   * - 0x054
     - ``COPY_COUNT``
     - RO
     - [15:0]
     - 0
     - copies completed since the fabric reset, wraps
   * - 0x060
     - ``MBOX_CMD``
     - W
     - [31], [5:0]
     -
     - go, state RAM address
   * -
     -
     - R
     - [5:0], [8]
     - 0, 0
     - address of the last go, busy
   * - 0x064
     - ``MBOX_LO``
     - RO
     - [31:0]
     - 0
     - state RAM word bits 31:0
   * - 0x068
     - ``MBOX_HI``
     - RO
     - [31:0]
     - 0
     - state RAM word bits 63:32

A write to ``SEED_CMD`` or ``MBOX_CMD`` with bit 31 (go) = 0 changes nothing. A go is taken
only when busy is 0, and then loads the path or address field and sets busy. A go while busy is
ignored. A ``SEED_CMD`` go in the same fabric cycle as a copy's snapshot is judged on busy as it
was before that cycle. With busy 1 it is ignored although the copy clears busy, and with busy 0
it is taken and its seed goes with the next copy. An ``MBOX_CMD`` go in the fabric cycle in
which a mailbox read completes is ignored as well, because busy is still 1 in that cycle.

The units of every field are given in *Notchback-DDT specification*, section Number formats,
and the state RAM words (address 8 x path + word) in its section Tracker.

Register copy
~~~~~~~~~~~~~

The core does not read the register file while it runs. At every symbol boundary, good or
damaged, it takes a copy through a four-phase handshake, and only then do register writes take
effect. With no pilot stream there are no boundaries and no copies, so writes wait.

1. Once it sees the acknowledge low, the core places its status (symbol count, seeded and
   locked bits, the three error counters and the drop counter) on held registers and raises its
   request.
2. The fabric side sees the request through its synchronizer. In that one fabric cycle it loads
   the status registers, takes a snapshot of ``CONTROL``, the gains, ``LOCK`` and the seed
   record with the seed's busy bit as its valid flag, clears the seed's busy bit and raises its
   acknowledge.
3. The core takes the snapshot once it has seen the acknowledge high in two successive cycles,
   drops its request and carries on with the boundary.
4. The fabric side sees the request low, drops its acknowledge and increments ``COPY_COUNT``,
   which therefore counts the handshakes that the fabric side answered.

The acknowledge comes out of a fabric reset high and falls once the fabric side sees the
request low, and the fabric's view of the request also comes out of reset high. A request that
the core raised before or during a fabric reset is therefore never answered. The core waits for
two cycles of acknowledge because the acknowledge also rises when the fabric enters reset, and
the core may see that one cycle before it sees the reset itself. The constraints hold the
reset's path to the core's synchronizer within 2 ns of the port, which the acknowledge's path
through the slave's reset tree never undercuts by more than that, so the core never sees the
acknowledge two cycles ahead of the reset.

If the fabric domain is in reset when the core reaches a boundary, or enters reset during the
handshake, the core sees it through its own synchronizer, skips the copy and keeps its previous
one. The acknowledge that a fabric reset leaves high falls without a count. Such a boundary
drops the seed of the previous copy, so a seed is never applied twice.

The registers that carry data across (the snapshot, the posted status, the mailbox address and
the mailbox word) have no reset, so that a reset on one side never changes them while the other
side samples them. They are unknown in simulation until the first handshake loads them, and no
register shows them before that.

A write whose data phase ends at the fabric edge of the snapshot is not in the snapshot. It
takes effect at the next copy. Software can tell that a write is in effect in the core once
``COPY_COUNT`` has advanced by two from a value read after the write. One step is not enough,
because that copy's snapshot may have been taken before the write while its count had not yet
been raised.

``STATUS`` and the counters show the core as it was at the boundary, after the previous
symbol's last update and before this symbol's. The symbol count is the one before the
boundary's own increment, so after the copy at the boundary of symbol 18, for example,
``STATUS`` shows 17. All status registers load in one fabric cycle, so one word is wholly old or
wholly new, but two words read one after the other may come from two copies. Reading
``COPY_COUNT`` before and after tells them apart.

Seeding a path
~~~~~~~~~~~~~~

A seed places one complete path record. Software writes ``SEED_DELAY``, ``SEED_DOPPLER``,
``SEED_PHASE`` and ``SEED_SPACING``, then ``SEED_CMD`` with bit 31 set and the path number, and
waits for busy to read 0. Busy clears at the copy that takes the seed. The tracker applies it
at that boundary, before the symbol's first pass, so the seed is used whole by every
measurement of that symbol and the path's packet for the symbol has its seeded-now bit set. A
seed replaces a seeded path's whole record and clears its lock count, so ``STATUS`` shows the
path seeded and not locked from the copy at the next boundary.

The seed data registers can be rewritten while busy is 1, and the copy takes whatever they hold
at the snapshot. Software should therefore wait for busy = 0 before writing the next seed. For
example, to start tracking path 2 at delay 0x100000:

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - Step
     - Access
     - Data
     - Note
   * - 1
     - write 0x020
     - ``0x0010_0000``
     - seed delay
   * - 2
     - write 0x024, 0x028
     - 0, 0
     - seed Doppler and phase
   * - 3
     - write 0x02C
     - ``0x0200_4000``
     - SF = 0x200, SD = 0x4000
   * - 4
     - write 0x030
     - ``0x8000_0002``
     - go, path 2
   * - 5
     - write 0x004
     - ``0x0000_0004``
     - enable path 2, in the same copy as the seed
   * - 6
     - read 0x030 until bit 8 is 0
     -
     - seed taken at a boundary

Mailbox
~~~~~~~

The mailbox reads one 64-bit word of the state RAM. Software writes ``MBOX_CMD`` with bit 31
set and the address, waits for busy to read 0, and reads ``MBOX_LO`` and ``MBOX_HI``. The fabric
side holds its request and the address until the core acknowledges with the data, then loads
both data registers and clears busy in one fabric cycle. Busy lasts a few fabric cycles plus any
wait for the state RAM port. While busy is 1, ``MBOX_LO`` and ``MBOX_HI`` keep the word of the
previous read, which is 0 after a fabric reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - tracker and mailbox on the state RAM
     - the tracker goes first and the mailbox waits. An MBIST run holds both, and a mailbox
       request pending when the hold starts is served after it ends.
   * - mailbox read and tracker update of the same state word
     - the order is free, so the word may be from before or after that update
   * - MBIST start while the datapath runs
     - the datapath is held first (``pil_ready`` low, sequencer and tracker stopped, the report
       unit finishes its packets). After the run it restarts as after a core reset, with every
       bank invalid and every path unseeded. The MBIST hold and restart leave the report
       buffer alone, so every packet handed over before the hold is sent.
   * - seed and MBIST start
     - a seed that a copy took before the restart is lost with the path records, even if the
       tracker had not yet applied it and busy already reads 0. A seed still busy at the restart
       stays busy and is taken by the first copy after the run.

Every other meeting of requests is settled in its own section. Ingest writes and pass reads
never meet on a bank (section Pilot stream), and the rules for writes, commands and status
reads around a copy are given in section Configuration.

Resets
------

Each domain has its own reset, and a reset of one domain alone leaves the others running. No
port accepts a transfer while the logic behind it is in reset. ``pil_ready`` and
``rpt_tvalid`` are low from the assertion of ``core_rst_n`` until the core leaves reset through
its synchronizer, two ``core_clk`` edges after the release. The AHB slave holds
``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0 in reset, and no transfer can reach it, since
masters issue none while the bus reset is asserted and the slave is reset directly from
``fabric_rst_n``. It leaves reset on the first ``fabric_clk`` edge after the release, which is
the first edge at which a master can start a transfer, so that transfer is taken. The TAP holds
``tap_tdo_en`` = 0 in reset and leaves reset in Test-Logic-Reset, where TMS held high keeps it.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Its own domain
     - Other domains
   * - ``core_rst_n``
     - Ingest, sequencer, lanes, tracker, report and MBIST return to their reset state. Every
       bank is invalid, every path unseeded, the symbol count and the error and drop counters
       are 0, the report buffer is empty and an unfinished packet ends without ``rpt_tlast``.
       A running MBIST run is abandoned and the macros' contents are undefined, which is
       harmless because no bank or path is in use after the reset. The memory enables drop at
       once, and ``A_BIST_EN`` falls two ``core_clk`` edges later, so both enables are low in
       the cycle before, of and after its change. The fail bits and cycle count of the last
       finished run are kept.
     - The fabric side gets no copies while the core is in reset, and the status registers keep
       the last copy. A copy that the reset cut short completes on the fabric side and is
       counted. A seed stays busy until the first copy after the core has closed a symbol. A
       mailbox read waits and is served after the reset. The TAP reads ``done`` = 0 and
       ``busy`` = 0. A core reset never starts an MBIST run.
   * - ``fabric_rst_n``
     - Every register takes its reset value, ``COPY_COUNT`` is 0, both busy bits are 0, a seed
       not yet taken is lost and a mailbox read is cancelled.
     - The core skips copies while the fabric is in reset and keeps running with its previous
       copy. The first copy after the release brings the reset values, so with ``CONTROL`` = 0
       every path stops reporting but stays seeded. A mailbox read that the core was serving is
       discarded, and the next go returns the word at its own address. The TAP is not affected.
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE in the instruction register, ``SCAN_CFG`` =
       0, a round mask of 0 and the start toggle at 0 (section TAP).
     - Test mode and reset hold are off. A running MBIST run continues, and a TAP reset never
       starts or stops one. The core and fabric domains are otherwise not affected.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum length (asserted low)
     - Reason
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - Every pipeline and handshake flop of the core is reset asynchronously as soon as the
       reset is asserted, and ``A_BIST_EN`` falls at the second edge after that. The length
       covers those two edges and carries the release through the two-flop synchronizer.
   * - ``fabric_rst_n``
     - 2 ``fabric_clk`` cycles, released synchronously to ``fabric_clk``
     - The slave and register file reset asynchronously at once. Two fabric cycles (40 ns)
       exceed the 2 ns path to the core's synchronizer and the three core cycles (25 ns) that
       it needs to see the reset, so the core always abandons a copy or mailbox read in flight.
       The release is timed as recovery and removal at the port.
   * - ``tap_trst_n``
     - 1 ``tck`` cycle, released with TMS high
     - The TAP flops reset asynchronously. With TMS high the controller stays in
       Test-Logic-Reset whichever edge comes first after the release.

The system must meet three requirements that the block cannot check. The release of
``fabric_rst_n`` must be synchronous to ``fabric_clk``, and ``tap_trst_n`` must be released
while TMS is high. ``fabric_clk`` must run while the pilot stream runs, because every symbol
boundary waits for the register copy, which only a fabric reset skips.

``SCAN_CFG`` must change only while ``core_clk`` and ``fabric_clk`` are stopped or both domains
are held in reset at their ports. Its reset hold reaches the fabric flops without a
synchronizer, and its test mode switches the reset muxes. While reset hold is set and the bus
runs, the slave answers every transfer with OKAY, ignores writes and returns 0.

TAP
---

The TAP controller, instruction register, BYPASS and IDCODE follow IEEE 1149.1. The block has
no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided and every code but 0x1
to 0x4 selects BYPASS. The TAP is reset by ``tap_trst_n`` and by five TCK cycles with TMS high.
Test-Logic-Reset, however it is reached, selects IDCODE and clears ``SCAN_CFG``. The MBIST round
mask and start toggle are cleared only by ``tap_trst_n``. TMS and TDI are sampled on the rising
edge of TCK, and ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge. ``tap_tdo_en`` is 1
only in Shift-IR and Shift-DR. The host drives TMS and TDI on the falling edge, so they arrive
within the 20 ns input budget and leave the block 5 ns to the rising edge. The host samples TDO
at the next falling edge, one full period after it changed, and the 25 ns output budget leaves
the block the other half of the period.

The instruction register is 4 bits and captures ``4'b0001``. Every register shifts LSB first,
so TDI enters at the MSB and TDO is the LSB.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 34 32

   * - IR
     - Instruction
     - DR length
     - DR bits
     - Capture value
   * - 0x1
     - IDCODE
     - 32
     - ``IDCODE`` parameter
     - ``32'h1DD7A0C3``
   * - 0x2
     - SCAN_CFG
     - 2
     - [0] test mode, [1] reset hold, updated at Update-DR
     - current value
   * - 0x3
     - MBIST_CTRL
     - 5
     - [0] start, [4:1] round mask, updated at Update-DR
     - ``{mask, 1'b0}``
   * - 0x4
     - MBIST_STATUS
     - 32
     - [0] done, [1] busy, [15:2] fail, [31:16] cycles, read only
     - status at Capture-DR
   * - 0xF and all others
     - BYPASS
     - 1
     - bypass
     - 0

An Update-DR of MBIST_CTRL with start = 1 flips the start toggle, which the core synchronizes,
and the core starts a run over the rounds whose mask bit is set. Bit 0 of the mask selects
round 0 (banks 0 to 3), bit 1 round 1 (banks 4 to 7), bit 2 round 2 (banks 8 to 11) and bit 3
round 3 (bank 12 and the state RAM). An update with start = 0 only changes the mask, and a
running run keeps the mask it started with. The core ignores a start

* while a run is busy,
* while test mode is set, because test mode forces every memory enable low,
* when the round mask is 0.

The last rule also covers ``tap_trst_n``, which may flip the toggle back but clears the mask
with it. A start whose toggle flips during a core reset, while reset hold is set, or before the
third ``core_clk`` edge after ``core_rst_n`` (or reset hold) is released is lost, since the
MBIST controller only learns the toggle's level until then, and a later start starts a run. A
toggle left flipped by an earlier start therefore never starts a run.

``done`` and ``busy`` are levels, which reach the TAP through its own synchronizers. ``busy`` is
1 during a run. ``done`` rises at the end of a run and stays until the next start or core reset.
The fail bits and ``cycles`` are loaded at the end of a run and change at no other time, so a
capture that still sees ``done`` of a run that a core reset has just ended reads that run's
result.
Fail bit b (MBIST_STATUS bit 2 + b) is bank b for b = 0 to 12, and fail bit 13 is the state RAM.
``cycles`` counts core cycles from the start to done and saturates at 65,535. ``busy`` is
captured at every Capture-DR, while fail and cycles are captured only when done is 1 and are
captured as 0 otherwise.

TAP sequences
~~~~~~~~~~~~~

Each row gives the bits of one step in time order, leftmost first, one bit per TCK cycle. TDO
is the value on ``tap_tdo`` at the rising edge of that cycle, and a dash means that it is not
driven. Every sequence starts in Test-Logic-Reset, either after ``tap_trst_n`` or after the
first row of the IDCODE sequence, and ends in Run-Test/Idle.

IDCODE read, 43 cycles:

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 24 16

   * - Step
     - TMS
     - TDI
     - TDO
     - End state
   * - reset
     - 11111
     - 00000
     - \-
     - Test-Logic-Reset
   * - idle
     - 0
     - 0
     - \-
     - Run-Test/Idle
   * - to Shift-DR
     - 100
     - 000
     - \-
     - Shift-DR
   * - shift 32
     - 31 zeros, then 1
     - 32 zeros
     - 11000011 00000101 11101011 10111000
     - Exit1-DR
   * - update
     - 10
     - 00
     - \-
     - Run-Test/Idle

Setting test mode for scan (``SCAN_CFG`` = ``2'b01``), from Run-Test/Idle:

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 24 16

   * - Step
     - TMS
     - TDI
     - TDO
     - End state
   * - to Shift-IR
     - 1100
     - 0000
     - \-
     - Shift-IR
   * - shift IR 0x2
     - 0001
     - 0100
     - 1000
     - Exit1-IR
   * - update IR
     - 10
     - 00
     - \-
     - Run-Test/Idle
   * - to Shift-DR
     - 100
     - 000
     - \-
     - Shift-DR
   * - shift 2
     - 01
     - 10
     - 00 after a TAP reset
     - Exit1-DR
   * - update
     - 10
     - 00
     - \-
     - Run-Test/Idle

MBIST start over all four rounds (MBIST_CTRL = ``5'b11111``), from Run-Test/Idle with
``SCAN_CFG`` = 0:

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 24 16

   * - Step
     - TMS
     - TDI
     - TDO
     - End state
   * - to Shift-IR
     - 1100
     - 0000
     - \-
     - Shift-IR
   * - shift IR 0x3
     - 0001
     - 1100
     - 1000
     - Exit1-IR
   * - update IR
     - 10
     - 00
     - \-
     - Run-Test/Idle
   * - to Shift-DR
     - 100
     - 000
     - \-
     - Shift-DR
   * - shift 5
     - 00001
     - 11111
     - 00000 after a TAP reset
     - Exit1-DR
   * - update, start
     - 10
     - 00
     - \-
     - Run-Test/Idle

MBIST status read, from Run-Test/Idle. To poll, repeat the last three rows, since each
Capture-DR samples the status again.

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 24 16

   * - Step
     - TMS
     - TDI
     - TDO
     - End state
   * - to Shift-IR
     - 1100
     - 0000
     - \-
     - Shift-IR
   * - shift IR 0x4
     - 0001
     - 0010
     - 1000
     - Exit1-IR
   * - update IR
     - 10
     - 00
     - \-
     - Run-Test/Idle
   * - to Shift-DR
     - 100
     - 000
     - \-
     - Shift-DR
   * - shift 32
     - 31 zeros, then 1
     - 32 zeros
     - done, busy, fail 0 to 13, cycles bit 0 to 15
     - Exit1-DR
   * - update
     - 10
     - 00
     - \-
     - Run-Test/Idle

A passing full run reads done = 1, busy = 0, every fail bit 0 and 20,495 (``16'h500F``)
cycles, so TDO shows ``10000000000000001111000000001010``.

Scan
----

Scan uses eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]`` with ``scan_en`` selecting
shift. Before scan, test mode is set through the TAP as above while the clocks are stopped.
The tester then drives ``core_clk`` and ``fabric_clk`` from one 25 MHz source. The chain order
and lengths come with the scan chain definition, traced from the final database
(*Notchback-DDT integration notes*, section Test).
