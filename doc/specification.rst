Notchback-DDT specification
===========================

Notchback-DDT tracks eight propagation paths of a single-frequency broadcast network in
delay and Doppler. The OFDM demodulator sends 512 channel estimates per symbol on the pilot
stream. We keep the last thirteen symbols in thirteen 512x32 SRAM banks, integrate every bin
over the twelve complete symbols at three Doppler offsets, correlate the results across the
bins at three delay offsets, and close a delay, a phase and a Doppler loop for each path once
per symbol. Each path's new state leaves on the report stream as one packet of five words.

The block is one flat level, ``notchback_ddt``, in IHP SG13G2 with a core clock of 120 MHz.
It has two parameters. ``LANES`` (2 to 4, default 2) sets the number of multiply-accumulate
lanes and ``IDCODE`` (default ``32'h1DD7A0C3``) is the TAP identification code. Ports,
registers, packets and TAP sequences are specified in *Notchback-DDT interface*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Job
   * - ingest
     - core
     - pilot input registers, bin and symbol checks, writes each symbol into the next bank
   * - history banks
     - core
     - thirteen ``sram_512x32`` wrappers, address registers, read-data registers, channel
       mux stage, MBIST comparators
   * - sequencer
     - core
     - symbol boundary, pass and slot schedule, read addresses, lane control
   * - lane (``LANES`` of them)
     - core
     - phasor generator, complex MAC, Doppler and delay accumulators
   * - tracker
     - core
     - result store, discriminators, CORDIC, loops, ``sram_64x64`` path state
   * - report
     - core
     - two-packet buffer and AXI4-Stream output
   * - config
     - fabric and core
     - AHB-Lite slave, register file, copy and mailbox crossings
   * - MBIST
     - core
     - March C- controller
   * - TAP
     - tck
     - IEEE 1149.1 controller, IDCODE, BYPASS, SCAN_CFG, MBIST control and status

Size
~~~~

The first synthesis (``make synth``, Yosys and ABC on the slow-corner Liberty) gives the figures
below. Cells, flops and area are counted without buffers, which are listed apart because the
floorplan step removes them before placement. Of the 11,221 buffers (``sg13g2_buf_*``), 4,182
come from ABC and 7,039 are pass buffers that synthesis places where one net is assigned to
another, 4,952 of them in the tracker and most of those in its adders. Macros are not counted.
The plan's estimates are given for comparison.

.. list-table::
   :header-rows: 1
   :widths: 24 13 11 16 14 22

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Buffers
     - Estimate (cells)
   * - ingest
     - 599
     - 173
     - 12,581
     - 20
     - 700
   * - history banks
     - 2,683
     - 772
     - 54,291
     - 150
     - 2,600
   * - sequencer
     - 339
     - 67
     - 5,516
     - 12
     - 600
   * - lane 0
     - 12,724
     - 1,105
     - 159,829
     - 1,992
     - 11,000
   * - lane 1
     - 12,710
     - 1,105
     - 159,455
     - 1,972
     - 11,000
   * - tracker
     - 14,704
     - 1,574
     - 193,396
     - 6,588
     - 5,000
   * - report
     - 1,659
     - 377
     - 29,287
     - 125
     - 900
   * - config, AHB side
     - 2,082
     - 618
     - 45,888
     - 157
     - 2,000 for both sides
   * - config, core side
     - 808
     - 388
     - 26,096
     - 42
     -
   * - MBIST
     - 618
     - 185
     - 13,058
     - 140
     - 900
   * - TAP
     - 344
     - 69
     - 5,735
     - 15
     - 500
   * - core reset synchronizer and top level
     - 12
     - 2
     - 189
     - 8
     -
   * - total
     - 49,282
     - 6,435
     - 705,320
     - 11,221
     - 35,200

A lane comes to about 12,700 cells and the rest of the block to 23,850, so the block is about
23,850 + 12,700 x ``LANES`` cells. That is 49,300 for two lanes and, by the same sum, about
62,000 for three and 74,700 for four. Every value lies above the 32,000 cells of the statement
of work, so ``LANES`` = 2, the smallest value allowed, comes nearest and is the default.

The lanes came out 16% above their estimate and the tracker at about three times its 5,000
cells. In the tracker the 24 x 24 multiplier takes about 2,400 cells, the CORDIC 1,560, the
divider 1,070, the envelopes 980, the result store 1,015 and the parallel-prefix adders 1,650.

Number formats
--------------

Every angle in the block is a 24-bit fraction of a turn, so all phase arithmetic wraps
modulo 2^24 without any special case.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Quantity
     - Width
     - Format
   * - pilot I and Q
     - 16 + 16
     - signed, stored in a bank word as ``{I, Q}`` (I in bits 31:16)
   * - delay D
     - 24
     - unsigned, 2^-15 sample
   * - Doppler F
     - 24
     - signed, 2^-24 cycle per symbol
   * - phase PHI and every phasor angle
     - 24
     - 2^-24 cycle
   * - delay spacing SD, Doppler spacing SF
     - 16 each
     - unsigned, in the units of D and F
   * - loop gains Kp, Kfi, Kfd, Kd, Kc
     - 16 each
     - unsigned, 2^-15 (``0x8000`` is 1.0)
   * - phasor cosine and sine
     - 16 + 16
     - signed, full scale 32767

The delay unit is chosen to match the phase format. A delay of tau samples turns bin k of a
512-point symbol by tau x k / 512 cycles, so a delay D in units of 2^-15 sample turns bin k by
D x k x 2^-24 cycles. The delay correlation therefore steps its phasor by exactly D per bin.
For example D = ``0x008000`` is one sample and advances the phasor by 1/512 cycle per bin,
and the full 24-bit range covers the 512 samples of a symbol.

Data flow and pipeline
----------------------

The ingest unit writes each symbol in bin order into the next of the thirteen banks, at the
address given by the bin. While it fills one bank, the other twelve hold the last twelve
complete symbols, and the lanes read them.

A symbol's work is 24 items, eight paths by three Doppler offsets. Item i = 3 x path + t,
where t = 0 is the early Doppler offset, 1 the prompt and 2 the late. Every lane takes one
item per pass. In pass p, lane l takes item p x ``LANES`` + l if that is below 24 and is idle
otherwise. With two lanes, for example, pass 0 takes path 0 early and prompt, pass 1 takes path
0 late and path 1 early, and path 0 is complete after pass 1. With three lanes every pass is one
path. With four lanes paths 2 and 3 finish together at the end of pass 2. All lanes consume one
broadcast read stream, because the history does not depend on the path or the offset.

A pass is 513 slots of 15 cycles. In slot k (k = 0 to 511) cycle j (j = 0 to 11) reads bin k of
stored symbol j, where j = 0 is the oldest and 11 the newest, from bank
(newest - 11 + j) mod 13. Cycles 12 to 14 of a slot have no read. Each lane performs the Doppler
MAC of stored symbol j in slot k cycle j, and the three delay MACs of bin k in cycles 12, 13 and
14 of slot k + 1, so the multiplier never waits for the Doppler sum. Slot 512 carries only the
delay MACs of bin 511. The pass ends 16 cycles after the tail slot, once the pipeline has
drained, and the lanes then hand their three delay sums to the tracker's result store.

Read address to every lane operand register is exactly four cycles, since the phasor generators
step in lockstep with the read sequence. Edge 0 is the clock edge that loads the bank registers
from the sequencer's own registers.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Place
   * - 0
     - bank address, memory enable, read and write enable, write data, every BIST signal and
       ``A_BIST_EN`` (one stage for all of them)
     - pin channel of the bank's group
   * - 1
     - SRAM samples the address
     - macro
   * - 2
     - read-data register, 32 flops per bank, clock-gated so that it loads only for the bank
       read, plus the bank's valid bit
     - at the bank's ``A_DOUT`` pins
   * - 3
     - channel mux register with data, valid bit and channel select (channel A banks 0 to 5,
       B banks 6 to 11, C bank 12)
     - east end of each pin channel
   * - 4
     - lane operand register, loaded with the selected channel's data, or zero when its valid
       bit is 0
     - in each lane

The widths along the datapath are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Signal
     - Width
   * - bank word, lane operand
     - 2 x 16
   * - multiplier input
     - 2 x 20 (history sign-extended), phasor 2 x 16
   * - real products
     - four 20 x 16
   * - Doppler accumulator A
     - 2 x 36
   * - rounded Doppler sum R
     - 2 x 20
   * - delay accumulators S_e, S_p, S_l
     - 3 x 2 x 48
   * - reduced sums, envelopes
     - 32
   * - discriminator outputs
     - 16 signed
   * - CORDIC x and y, angle z
     - 36, 24
   * - tracker multiplier
     - 24 x 24 signed, two pipeline stages
   * - path state word
     - 64
   * - report word
     - 32

Cycle budget
~~~~~~~~~~~~

A pass reads 512 slots of 15 cycles, 7,680 cycles, and a symbol takes ceil(24 / ``LANES``)
passes. On top of that each pass has its tail slot (15 cycles), 16 cycles of drain and the
tracker's reduction and the setup of the next pass, 5 + 15 x ``LANES`` cycles plus 6 for each
prompt item of the pass, since a prompt item needs a second envelope (35 or 41 with two lanes,
56 with three, 71 or 77 with four). Once per symbol there is the symbol boundary with its
register copy and the last path update after the last pass. The figure runs from the cycle bin
511 of a good symbol is accepted to the cycle the first word of that symbol's last report
packet is offered, and must stay below the 108,000 cycles of the shortest symbol.

The totals below are measured. The testbench's ``+test=workload`` run reports them as
``FIGURE symbol_cycles`` at the default ``LANES`` = 2, and ``make lanes`` runs the same test at
``LANES`` = 3 and 4. The overhead is the total less the reads.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 18 18 22

   * - ``LANES``
     - Passes
     - 512 x 15 x passes
     - Overhead
     - Total
     - Margin to 108,000
   * - 2
     - 12
     - 92,160
     - 917
     - 93,077
     - 14,923 (13.8%)
   * - 3
     - 8
     - 61,440
     - 773
     - 62,213
     - 45,787
   * - 4
     - 6
     - 46,080
     - 763
     - 46,843
     - 61,157

Because a symbol's processing ends before the next symbol's last bin can arrive, no backlog
builds up, and the first beat of a symbol waits only for the previous symbol's boundary.

Ingest
------

A beat is accepted when ``pil_valid`` and ``pil_ready`` are both high. The beat goes to input
registers first and is written to a bank one or more cycles later as ``{pil_i, pil_q}``.

In normal operation a symbol is 512 beats. The first carries ``pil_first`` = 1 and bin 0, and
beat n carries bin n. The first beat opens the symbol in the next bank,
(previous bank + 1) mod 13, or bank 0 for the first symbol after a core reset or an MBIST
restart, and clears that bank's valid bit. Beat n is written at address n. The 512th beat
(bin 511) closes the symbol as good, sets the bank's valid bit and tells the sequencer that a
symbol is ready.

The complete rules, which the reference model follows bit for bit, are:

* A beat with ``pil_first`` = 1 opens a new symbol. If a symbol is still open, it is closed
  first, as damaged, and ``ERR_SHORT`` counts it.
* An open symbol is in order while its beat n (n = 0 to 511, counted from its first beat)
  carries ``pil_bin`` = n. The first beat that does not makes the symbol damaged, and
  ``ERR_ORDER`` counts it once. The remaining beats of a damaged symbol are accepted and
  discarded, never written.
* The 512th beat of an open symbol closes it. It closes good (valid bit set) if every beat was
  in order and damaged otherwise. A damaged symbol's bank keeps its valid bit at 0.
* A beat without ``pil_first`` while no symbol is open is accepted and discarded. It is never
  written and never touches the valid bit of the symbol that closed before it. The first such
  beat after a closed symbol increments ``ERR_LONG`` once, however many follow. Beats before the
  first symbol after a core reset or an MBIST restart are discarded without counting.
* The three error counters are 16 bits, wrap, and are cleared by a core reset only. Every valid
  bit is cleared by a core reset and by the MBIST restart.

Some examples follow.

* A symbol of 520 beats closes good at its 512th beat. Beats 512 to 519 are discarded and
  ``ERR_LONG`` rises by one. The bank stays valid, which matters because the lanes may already
  be reading it.
* A symbol of 300 beats followed by a ``pil_first`` beat closes damaged with ``ERR_SHORT`` + 1.
* A symbol whose sixth beat carries bin 6 is damaged at that beat (``ERR_ORDER`` + 1) and
  closes damaged at its 512th beat. If a ``pil_first`` beat comes before that, ``ERR_SHORT``
  also rises.
* A ``pil_first`` beat that carries bin 3 opens a symbol that is damaged at once.

A damaged symbol still takes its bank in the rotation, so it occupies one slot of the next
twelve windows. Its operands are loaded as zero while the phasors still step, which drops the
symbol from those windows instead of biasing them with stale data.

A beat with ``pil_first`` = 1 waits in the input register, with ``pil_ready`` low, until the
symbol closed before it has been taken at its symbol boundary. At most one closed symbol is
therefore pending, and the bank that the new symbol opens, (newest + 1) mod 13, is the one bank
outside the twelve that the passes read. As a result an ingest write and a pass read never meet
on the same bank. A ``pil_first`` beat that ends a short symbol takes two steps. It closes the
short symbol at once and opens its own symbol once the closed one has been taken. A waiting
first beat opens its symbol, and counts its order error, after that boundary's copy, so the copy
does not show it. The complete ``pil_ready`` rules are given in *Notchback-DDT interface*,
section Pilot stream.

Symbol boundary and sequencing
------------------------------

A closed symbol, good or damaged, is pending. At most one symbol is pending, which the ingest
back-pressure guarantees. When a symbol is pending, no pass is running and the tracker is idle,
the sequencer takes a copy of the register file from the fabric domain. This is the symbol
boundary. The tracker then increments its symbol count, applies a pending seed and either starts
the passes (good symbol) or coasts every live path (damaged symbol). For a good symbol the
sequencer marks the window as busy with the new symbol as the newest and runs the
ceil(24 / ``LANES``) passes, each started once the tracker has the lane parameters ready.

The register copy, the mailbox and their handshakes are specified in *Notchback-DDT
interface*, section Configuration.

Lane arithmetic
---------------

Each lane has a phasor generator and one complex MAC. The phasor is read from an eighth-wave
table that gives cosine and sine together from one folded address, so one lookup a cycle feeds
one complex MAC a cycle.

Phasor
~~~~~~

For a 24-bit angle theta, o = theta[23:21] and r = theta[20:13]. Bits 12:0 are ignored. The
table holds, for r = 0 to 255 and rounded half away from zero,

* T_c[r] = round(32767 x cos(pi/4 x (r + 0.5) / 256)),
* T_s[r] = round(32767 x sin(pi/4 x (r + 0.5) / 256)).

The base pair is (cb, sb) = (T_c[r], T_s[r]) when o[0] = 0 and (T_s[255 - r], T_c[255 - r])
when o[0] = 1. The quadrant q = o[2:1] gives (c, s) as (cb, sb) for q = 0, (-sb, cb) for 1,
(-cb, -sb) for 2 and (sb, -cb) for 3. The table is generated by a committed script into
``rtl/phasor_table.sv``.

Because the table samples the middle of each step, theta = 0 gives (32767, 50) rather than
(32767, 0). Other examples are theta = ``0x200000`` (one eighth turn) giving (23134, 23205),
theta = ``0x400000`` giving (-50, 32767) and theta = ``0x555555`` giving (-16369, 28385).

Doppler and delay MACs
~~~~~~~~~~~~~~~~~~~~~~

The MAC multiplies by the conjugate phasor. For input (a, b) and phasor (c, s) it adds
re = a x c + b x s and im = b x c - a x s, from four 20 x 16 signed products in two pipeline
stages.

For bin k and stored symbol j, the Doppler MAC uses theta_j = prm_phase + prm_dstep x j
(mod 2^24), formed by stepping from prm_phase. Its input is the history word (I, Q)
sign-extended to 20 bits, or zero when the bank is invalid. The accumulator A (36 bits for re
and im) starts at zero for each bin. After twelve MACs it is rounded to

  R = saturate to [-2^19, 2^19 - 1] of ((A + 2^15) >>> 16),

which rounds half toward plus infinity. For example A = 32,768 gives 1, A = -32,768 gives 0 and
A = -32,769 gives -1. The RTL forms it as A[35:16] + A[15] and then saturates. R is held in a
register while A restarts for the next bin.

For bin k the delay MAC x (x = e, p, l) uses theta = prm_delay_step_x x k (mod 2^24), stepped
from 0 at bin 0, with input (R_re, R_im). Its accumulator S_x (48 bits for re and im) starts
at zero at the pass start and sums bins 0 to 511. The sums are final at the end of the pass
and are held until the lane's next pass starts.

With 16-bit inputs neither saturation can be reached. The largest Doppler sum is about
278,000 and the largest delay sum, after the reduction by 2^12 in the tracker, about
1.14 x 10^9. Both saturations are still part of the arithmetic, so only the reference model's
unit tests exercise them and no testbench input can. The accumulators use parallel-prefix
adders.

A lane takes its parameters (``prm_phase``, ``prm_dstep`` and the three delay steps) into its
own registers one edge after the pass start and keeps them for the whole pass.

Tracker
-------

The tracker keeps each path in eight 64-bit words of the state RAM at address
8 x path + word. Unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - delay D [23:0]
   * - 1
     - Doppler F [23:0]
   * - 2
     - phase PHI [23:0]
   * - 3
     - phase error integrator INTP [31:0]
   * - 4
     - delay error integrator INTD [31:0]
   * - 5
     - power POW [31:0]
   * - 6
     - lock count LOCK [7:0], last flags [15:8]
   * - 7
     - delay spacing SD [15:0], Doppler spacing SF [31:16]

Each path also has a seeded flop, cleared by a core reset and by the MBIST restart. A path is
live when it is seeded and its bit in the enable field of the copy taken at this symbol's
boundary is set. A path that is seeded but not enabled is neither updated nor reported.

Symbol boundary and seeds
~~~~~~~~~~~~~~~~~~~~~~~~~

At every boundary, good or damaged, the symbol count (16 bits, wrapping) increments. It counts
every closed symbol since the last core reset or MBIST restart, so the first symbol's packets
carry 1.

A host seed is held in the fabric domain as one complete path record and taken over at a copy.
The tracker applies it only at the symbol boundary, which comes after the path's last update of
the previous symbol and before its first pass setup of this symbol. The seed writes the whole
record: word 0 the seed delay, word 1 the seed Doppler, word 2 the seed phase, words 3 to 6 zero
and word 7 the seed spacing. It then sets the seeded flop and clears the path's locked bit. A
seed for a path that is already seeded replaces it whole. An acknowledged seed therefore takes
effect whole. The tracker never writes back over it, and no measurement mixes two seeds, because
this symbol's passes are the first to use it.

Pass setup
~~~~~~~~~~

For lane l and item i (path p, offset t), the tracker reads D, F, PHI, SD and SF of path p and
sets

* F_t = F + {-SF, 0, +SF}[t] (SF zero-extended, mod 2^24),
* prm_phase = PHI and prm_dstep = F_t,
* prm_delay_step_x = -(D + {-SD, 0, +SD}[x]) mod 2^24 for x = e, p, l.

Every parameter of a path that is not seeded is 0.

Result store and discriminators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of a pass every lane with a real item hands its sums to the result store, which
reduces them on arrival:

* r(v) = saturate to 32-bit signed of (v >>> 12), for each 48-bit component,
* env(re, im) = mx + (mn >> 2) + (mn >> 3), with mx and mn the larger and smaller of
  abs(re) and abs(im) taken as 32-bit unsigned. env is 32-bit unsigned and cannot overflow.

The early-Doppler item gives E_f = env(r(S_p)) and the late-Doppler item L_f = env(r(S_p)). The
prompt item gives E_d = env(r(S_e)), L_d = env(r(S_l)) and P = r(S_p). When a path has all
three items it is complete and its update is queued, in path order. The store has two slots of
three items, and path p uses slot p[0]. Two slots are enough because a pass never touches more
than two paths, and a path that a pass leaves unfinished is always the first path of the next
pass.

The discriminator of two 32-bit unsigned values is computed by a sequential restoring divider.
With num = a - b (33-bit signed) and den = a + b (33-bit unsigned), disc(a, b) is 0 when
den = 0. Otherwise q = min(floor(abs(num) x 2^15 / den), 32767) and the result is -q when
num < 0 and q otherwise, 16-bit signed. For example disc(300, 100) = 16,384,
disc(100, 300) = -16,384 and disc(5, 0) = 32,767.

The phase error e_phi = angle(P) comes from a sequential CORDIC in vectoring mode with 36-bit
x and y and a 24-bit angle:

* x = P.re, y = P.im. If x < 0 then x = -x, y = -y and z = 2^23, else z = 0.
* For i = 0 to 15, with atan_i = round(atan(2^-i) / (2 pi) x 2^24): if y < 0 then
  (x, y, z) = (x - (y >>> i), y + (x >>> i), z - atan_i), else
  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + atan_i). Every right-hand side uses the old
  x and y.
* e_phi = z mod 2^24, read as signed.

The constants run from atan_0 = 2,097,152 to atan_15 = 81. The CORDIC gain of about 1.65 keeps
x and y within 36 bits. For example P = (123456, 7890) gives e_phi = 170,371, which is 0.010155
turn against an exact 0.010158.

Loops
~~~~~

All gains act through mulK(K, e) = ((K x e) >>> 15) mod 2^24, with K 16-bit unsigned and e
sign-extended to 24 bits, on the shared 24 x 24 multiplier. The shift rounds toward minus
infinity, so mulK(``0x2000``, -3) = -1.

A tracking update runs for every live path when its three items are in:

* e_phi = cordic(P), e_f = disc(L_f, E_f), e_d = disc(L_d, E_d), sign-extended to 24 bits
* F' = F + mulK(Kfi, e_phi) + mulK(Kfd, e_f) (mod 2^24)
* PHI' = PHI + F' + mulK(Kp, e_phi) (mod 2^24)
* D' = D + mulK(Kd, e_d) + mulK(Kc, F') (mod 2^24)
* INTP' = INTP + e_phi and INTD' = INTD + e_d, both sign-extended to 32 bits (mod 2^32)
* POW' = POW + ((env(P) - POW) >>> 3), with a 33-bit signed difference (mod 2^32)
* LOCK' = min(LOCK + 1, 255) if abs(e_phi) < 2^20, else 0

Note that the carrier aiding mulK(Kc, F') works against the delay convention. The delay steps
are -D, so a positive Doppler goes with a shrinking delay, while the term grows D. The delay
loop absorbs the error as lag. The arithmetic is kept as specified, and the generated cases use
Kc = 1 (*Notchback-DDT design review*, DR-14).

The loops pull a path in for these gains: Kp from ``0x0400`` to ``0x8000``, Kfi from ``0x0100``
to ``0x0CCC``, Kd from ``0x0400`` to ``0x4000``, Kc from 0 to 8, and any Kfd. That is what the
reference model gives on the workload channel of the generated cases (eight paths with noise,
seeded up to 0.25 samples, 0.004 cycles a symbol and 0.15 cycles off), run for 60 good symbols
by the test case generator's ``converge`` function. The gains were run on a grid of 720
combinations, Kp ``0x0400``, ``0x1000``, ``0x2000``, ``0x4000``, ``0x8000``; Kfi ``0x0100``,
``0x0333``, ``0x0666``, ``0x0CCC``; Kd ``0x0400``, ``0x1000``, ``0x2000``, ``0x4000``; Kc 0, 1, 8;
Kfd 0, ``0x4000``, ``0xFFFF``. Pulled in means that in every combination each path had
abs(e_phi) < 2^20 for its last 20 updates at least, so that its lock count was 20 or more, and
its delay was within 0.25 samples. Values between the grid points were not run. Outside the
range paths are lost. With Kfd = ``0x0400``, Kd = ``0x2000`` and Kc = 1, Kfi = ``0x1999`` lost
lock at Kp = ``0x0800`` and at every Kp from ``0x2000`` to ``0xC000`` (at Kp = ``0x4000`` from
the second good symbol), Kfi = ``0x3333`` at every Kp tried, and Kd = ``0x8000`` at Kp =
``0x1000``, ``0x2000`` and ``0x4000``. Kc = 64 with Kd = ``0x0100`` lost lock too.

The path is locked when LOCK' is at least the lock threshold. The flags are
{5'b0, seeded now, coast = 0, locked}, where seeded now means that this symbol's boundary
applied the path's seed.

After a damaged symbol every live path coasts, in path order. A coast writes words 0, 2 and 6
only, with PHI' = PHI + F, D' = D + mulK(Kc, F), LOCK unchanged and the flags
{5'b0, seeded now, coast = 1, locked}, where locked = (LOCK >= threshold).

Every update writes word 6 with the flags and the lock count and sends one report packet. The
tracker is done with a symbol when its last update has been written. An update may overlap the
next pass of the same symbol, but the next boundary waits until the tracker is idle.

As a worked example, take D = ``0x100000``, F = ``0x000400``, PHI = 0, POW = 0, the gains
Kp = ``0x2000``, Kfi = ``0x0200``, Kfd = ``0x0400``, Kd = ``0x1000``, Kc = ``0x0008``, and the
results P = (20000, 1500), E_f = 9000, L_f = 11000, E_d = 12000, L_d = 10000.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Value
   * - e_phi, e_f, e_d
     - 200,193, 3,276, -2,978
   * - mulK(Kfi, e_phi), mulK(Kfd, e_f)
     - 3,128, 102
   * - F'
     - ``0x00109E``
   * - mulK(Kp, e_phi), PHI'
     - 50,048, ``0x00D41E``
   * - mulK(Kd, e_d), mulK(Kc, F'), D'
     - -373, 1, ``0x0FFE8C``
   * - env(P), POW'
     - 20,562, 2,570

Tracker timing
~~~~~~~~~~~~~~

One sequencer steps through all tracker work. Whenever it is free it takes a symbol boundary
first, then the queued path updates in path order, then the reduction of a finished pass, which
it follows at once with the setup of the next pass. From ``pass_done`` to ``trk_setup_ready``
takes 3 + 15 x ``LANES`` cycles plus 6 for each prompt item of the pass (33 or 39 with two
lanes, 54 with three, 69 or 75 with four), and the next pass starts two cycles later. These
counts, and those of section Cycle budget, were read in the workload run of ``make lanes`` at
each ``LANES`` from a print of the two signals added to a copy of the tracker, which the tree
does not keep. A path that a pass completes is therefore updated while the next pass reads.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - tracking update
     - 61, plus 1 to pick the path
   * - coast
     - 27, plus 1 to pick the path
   * - division (discriminator)
     - 21
   * - CORDIC, during the first division
     - 18
   * - envelope
     - 5
   * - multiply, issue to product
     - 3

The MBIST hold and the restart after it abort all tracker work at once. A mailbox request
that is pending at that moment survives and is served after the hold ends.

Report
------

The tracker copies each update into the report unit's two-packet buffer as it writes the path,
so a packet never mixes two symbols. A packet that finds the buffer full is dropped and
counted, so the loops never wait for the consumer. The packet format and the exact drop rule
are given in *Notchback-DDT interface*, section Report stream.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 44

   * - Clock
     - Entry
     - Period
     - Domain contents
   * - ``core_clk``
     - southwest corner
     - 8.333 ns
     - everything but the bus slave and the TAP
   * - ``fabric_clk``
     - east edge
     - 20 ns
     - AHB-Lite slave and register file
   * - ``tck``
     - south edge
     - 50 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other in function. Level signals cross through
``sync_2ff`` and data crosses in four-phase handshakes whose data is held stable while the
request is seen.

Every control flop has an active-low asynchronous reset, except the ``A_BIST_EN`` registers,
which a core reset clears two ``core_clk`` edges after the memory enables (section MBIST), and
the MBIST result, which only the end of a run loads. ``core_rst_n`` is released into the
core domain through ``reset_sync``, a two-flop synchronizer. ``fabric_rst_n`` resets the AHB
slave and register file directly, without a synchronizer, so the slave is ready at the first
fabric clock edge after release. Its release must be synchronous to ``fabric_clk`` and is timed
as recovery and removal at the port. ``tap_trst_n`` resets the TAP directly and is released with
TMS high. The SCAN_CFG bit ``reset_hold`` holds the core and fabric logic in reset while set.
It is combined into the core reset ahead of the synchronizer and into the fabric reset at the
port. What each reset does alone and its minimum length are specified in *Notchback-DDT
interface*, section Resets.

In test mode, set by SCAN_CFG, the reset synchronizers are bypassed through a 2:1 mux so that
the scan pattern controls the resets, and the clock gates take ``scan_en`` on their test enable.
The memory enables and the banks' ``A_BIST_EN`` are gated low after the channel register, which
is itself on a scan chain, and the MBIST controller and the state RAM hold their ``A_BIST_EN``
register, so no macro is accessed while the chains shift.

Modes
~~~~~

In shift and capture the tester drives ``core_clk`` and ``fabric_clk`` from one 25 MHz source,
so the two are timed together and a lockup latch sits wherever a chain passes from one tree to
the other. ``tck`` keeps its 50 ns period in every mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 10 48

   * - Mode
     - ``core_clk``
     - ``fabric_clk``
     - ``tck``
     - Held signals
   * - func
     - 8.333 ns
     - 20 ns
     - 50 ns
     - ``scan_en`` = 0, test mode = 0, ``A_BIST_EN`` = 0
   * - shift
     - 40 ns
     - 40 ns
     - 50 ns
     - test mode = 1, ``scan_en`` free
   * - capture
     - 40 ns
     - 40 ns
     - 50 ns
     - ``scan_en`` = 0, test mode = 1
   * - mbist
     - 8.333 ns
     - 20 ns
     - 50 ns
     - ``scan_en`` = 0, test mode = 0, ``A_BIST_EN`` = 1
   * - tap
     - 8.333 ns
     - 20 ns
     - 50 ns
     - ``scan_en`` = 0, test mode free

The shift mode leaves ``scan_en`` free, with its input delay of 0 to 16 ns, so that its own
switching into every scan-enable pin and clock-gate test-enable pin is timed at 25 MHz across
the edges between shift and capture. The capture mode holds it at 0.

The layout flow repairs against one more constraint set, ``constraints/flow.sdc``. It has the
function clocks and holds nothing: ``scan_en``, test mode and ``A_BIST_EN`` are all free, and
``scan_en`` and ``core_rst_n`` get one function period with no external delay, the function
mode's bound on the reset and tighter than shift's 24 ns. One repair then sees every net and
path of the five modes. With the function mode's constraints alone, the flow never saw the nets
behind the held controls, and the first full pass missed setup by 3.665 ns in tap mode on the
MBIST enable's fanout, hold by 0.902 ns on the scan paths in shift, and the slew limit on the
same nets.

Every mode is timed at the slow (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for the standard cells and -55 C for the SRAMs, whose fast views are characterized there) with 5% OCV.
Setup uncertainty is 3% of each period (0.25 ns at 120 MHz, 0.6 ns at 50 MHz, 1.2 ns at 25 MHz
and 1.5 ns for ``tck``) and hold uncertainty is 50 ps.

Test
----

Every core and fabric flop is a scan flop in eight chains whose lengths differ by at most one.
The TAP flops are not on a chain, so the scan setup holds during shift. The floorplan step
replaces every flop with its scan version. Chains are stitched by location after placement,
with no hop over 250 um and a lockup latch (``sg13g2_dllrq_1``) at each crossing between the
core and fabric trees, and no chain ends on a synchronizer's first stage. The stitch runs in
the placement stage (``flow/scan_stitch.py``), and the scan shift check flushes all eight chains
on the routed netlist.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) cover each bank's read-data
register, each lane, the tracker datapath and the MBIST controller.

MBIST
~~~~~

MBIST runs March C- through each macro's BIST port at 120 MHz. It is started and read back
through the TAP (see *Notchback-DDT interface*, section TAP). A start first holds the datapath.
``pil_ready`` drops, the sequencer and tracker stop at once, and the report unit is left alone so
that it completes its packet. After 8 cycles with every memory enable low, ``A_BIST_EN`` is
raised. Both memory enables are low in the cycle before, the cycle of and the cycle after every
change of ``A_BIST_EN``, as the macro datasheet requires. That holds when a core reset ends a
run too, because the reset drops the enables at once while the ``A_BIST_EN`` registers have no
reset and take the idle controller's 0 at the next two edges.

The macros are tested in four rounds, each of which the round mask can skip. Round 0 takes
banks 0 to 3, round 1 banks 4 to 7, round 2 banks 8 to 11 and round 3 bank 12 and the state
RAM. A round runs March C- on its macros in parallel, up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), one operation a cycle with data backgrounds of all zeros and
all ones. That is 10 x 512 = 5,120 cycles a round. The state RAM shares the banks' address
counter and is enabled only at addresses 0 to 63 of each March element. Each macro has a
comparator at its read-data register (the state RAM's at its output register) that sets a
sticky fail bit.

After the last round ``A_BIST_EN`` drops under the same enable rule and the datapath restarts
as after a core reset, with every bank invalid, every path unseeded and the ingest state
cleared. The restart pulse comes in the last cycle of the hold. The error and drop counters
keep their values.

A run takes 5,120 cycles per round plus 15 for the hold, the ``A_BIST_EN`` changes and the
restart. The full run of four rounds is 4 x 5,120 + 15 = 20,495 cycles against the
specification's 50,000, as the testbench's ``+test=mbist`` run measures in the ``cycles``
field of MBIST_STATUS.

Floorplan
---------

The core is a 3:2 rectangle at 53% starting utilization. The macros take

  13 x 416.64 x 191.34 + 784.48 x 64.36 = 1,036,359 + 50,489 = 1,086,848 um2.

The floorplan step sums the footprints of the synthesized cells without buffers, which come to
735,797 um2 in the synthesis of the frozen RTL that keeps every RTL register as a flop of its
own (704,450 um2 before, when synthesis still merged equal flops). The core area is then

  (735,797 + 1,086,848) / 0.53 = 3,438,953 um2.

The height sqrt(3,438,953 / 1.5) = 1,514.15 um is rounded to 401 rows of 3.78 um, which is
1,515.78 um, and the width 1.5 x 1,514.15 um to 4,732 sites of 0.48 um, which is 2,271.36 um.
The core is then 3,442,882 um2 at a utilization of 0.5294 and an aspect ratio of 1.4985. With
margins of 10.08 um east and west and 11.34 um north and south, the die is
2,291.52 x 1,538.46 um (3.53 mm2). This outline is the die size goal of the block, and the
floorplan stage builds it as given rather than sizing it again from each synthesis: sized from
the netlist of closing run H (0.35% more cell area), the core came out three sites wider and the
die at 3,527,631 um2, over the goal's 3,526,000 um2. The starting utilization then follows the
synthesized area: 0.5301 for the netlist of closing run H on this outline.

Data flows from west to east. The macros sit in a field in the west so that the ingest and the
read path are short, and the logic lies east of it. The floorplan as built is listed below, with
coordinates from the lower left corner of the die.

* A strip 80.16 um wide along the west edge holds the pilot pins and the clock entry at its
  south end.
* The macro field has three columns at x = 90.24, 527.04 and 963.84 um, 20.16 um apart, so it is
  3 x 416.64 + 2 x 20.16 = 1,290.24 um wide and ends 1,370.40 um from the core's west edge.
  Bank b sits in row b / 3 + 1 and column b mod 3. Rows 1 and 2 (R0 above, MX below) face pin
  channel A and rows 3 and 4 face channel B. Bank 12 sits in row 5 of the west column, R0,
  facing channel C, which opens into the south strip. Macros are never rotated by 90 degrees.
* From north to south the core height is a 9 um margin, row 1, channel A (99.72 um), row 2, a
  9 um gap between macro backs, row 3, channel B (99.72 um), row 4, a 9 um gap, row 5 and the
  south strip (332.64 um). That is 9 + 5 x 191.34 + 2 x 99.72 + 2 x 9 + 332.64 = 1,515.78 um.
  The channels were first 69.48 um tall, and global routing then overflowed in channel B, whose
  six banks send their address, data and control east through it on Metal3 and Metal5.
* The channels hold the address registers, read-data registers, comparators and the channel mux
  stage. Each bank's read-data registers are fixed in the two cell rows next to its ``A_DOUT``
  pins, even bits in one row and odd bits in the other, before placement.
* The state RAM (784.48 um wide) sits unrotated at x = 595.68 um, y = 468.72 um, under the
  middle and east columns at the row 5 level, with its east edge in line with the east column
  and its pins facing south.
* Every macro has a halo of 10 um, 2 um on its pin side, in which no cell is placed, and Metal1
  to Metal3 are blocked over it. Metal4 over a macro is already closed by the macro's own supply
  stripes and obstructions. The slivers above the field and between macro backs take no cells.
* East of the field 901.44 um of core width remain for the lanes, the tracker, the report and
  the config units. The standard cells are placed by timing-driven global placement without
  regions, so where each unit lands follows from its connections.

The pins are placed as follows. The 44 pilot pins sit in the middle of the west edge at a
pitch of 4.2 um, and ``core_clk`` on the west edge 10 um above the core's south edge. The 129
report, AHB-Lite and ``fabric_clk`` pins sit at a pitch of 3.36 um from 554.40 to 984.48 um on
the east edge, inside its middle third (516.60 to 1,021.86 um). The south edge has 25 pins.
The TAP pins and ``scan_en`` sit in its middle at a pitch of 9.6 um, each ``scan_in`` and
``scan_out`` pair of chain c at (2c + 1) / 16 of the width, ``core_rst_n`` 40 um from the
core's west end and ``fabric_rst_n`` 40 um from its east end. The macros' ``A_DLY`` pins are
tied high, as their datasheet asks. ``make check-floorplan`` checks these rules on the placed
database, and fails on a copy with a rotated macro and a misplaced pin.

Signals route on Metal2 to Metal5, and over a macro only on Metal5. The global router takes a
layer above a block's highest obstruction as blocked, so the SRAMs' Metal4 obstructions would
close Metal5 over the whole field. The global route stage therefore treats the SRAMs as plain
cells under a Metal4 obstruction of their own outline while it routes, and restores them before
the database is written. With 69.48 um channels the global route ended with 36 overflows after
100 extra iterations, at the east end of channel B. With 99.72 um channels it ends with none.

Read path budget
~~~~~~~~~~~~~~~~

The tightest path is from the SRAM clock to the read-data register at edge 2. The macro's
clock-to-output takes most of the 8.333 ns period. The figures below are those of the placed
design (``make place``) at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period
     - 8.333
   * - setup uncertainty, 3% of the period
     - -0.250
   * - SRAM clock-to-output with 5% derate
     - -6.717
   * - setup of the read-data register
     - -0.333
   * - slack with ideal clocks
     - +1.033

The read-data register therefore sits at the macro's ``A_DOUT`` pins. The second full pass
tapped each macro's clock 0.38 ns ahead of its read-data registers to add that much to the
read path. On its extracted layout (build ``r6``, ECO database, slow corner) the read path had
1.26 to 1.44 ns of slack with the lead in the function and MBIST modes. Less each macro's own
lead, the worst macro keeps 0.93 ns (the state RAM, 1.257 ns with a lead of 0.327 ns) and the
banks 0.96 to 1.06 ns. A macro tapped 0.15 ns late, at the edge of the window below, keeps
0.78 ns. The lead, on the other hand, counts in the skew over
every ``core_clk`` sink, where the macro clock pins belong, and takes setup from the address,
data and BIST-mux paths into the macros. Each macro's clock pin is therefore tapped level with
the mean of its read-data registers, within 0.15 ns either way. The macro's address hold time,
0.95 ns at the slow corner with the tree's clock slew (1.07 ns on the state RAM's ``A_DIN``),
is then met by hold buffers on the address and data paths alone, about 0.38 ns more on each
than with the lead. The hold-buffer share of the cell area, limited to 10%, is measured on the
final layout.

Timing after placement
~~~~~~~~~~~~~~~~~~~~~~

``make place`` runs timing-driven placement and electrical repair, then reports timing before
the clock tree and routing, so every clock is still ideal. Both corners are loaded, and setup
is reported at the slow corner with 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Group
     - Worst setup slack
     - Worst path
   * - ``core_clk``
     - +0.753 ns
     - lane MAC control into the Doppler accumulator
   * - SRAM read
     - +1.033 ns
     - bank clock into its read-data register (section Read path budget)
   * - ``fabric_clk``
     - +3.9 ns
     -
   * - ``tck``
     - +1.5 ns
     -

The path from the ``fabric_rst_n`` port into the core's own synchronizer has a bound of its
own, 2 ns after the port's input delay, which counts from the mean arrival of the ``fabric_clk``
tree, so the bound adds that arrival once the tree is built. The reset also sets the copy acknowledge at once, and
the core must see the reset no later than one cycle after the acknowledge (*Notchback-DDT
interface*, section Register copy). The acknowledge's path runs through the slave's reset tree,
so a reset that arrives within 2 ns of the port leaves most of a core cycle for the synchronizer
to resolve. Hold at the fast corner is -0.76 ns at worst, which is expected before the
clock tree is built. The repair leaves 17 max-slew violations on ``scan_en`` at clock-gate
test-enable pins, for the repair after the clock tree. Routed timing is signed off in every
mode at the slow, typical and fast corners, and release run R4 met setup by 0.194 ns and hold
by 0.0135 ns.

Clock tree
----------

``core_clk`` enters at the southwest corner, where the demodulator's clock root sits, while
most of its loads lie east. A trunk of placed ``sg13g2_buf_16`` buffers on Metal4 and Metal5,
with double width and spacing, runs from the root to eight taps: the west strip in two halves
beside the macro field, the corner under the field, the two pin channels, the state channel and
the east logic in two halves. Further segments end at the lanes' clock gates, the tracker and the
MBIST controller. A trunk segment gets a buffer every 450 um and no more, because each stage adds
about 0.11 ns (extracted) to 0.18 ns (placement estimate) to every sink behind it. The large clock
gates (the lanes, the tracker and MBIST) get a copy in each tap region that holds their
registers, and a further copy for each cluster of eight registers or more that lies over 200 um
from the rest of its region's registers, so that no gated tree branches across such a gap; every
gate hangs on the nearest trunk buffer that is not a tap, at most six
loads to a buffer, so that some gates sit 500 to 800 um from their trunk buffer. Such a branch
gets a repeater one step of 250 um towards its gate wherever its estimated slew exceeds 120 ps,
as any long clock wire does; the trunk's own stages are left as they are. Unrepeated, the four
gates on ``clock_trunk_mbist_1_out`` read 0.48 ns of slew at the slow corner on the extraction
(trial B+ of the run record *Clock tree closure*), since Metal4 and Metal5 put about 0.9 kohm
on such a net at 1.3 mm of wire. Registers inside
the macro field belong to the nearest channel or to the corner under the field. No tree
therefore crosses the macro field, where the router takes upright clock wires round the macros
at three to six times their length.

Below each tap and gate the tree is our own. Its sinks are split by count, level by level,
until no part holds more than eight, the Liberty fanout limit, so every sink sits behind the
same number of buffers, and long branches get repeaters on every sibling alike. The groups
below taps and gates are then delayed to the latest one, and each SRAM's clock pin is tapped
level with its read-data registers (section Read path budget) and trimmed once more after the
tree stage's repairs, which move the SRAM clocks against their registers. The groups are balanced again on
the global route's parasitics and once more in the ECO on the extracted layout, since the
placement estimate takes every clock wire at single width while the trunk is routed at double
width. A gate's group that routing has made the latest, more than 0.08 ns after the next, first
gives up the delay buffers in front of its gate, and an SRAM clock pin that lags its registers
by more than 0.08 ns gives up its own delay buffers, before any other group is delayed: in
closing run E the route took one bank gate's branch round the macro field, and its group and
SRAM clock, balanced on the placement estimate, set an insertion delay of 3.059 ns on the final
extraction before the ECO. ``fabric_clk`` is built to the mean insertion delay of ``core_clk``'s registers, because
the tester drives both from one source in shift and capture, and the ECO adds delay at its port
where routing leaves it more than 0.2 ns early. Left early, it failed hold by up to 1.1 ns on every
crossing from the fabric and at the AHB-Lite outputs in those modes. ``tck`` has a small
balanced tree of its own.

The insertion delay limit is 3.0 ns and the skew limit 0.6 ns over every ``core_clk`` sink,
macro clock pins included, both at the slow corner on the final extraction. The budget below
holds at the tree stage (placement estimate, slow corner) for the latest branch, lane 1's clock
gate, 2,963 um of trunk from the root. It leaves routing drift and the ECO their share.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Segment
     - Insertion, ns
     - Skew, ns
   * - trunk to lane 1's gate, 7 stages
     - 1.30
     -
   * - clock gate and the buffer at its output
     - 0.45
     -
   * - tree below the gate, 4 levels with repeaters
     - 0.80
     - 0.25
   * - balancing of the groups to the latest (tolerance 0.03 ns, delay steps of about 0.13 ns)
     - 0
     - 0.05
   * - SRAM clock pins within 0.15 ns of their read-data registers' mean
     - 0
     - 0.15
   * - tree stage
     - 2.55
     - 0.45
   * - routing drift after the global route's balancing, and the ECO
     - 0.30
     - 0.15
   * - limit
     - 3.0
     - 0.6

The clock slew limit is 150 ps at the slow corner, the corner where slew is worst, and not at
the typical corner. The tree is sized to meet it at the slow corner, with repeaters wherever an
estimated slew exceeds 120 ps and wherever a clock wire runs over 450 um, and its slew is
measured at every clock pin of the tree
(buffers, gates, muxes and register clock pins) at every corner and in every mode on the final
layout (``make layout-checks``). A pin over the limit fails sign-off. The run record *Clock tree
closure* gives the figures of each stage against this budget, and the run record *Tree stage
budget* those of release runs R2 and R3 and of trial T1: the latest branch above landed within
its 2.55 ns (2.521 ns in R2, 2.520 ns in T1). In R2 the tree stage as a whole read 2.774 ns, over
the tree stage's 2.7 ns share, since MBIST's south-west registers, in two clusters 400 um apart
below one gate copy, came last; with a gate copy for each such cluster and the SRAM clocks
trimmed once more after the stage's repairs, trial T1's tree stage read 2.390 to 2.667 ns over
every sink (0.277 ns of skew), within both shares.

Both estimates read long clock wires low. On the final extraction of closing run D, pins on
wires of 470 um read about 1.5 times their placement estimate (0.155 ns against 0.102), while
pins on short wires matched within 10 ps; hence the length rule. A wire whose route must go
round the macro field is longer still: Metal4 is closed over the SRAMs and Metal5 runs east to
west, so an upright clock wire crosses a row of macros only in a gap between them or beyond the
field's ends. In run D one such wire, 338 um between its ends, was routed over 1,060 um round
the state RAM and bank 10 and reached 0.249 ns. The tree stage therefore measures each clock
wire along a path round the macros and puts a repeater halfway along it (at most 500 um on, on a
row); after global routing, a wire whose guides run over 450 um and 100 um beyond the straight
distance gets a repeater halfway along its guided path, since the router does not always take a
gap that the tree stage counted as open.

A clock gate (``sg13g2_slgcp_1``, the only gate with a test enable) drives one
``sg13g2_buf_16``, whose 16 fF input leaves it little room for wire: with the two abutting its
output came to 0.127 to 0.136 ns, and with 20 um between them to 0.151 to 0.157 ns (trial e30
of the run record *Closing run E*). The ECO therefore puts every such buffer that stands more
than 12 um off on the site next to its gate, and moves the cells standing there to the
buffer's old site.

Power grid
----------

The grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Layer
     - Direction
     - Shapes
   * - Metal1
     - horizontal
     - rails along the rows, 0.44 um wide
   * - Metal5
     - horizontal
     - over the rows, a VDD and a VSS strap 2 um wide on adjacent rail lines every 37.8 um.
       Over each macro, pairs of its own 2 um wide and 2 um apart every 37.8 um, starting
       10 um above its lower edge, which cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` stripes (``VDDARRAY!`` joins VDD).
   * - TopMetal1
     - vertical
     - VDD and VSS straps 2.2 um wide and 3 um apart, a pair every 75.6 um
   * - TopMetal2
     - horizontal
     - per rail a bar 10 um wide along the north and the south core edge, the two bars of an
       edge 5 um apart, and between them strap pairs as on TopMetal1

The Metal5 straps form a grid of their own. In the rail grid the grid generator takes the gaps
between Metal5 straps for channels and stops (PDN-0179). Each rail's bars carry its six feed
points, three on each edge at one sixth, one half and five sixths of the width. TopMetal2
lines wider than 5 um keep 5 um to any neighbor that runs beside them for over 50 um (the
kit's TM2.bR), which is why the bars are 5 um apart.

The specification allows a static IR drop of 2% per rail at 1.25 times the power of tracking,
MBIST or scan shift, whichever draws most. Static drop scales with current, so the limit is
2% / 1.25 = 1.6% at that power itself. At the nominal 1.2 V that is 19 mV.

Our estimates put tracking highest. It makes at most one bank access a cycle, 47.6 uW/MHz at
120 MHz or 5.7 mW from the macro datasheet's typical figure, plus about 25 mW of logic and
clock, about 31 mW in all. An MBIST round of four macros draws 4 x 5.7 = 23 mW plus its
controller and clock while the datapath is held, and shift about 10 mW. Tracking at 31 mW
means 26 mA per rail, about 4 mA per feed point. These are estimates. If MBIST comes out above
tracking, its rounds shrink to two macros, seven rounds or about 36,000 cycles, which still
meets the 50,000-cycle limit.
