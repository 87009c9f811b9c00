===========================
Hoarfrost-PIC specification
===========================

Hoarfrost-PIC (block ``pic``, top module ``pic_top``) is a two-stage parallel
interference canceller for the IS-95 reverse link. One instance serves one
sector of the cdma2000 1X channel card, between the sample distributor to the
north and the symbol decoder to the south. It takes chip x2 samples of two
antennas, detects every user's 64-ary Walsh symbol noncoherently, subtracts the
regenerated signal of every finger from the received samples, detects every user
again with its own signal added back, and sends six soft metrics per user and
symbol to the decoder.

The canceller follows the structure in "An FPGA-Based Multiuser Receiver
Employing Parallel Interference Cancellation", sections 2.3 and 4.4. The
residual is formed once per window at sample rate, a conventional detector
follows it, cancellation is partial through a backoff factor common to all
users, and users are time-multiplexed through one shared lane.

The block is built flat on IHP SG13G2 at 122.88 MHz with one lane
(``LANES`` = 1). It holds seven single-port SRAM macros and 60,046 placed
standard cells, against the requirements' block of about 31,000 placed cells,
which it misses (section Units). That count is taken from the final database of
run release_2_1, built by the flow of commit 8f89cfc, with fill excluded and the
macros left out.

Ports, registers, the result record and the rules for configuration changes are
given in the interface specification (Hoarfrost-PIC interface).

Rates and the window
====================

The core clock ``clk`` runs at 100 times the chip rate of 1.2288 Mcps. Each
antenna delivers one sample (a half-chip) every 50 cycles. A Walsh symbol is
64 Walsh chips of 4 PN chips, so it spans 256 chips, 512 samples per antenna and
25,600 cycles. The short PN period of 32,768 chips holds 128 symbols.

Ingest numbers samples with an 18-bit extended count N, made of a 2-bit period
and a 16-bit index. The sample flagged by ``smp_pnroll`` gets index 0 of the
next period, and the first roll after a core reset opens period 0. Samples
before that first roll are dropped. Ring address of sample N is N mod 4096.

A window is one Walsh symbol k (9 bits, counted modulo 512) of every user. The
window delay register D (12 bits) holds the sector's earliest path, and every
finger holds its own path delay d (12 bits) in half-chips. The finger's symbol
starts at sample s = 512k + d, independent of D. Its offset o = (d - D) mod 4096
must lie in 0 to 511. A finger outside that range is skipped in every phase and
sets STATUS.RANGE.

Window k may start once the ring holds every sample that it touches. Its target
is T = 512k + D + 1024 (modulo 2^18), and its start event fires when the last
sample index of the newest ring word, N_w, has reached or passed T, that is when
(N_w - T) mod 2^18 is below 2^17. The comparison uses the active D at the time
it is made, so a lowered D never leaves an event behind.

Event numbering starts when the PN phase becomes known, at the first roll or at
a realignment roll of period P. The first event is k0 = (128P - (D >> 9)) mod 512,
the first window whose earliest sample 512k + D is not before the roll. Events
then fire in order k0, k0 + 1 and so on, whether processing is enabled or not.
Two rules hold from the roll until k0's event:

* No event fires until the newest ring word is one of the new numbering, from
  the word that holds samples 0 to 3 of period P on. An older word can lie two
  periods or more behind T, where the comparison above would read it as current.
* A commit slot lowers D no further than (D >> 9) x 512, the multiple of 512 at
  or below the active D, so D never falls below the multiple from which k0 was
  chosen. The rest of the step continues in the slots after k0's event. A finger
  below the held D is out of range in k0, which skips it and sets STATUS.RANGE.

At an event:

* With CTRL.EN = 1 and no window running, window k starts.
* With CTRL.EN = 1 and a window running, window k is skipped. No results leave
  for symbol k, STATUS.OVERRUN is set and the overrun count rises by one.
* With CTRL.EN = 0, nothing starts and nothing is flagged.

The long code advances at every event in all three cases.

A started window runs stage-1 detection of every active finger (S1),
regeneration (R) and stage-2 detection (S2), never overlapped, and then the
commit slot. With the stage count at 1 only S1 runs, and its records leave. The
ring is changed in place, so R of window k also cancels part of the samples that
window k+1 reads, and the model follows the same order.

A realignment roll can arrive while a window runs. That window is cut two edges
after the roll sample is taken (interface specification, section Realignment
during a window). It runs its remaining phases with unchanged timing, but its
records are discarded and its R writes no word back to the ring. The write-back
has to stop because ingest writes the ring at the new numbering from the roll
on. The window's span lies at the old addresses, and a sweep over words that
ingest has already rewritten would subtract the old window's interference from
new samples.

The ring then stays correct for every later window. A write-back in the two
edges before the cut reaches only old words, because the first word of the new
numbering is written at least 120 cycles after the roll. After the cut the
window writes nothing, however long it still runs. The first window after the
realignment, k0, touches samples from 512k0 + D on. D stays at or above the
multiple of 512 from which k0 was chosen, so these samples lie at or after the
roll, whether a lower D was written before or after it. k0 starts only once
ingest has written, in the new numbering, the word that holds sample
512k0 + D + 1024. Every sample that it reads has therefore been written by
ingest after the roll, and only R of k0 and later windows writes these samples
again, as in normal operation.

The write-back is blocked at the ring SRAMs' write-enable pin registers, for R's
write cycles only. The blocked cycle remains an SRAM access, as a read that
nobody captures, so the ring's arbitration and the ingest buffer see the same
cycles as for the write.

Cycle budget
------------

The budget below is for full load: 40 users of four fingers (two per antenna),
160 fingers on the lane, 80 per antenna.

.. list-table::
   :header-rows: 1
   :widths: 14 64 12

   * - Phase
     - Work
     - Cycles
   * - S1
     - 160 fingers of 64 cycles plus one alignment word each (10,400), and four
       idle cycles per user for the finger-store read-backs (160)
     - 10,560
   * - drain
     - transform, energy, decision and amplitude of the last user
     - 200
   * - R
     - two engines, one per antenna, each running 20 sweeps of four fingers in
       offset order. The spans add to at most 20 x 128 + 128 + 40 = 2,728 words,
       plus 10 cycles per sweep for the parameter loads
     - 2,930
   * - S2
     - as S1
     - 10,560
   * - drain and stalls
     - last user, the commit slot, and lane reads lost to ingest writes (one word
       per antenna every 200 cycles)
     - 500
   * - total
     - against 25,600
     - 24,750

The margin is 850 cycles (3.3%). The R figure holds only when each antenna's
regeneration order is sorted by offset. Each sweep spans 128 words plus the
spread of its own fingers' offsets, and the spreads of sorted sweeps add up to no
more than the delay spread of 511 half-chips (128 words). Word alignment adds at
most two words per sweep. An unsorted order is processed
correctly but slowly, and windows may then be skipped. Per-finger and per-user
overhead are design targets, so the alignment read is hidden when consecutive
fingers use different antennas.

Latency
-------

The worst user has its last path at offset 0, so its last chip is in sample
512k + D + 511. The start event waits for the word that holds sample
512k + D + 1024, which is written 513 to 516 samples later, at most 25,800
cycles. If that user is the last one in S2, its record leaves at most 24,750
cycles after the start. The bound is therefore 50,550 cycles against the
specification's 51,200, a margin of 650 cycles (1.3%). The start target cannot
move earlier because R of the latest finger (offset 511) touches samples up to
512k + D + 1023, so the supported delay spread of 511 half-chips follows from
this bound.

The ring holds 4096 samples per antenna (eight symbols). A running window
touches samples from 512k + D up to 512k + D + 1023, and ingest has written at
most 495 samples beyond the start target by the end of the window, so the span
in use stays under 1,600 samples and ingest never overwrites a sample in use.

Lowering D moves the next start earlier. D is therefore lowered by at most 8
half-chips (400 cycles) per commit slot, which the 850-cycle margin absorbs.
Raising D takes effect at once and only delays the next start.

Arithmetic
==========

Every rule below is bit-exact, and the reference model is the authority on any
detail that this text leaves open. Bits map to signs as 0 to +1 and 1 to -1.

Spreading codes
---------------

The short PN sequences are

* i(n) = i(n-15) ^ i(n-10) ^ i(n-8) ^ i(n-7) ^ i(n-6) ^ i(n-2),
* q(n) = q(n-15) ^ q(n-12) ^ q(n-11) ^ q(n-10) ^ q(n-9) ^ q(n-5) ^ q(n-4) ^ q(n-3),

both started from i(-15) = 1 and i(-14) to i(-1) = 0 (q alike), so chip 0 of the
period is the 1 that follows the run of 14 zeros. Chips 0 to 32,766 follow the
recursion and chip 32,767 is an inserted 0. Window k uses short PN chips
256 (k mod 128) + c for c = 0 to 255, so the inserted chip is the last chip of
every window with k mod 128 = 127.

The long code is a 42-bit Galois register L. One step takes msb = L[41], shifts
L left by one within 42 bits and, if msb was 1, XORs 0x0A8E6F04EF (taps 35, 33,
31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6, 5, 3, 2, 1 and 0). The chip
output is lc(c) = parity(L_c & mask), with L_c the state at chip c before its
step and the mask taken from the finger's entry. The state of window k is the
state at its chip 0, and window k+1 starts 256 steps later. A loaded state is
applied at window 0 of a PN period (Hoarfrost-PIC interface, section Long-code
loading). After a core reset L is 0, so the long code is all zeros until a state
is loaded.

For window k and chip c a finger despreads with

* p_i(c) = (-1)^(i(256 (k mod 128) + c) ^ lc(c)),
* p_q(c) = (-1)^(q(256 (k mod 128) + c) ^ lc(c)).

Detection
---------

For chip c the lane reads a = r(s + 2c) and b = r(s + 2c + 1), two 8-bit
complex samples (taken after the add-back in S2), and forms the offset-QPSK
despread

* y_I(c) = a.I p_i(c) + b.Q p_q(c),
* y_Q(c) = a.Q p_i(c) - b.I p_q(c).

Walsh chip w (0 to 63) is the sum of y over c = 4w to 4w + 3. The 64-point
Hadamard transform gives Y[b] = sum over w of y(w) (-1)^popcount(b & w) for
b = 0 to 63, on I and Q alike.

Bin energy is E[b] = (Y_I[b]^2 + Y_Q[b]^2 + 512) >> 10, rounded half up to 24
bits. A user's sum S[b] adds E[b] over its active fingers. The decision is the
smallest b at which S[b] is largest.

For each bit i of the symbol (0 to 5), M1 is the largest S[b] over bins with bit i
set and M0 the largest over bins with it clear. The metric is
m_i = saturate((M1 - M0) >>> SCALE) to -128 to 127, where the shift is arithmetic
(a floor). A positive metric means that bit i of the symbol is 1.

Amplitude and regeneration
--------------------------

In S1 each active finger records the winning bin of its user,

* A_I = (Y_I[sym] kb + 256) >>> 9, A_Q likewise,

with kb the backoff (4 to 8) and the shift a floor, so the result is rounded half
up. This is the winning bin divided by 64 and scaled by kb/8. Y at the winning
bin is about 512 times the amplitude of one sample (two terms per chip, 256
chips), so A is the sample's amplitude times kb/8 expressed in eighths of an
LSB. The regenerator sums contributions in these units and divides by 8 once per
sample, after the sum. Rounding the amplitude to whole LSBs instead would cost
up to half an LSB per finger before the sum, and respreading A unscaled would
subtract eight times the signal.

The decision word of finger f, at address f of ``u_decisions``, holds sym at
[5:0], A_I at [18:6] and A_Q at [31:19].

The regenerated contribution of finger f at sample n, with m = n - s and
0 <= m <= 512, has

* an I part for m <= 511, chip cI = m >> 1, sign
  uI = (-1)^(i(256 (k mod 128) + cI) ^ lc(cI) ^ parity(sym & (cI >> 2))),
* a Q part for m >= 1, chip cQ = (m - 1) >> 1, sign
  uQ = (-1)^(q(256 (k mod 128) + cQ) ^ lc(cQ) ^ parity(sym & (cQ >> 2))),

with the finger's own mask in lc, and a missing part is 0. Then
c_I(n) = A_I uI - A_Q uQ and c_Q(n) = A_Q uI + A_I uQ. The Q part trails by one sample because of the
offset-QPSK delay, so a finger's span is 513 samples.

R runs on each antenna independently. The antenna's regeneration order, from the
copy that ORDER_SEL selects, is read in slots of four, and slot group g is sweep
g. A sweep's fingers are the entries of its four slots that name active fingers
on this antenna. Other entries contribute nothing. The list ends at the first
byte of 160 or more, or after 80 bytes. Sweeps run in list order, and each is a
read-modify-write pass over its span:

* S(n) = sum of the sweep's c(n),
* r(n) <- sat8(r(n) - ((S(n) + 4) >> 3)), on I and Q alike.

The write-back saturates after every sweep. A single saturation of the total
would need an accumulator wider than any ring word, so sweep membership and
order are part of the function. For example, a sample at -120 with sweep sums of
+20 and -30 (in LSBs) ends at -98 where a single saturation would give -110.

In S2 each finger reads its samples with its own contribution added back,
r'(n) = sat8(r(n) + ((c_f(n) + 4) >> 3)) for n = s to s + 511. Only the finger's
own path is restored, since the user's other paths are interference at this
finger's delay. S2 never writes the ring.

Bit widths
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Bits
     - Range
   * - sample I or Q
     - 8
     - two's complement, -128 to 127
   * - despread term y(c)
     - 10
     - two products of a sample and a sign, -256 to 256
   * - Walsh chip y(w)
     - 12
     - four terms, -1,024 to 1,024
   * - transform output Y
     - 18
     - 64 Walsh chips, up to 2^16 in magnitude
   * - energy E
     - 24
     - (2 x 2^32 + 512) >> 10 is at most 2^23, unsigned
   * - user sum S
     - 26
     - four fingers, at most 2^25, unsigned
   * - metric difference M1 - M0
     - 27
     - -2^25 to 2^25
   * - metric m_i
     - 8
     - saturated after the shift
   * - amplitude A
     - 13
     - at most 2^16 x 8 / 512 = 1,024 in magnitude, stored in 13 bits so that
       the decision word fills 32 bits
   * - decision word
     - 32
     - sym (6), A_I (13), A_Q (13)
   * - finger contribution c(n)
     - 13
     - at most 2,048 in magnitude
   * - sweep sum S(n)
     - 15
     - four fingers, at most 8,192 in magnitude
   * - write-back before saturation
     - 12
     - r - ((S + 4) >> 3), at most 1,152 in magnitude
   * - result record
     - 64
     - six metrics, symbol number, user, stage

Units
=====

One module per file carries the prefix ``pic_``. The cell counts are the
estimates made before synthesis. Synthesis flattens the design, so only the
totals given below the table are measured.

.. list-table::
   :header-rows: 1
   :widths: 16 66 10

   * - Unit
     - Function
     - Estimate
   * - ``pic_top``
     - ports, reset sequence, lanes by ``LANES``
     -
   * - ``pic_ingest``
     - sample numbering from the PN roll, four-sample words per antenna, ring
       write requests
     - 600
   * - ``pic_ring``
     - four ring SRAMs, port arbitration with ingest first, capture registers at
       the macro edge, 128-bit lane read and one RMW port per antenna
     - 1,200
   * - ``pic_pnref``
     - short PN and long-code state at each window boundary, armed long code
     - 300
   * - ``pic_seq``
     - start events, phases, finger order, context reads and prefetch, commit
       slot, phase enables issued a cycle early, overrun and skip, the cut of a
       window at a realignment
     - 1,500
   * - ``pic_lane``
     - stage-2 add-back, despread of four chips per cycle
     - 2,500
   * - ``pic_fht``
     - 64-point radix-2 streaming Hadamard transform on I and Q, 12 to 18 bits,
       one bin per cycle
     - 4,500
   * - ``pic_detect``
     - two pipelined 18 x 18 squarers, energy rounding, 64 x 26-bit user sum,
       finger store, argmax, metrics, amplitude
     - 7,500
   * - ``pic_cancel``
     - decision store, two regeneration engines of four respreaders, sweeps from
       the regeneration order
     - 8,500
   * - ``pic_out``
     - result queue of 8 records, 64-bit valid/ready port, count of the records
       queued ahead of the running window and their flush at a cut
     - 800
   * - ``pic_apb``
     - APB slave, request and acknowledge crossing, register file, table queue,
       ID
     - 1,500
   * - ``pic_sync``, ``pic_icg``, ``pic_mux``, ``pic_id``, ``pic_sram_*``
     - synchronizer, clock gate (sg13g2_slgcp_1), select multiplexer
       (sg13g2_mux2_1), ID tie cells (sg13g2_tiehi, sg13g2_tielo) and SRAM
       wrappers
     -

The estimates add to about 28,500 synthesized cells and 0.70 mm² of cell area.
The requirements ask for a block of about 31,000 placed cells, and the block
misses that figure. The RTL of release 2.1 synthesizes to 46,066 standard cells
besides the seven macros, with 0.89 mm² in the slow Liberty, 11,369 flops and
146 clock gates, at ``LANES`` = 1, the smallest choice. The final database of run
release_2_1 holds 60,046 placed cells, as scripts/cell_breakdown.py counts them.
The back end adds the clock tree (4,486 cells, 792 of them balance buffers
behind the gates), the scan-enable tree (1,877 cells, 13,695 um²), the core
reset tree (195), hold cells (775), the split ties, the port, placement and
repair buffers and the antenna diodes, and the base holds 867 spare cells with
258 ties. Of the hold cells, 421 come from the clock-tree stage and 354 from
the ECO (246 for the functional mode and 108 for the shift mode), and 153 of
them delay scan inputs (SCD), 249 functional data inputs, 326 SRAM inputs and
47 other pins. runs/cell_breakdown.rst gives the breakdown by unit, with each
unit's flops against the state that this specification requires, and by flow
stage. About 2,700 of the flops are staging registers and an ingest queue
beyond that state, and removing them would save an estimated 5,000 placed
cells, far from the requirements' figure. signoff/pending lists the miss.

Only ``LANES`` = 1 is built. ``LANES`` = 2 would give each lane its own context
and finger store (nine macros), put the lanes on opposite antennas, double the
respreaders and place the second lane's table at 0x1000.

Result queue
------------

``pic_out`` keeps seven records in clock-gated slots and the eighth in the
output register. ``soft_ready`` arrives 3.7 ns into the cycle, so the queue's
next state and the enables of the slot gates and of the output register's gate
are formed twice from registers and the core's other signals (function
``queue_next``), once for ``soft_ready`` at 0 and once at 1. ``soft_ready`` only
selects between the two through one 2:1 multiplexer per bit, a kit cell
(sg13g2_mux2_1) behind ``pic_mux``, because synthesis would otherwise fold the
port back into the next-state logic. The selected state has 22 bits:

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Field
     - Bits
     - Content
   * - ``load``
     - 1
     - enable of the output register's clock gate
   * - ``write``
     - 7
     - enables of the slot gates, one hot at slot ``tail`` on a push, else 0
   * - ``valid``
     - 1
     - ``soft_valid``
   * - ``head``
     - 3
     - slot of the oldest queued record, 0 to 6
   * - ``tail``
     - 3
     - slot that the next queued record takes, 0 to 6
   * - ``count``
     - 3
     - records in the slots, 0 to 7. The output register is not counted,
       because ``soft_valid`` tells whether it holds a record.
   * - ``older``
     - 4
     - records ahead of the running window, the output register's included,
       0 to 8

In each copy an arriving record is taken unless the queue is full,
``core_block`` is high or the window's records are discarded. It goes straight
to the output register when that register is empty or being emptied and the
slots are empty, and into slot ``tail`` otherwise (a push). The output register
takes slot ``head`` when it is empty or being emptied and the slots hold a
record (a pop). A push and a pop on one edge leave ``count`` unchanged. A cut
(``win_cut``) has priority over a push: tail and count are set from the older
records that stay, counted after a pop on the same edge, and ``soft_valid``
falls when none remains. ``core_block`` stops every push and pop and clears
``soft_valid``, and head, tail and count keep their values until the core reset
unless a cut falls on the same edge.

The queue is full when ``soft_valid`` is 1 and ``count`` is 7, both registers,
and the drop event ``ev_dropped`` is formed from the full flag, the arriving
record, ``core_block`` and ``win_discard``. A drop therefore never depends on
``soft_ready``, and a record that arrives at the edge at which a full queue
transfers one is dropped (interface specification, section Result output).
STATUS.DROPPED and the drop count are formed in ``pic_apb`` from
``ev_dropped``, so none of them is among the 22 bits.

Release 1.3's ``u_out.older_sent``, a transfer while a record ahead of the
running window waits (mutant 6 of its draw), is a variable of ``queue_next``.
It is 0 in the copy for ``soft_ready`` at 0 and equals ``soft_valid`` with a
nonzero ``older`` in the copy at 1, and it reaches the registers only through
the older, tail, count and valid bits, so the netlist no longer has it as a
net of its own.

The output register's data select uses ``count`` where release 1.3 used its
pop term, so it needs no ``soft_ready``. The register is clocked only when
``load`` is 1, and ``load`` is a pop, which needs a queued record, or a record
sent straight on, which needs empty slots. On every edge that clocks the
register ``count`` is therefore nonzero exactly when it takes slot ``head``.
No invariant of the queue state is needed, and none should be assumed: while
``core_block`` is high the output register is empty with records left in the
slots until the core reset.

``soft_ready`` has the input budget of section Port timing. In the synthesized
netlist it passes one gate to each of its 22 endpoints, the D pins of
``soft_valid``, head, tail, count and older and the enable pins of the eight
clock gates. Release 1.2 took it through up to 10 gates. The synthesized
netlist of release 1.3 (``make eco-synth`` at commit ad79a6b) took it through
up to 17 gates, to ``u_out.tail[1]``, and to 86 endpoints that include the
output register's data. The figure of 19 belongs to release 1.3's ECO on the
release 1.2 netlist (runs/eco_1_3.rst): its first plain cone took the port
through 19 gates and missed setup by 0.40 ns after routing, and the signed-off
ECO built each cone for both values of the port, so that the port's input
buffer drove the 19 mux selects of those copies and left +0.048 ns at slow.
Setup slack at the 22 endpoints is taken from the release's sign-off run.

The function is that of release 1.3 cycle for cycle, which ``make
queue-equiv`` proves by k-induction on a miter of the two queues
(tests/queue_equiv/). ``make queue-equiv-bad`` must see the proof fail on each
of two changed copies, and scripts/ci_check.sh runs both.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Scope of the proof
   * - Reference
     - ``pic_out`` of release 1.3, taken from its RTL patch (eco/rtl.patch at
       commit ad79a6b) under the module name ``pic_out_1_3``
       (tests/queue_equiv/pic_out_1_3.sv). Without that file the proof fails.
   * - Compared on every step
     - ``soft_valid``, ``soft_data`` and ``ev_dropped``, the registers head,
       tail, count and older, the contents of the seven slots, and the enables
       of the seven slot gates and of the output gate
   * - Free inputs
     - ``core_rst_n`` after the first step, ``core_block``, ``rec_valid``,
       ``rec_data``, ``win_running``, ``win_cut``, ``win_discard`` and
       ``soft_ready``
   * - Start
     - both queues in a core reset with equal slot contents, since the slots
       have no reset
   * - Cells
     - ``pic_mux`` and ``pic_icg`` are read as RTL, not as black boxes. Their
       kit cells are modelled as a 2:1 multiplexer and as a latch, open while
       the clock is low, followed by an AND, and the clock toggles on every
       step.
   * - Test inputs
     - ``scan_en`` held at 0, as in the sign-off comparison, because with every
       gate open the output register takes records that the scan flops never
       capture in shift. ``pic_out`` has no ``test_mode`` input.
   * - Depth
     - 8 steps. The base case and the induction both pass, so the proof is
       complete.
   * - Bad inputs
     - ``older_sent`` counted with no older record waiting, and the ``tail ==
       5`` term of slot 5's write enable inverted in the copy for
       ``soft_ready`` at 1. Each fails the base case and the induction.

Metal-programmable ID
=====================

ID reads 0x50494333 in release 2.0. Bits 31 to 8 (0x504943) are constants in
``pic_apb``. Bits 7 to 0 are the revision byte, 0x33 in release 2.0, and come
from ``pic_id`` (instance ``u_apb.u_id``). Every bit has a pair of tie cells,
an sg13g2_tiehi and an sg13g2_tielo, and the parameter ``REVISION`` selects the
cell that drives the bit into the register read. The other cell stays in the
netlist with its output open, because both cells are marked keep. A later
revision made in metal alone moves the bits that change from one cell of their
pair to the other.

Every release, base or metal, takes the next value of the byte, counted in ASCII
characters: 0x31 ('1') in release 1.2, 0x32 in release 1.3 and 0x33 in release
2.0. The first metal revision of base 2.0 takes 0x34, the next one 0x35, and a
later base release takes the first value that no release has used. After 0x39
the count goes on at 0x41 ('A').

A metal revision is an ECO on the taped-out base. ``REVISION`` stays 0x33 in
rtl/, so that ``make`` still builds the base. The revision's new byte goes into
the ECO's RTL patch in eco/, and a script moves the changed bits on the base
database. The edited layout is checked by LVS and by equivalence against the
patched netlist, and the bench reads the new ID on that netlist.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 38

   * - Bit
     - 2.0 value
     - Driving cell
     - Open cell
   * - 0, 1, 4, 5
     - 1
     - ``u_apb.u_id.g_bit[i].u_high``
     - ``u_apb.u_id.g_bit[i].u_low``
   * - 2, 3, 6, 7
     - 0
     - ``u_apb.u_id.g_bit[i].u_low``
     - ``u_apb.u_id.g_bit[i].u_high``

These are the cell names after synthesis flattens the design, and the cells
drive the nets ``u_apb.u_id.g_bit[i].high`` and ``u_apb.u_id.g_bit[i].low``. The
two tie cells that synthesis maps for the design's other constants are not part
of the pairs.

Placement and layers
--------------------

flow/id_pairs.tcl places the pairs at the start of the legal-placement stage,
before repair and legalization. It finds the sixteen cells by the hierarchy
``u_apb.u_id`` and their masters and places the pairs side by side in one row,
bit 0 at the west end, each pair with its tie-high cell west of its tie-low
cell. The tie-low cell is mirrored, so that the two output pins of a pair face
each other across the common cell edge, 0.67 um apart. The eight pairs
(30.72 um) take the free span of a row nearest to the centroid of the bits'
loads, and their cells are fixed (FIRM), so legalization keeps every pair
abutted. Both cells of a pair and both of its nets are dont_touch, so that
neither the repairs nor the tree stage's tie splitting (at 200 um) can move a
load onto another cell. Both marks are set before repair, which is where tie
cells are first split or buffered. The script stops unless it finds exactly
sixteen cells and every bit drives its loads from one cell. On release 2.0's
6_stitch.odb the row of pairs stands at (1,754.88, 748.44) um, 0.4 um from the
centroid of its eight loads.

flow/spare_picture.py checks on the final database that the loads of every bit
hang directly on one output of its pair with no buffer or inverter between,
that the other output is open, that both nets are dont_touch, that the pair is
abutted and fixed, and that the bits read 0x33.

The router reaches a tie cell with a Via1 on its Metal1 output pin and runs on
from Metal2. None of the 1,791 tie nets in the final database of release 1.2
has a Metal1 wire. In the routed test every bit's net leaves its cell through a
Via1, then either a Metal2 stub of 0.8 to 4.6 um or a Via2 stacked on the Via1
(bits 1 and 7), and runs to its load on Metal3 (bit 0 also on Metal4). A change
of one bit therefore touches two layers at its pair: Via1, which moves from one
output pin to the other, and Metal2, where a jog joins the new pin to the
existing stub or Via2. A change in one layer alone would need a
Metal2 path of the bit's net over both pins, with Via1 on one of them. The pins
are 0.67 um apart in x and do not overlap in y (L_HI from 2.165 to 2.91 um in
the cell, L_LO from 0.485 to 1.23 um), so that path is an L whose short leg runs
against the vertical direction of Metal2. The detailed router does not draw
such a path, and a stub drawn before routing or added after it would have to
keep the Metal2 of other nets off the pair. The flow does neither, so a revision
is changed at Via1 and Metal2 next to its pairs.

This is a known limitation against the aim of a change in one layer. A
one-layer structure would need both choices drawn in advance as fixed shapes
(each tie output on its own Via1 and Metal2 stub to a landing under a fixed
Metal3 segment of the bit's net, with Via2 on the selected landing) and Metal2
and Metal3 blockages around the pair. The flow has no step that draws fixed
signal shapes before the router, so it was not built for release 2.0. A
revision therefore touches Via1 and Metal2 at the pair, and its jog must be
checked for the minimum-step rule.

Memories
========

All macros are single-port with one-cycle access. Read data is registered at the
macro's pin edge and used a cycle later, because the access takes up to 6.7 ns of
the 8.14 ns period at the slow corner. The wrappers tie the bit masks high,
A_DLY high and the BIST inputs low. Flops that drive SRAM pins have a
synchronous reset or none, so an asynchronous reset never changes a pin during a
write.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Instance
     - Macro
     - Contents
     - Accesses per window
   * - ``u_ring0_even``, ``u_ring0_odd``, ``u_ring1_even``, ``u_ring1_odd``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - per antenna, 1024 words of four samples ({Q, I} at bits 16j+15 to 16j),
       even words in ``_even`` at address w >> 1, odd words in ``_odd``
     - a word pair per lane cycle in S1 and S2, each word read and written once
       per sweep in R, 64 ingest writes per macro
   * - ``u_context``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - finger table (entries 0 to 159) and two copies of the regeneration orders
       (160 to 199)
     - one read per finger per phase, order reads in R, writes only in commit
       slots
   * - ``u_fingers``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - transform I and Q (2 x 18 bits) of the current user's four fingers at
       entry 64f + bin
     - one write per bin, four read-backs per user in idle slots lined up by
       delaying the write stream
   * - ``u_decisions``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - stage-1 decision word per finger
     - 160 writes in S1, eight reads per sweep pair in R, four reads per user in
       S2

The winning bin is known only after the last bin of finger 3 has been written,
about six cycles later. The next user's finger 0 would overwrite entry 0 by then,
so the write stream is delayed and four idle cycles per user carry the
read-backs.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.138 ns (122.88 MHz)
     - everything except the APB side of the bridge
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - APB slave, its half of the crossing, BRIDGE register, ``irq``

The clocks are asynchronous. The only timing exceptions are on the APB crossing,
a ``set_max_delay -ignore_clock_latency`` of 8.0 ns with ``set_false_path
-hold`` between the two clocks, because every crossing signal is either a
synchronized handshake or a bus held stable until the handshake completes. Setup
uncertainty is 0.25 ns and hold uncertainty 50 ps in every mode.

Core reset
----------

``rst_n`` is synchronized on assertion as well as on release, so that an
asynchronous edge never reaches the flops that drive SRAM pins or the soft
stream in mid-cycle. The sequence is:

#. ``rst_n`` passes two flops without reset. When their output is low,
   ``core_block`` rises (three ``clk`` edges after ``rst_n`` falls). It blocks
   every SRAM write enable and ``soft_valid`` at their final flops and freezes
   the bridge's record of uncommitted writes.
#. Sixteen ``clk`` cycles later the asynchronous core reset ``core_rst_n``
   asserts, driven from a flop, and clears the core.
#. On release both deassert on the same edge, three ``clk`` edges after
   ``rst_n`` rises.

``rst_n`` must stay low for at least 24 ``clk`` cycles with ``clk`` running. In
``test_mode``, ``core_rst_n`` follows ``rst_n`` directly through a multiplexer so
that scan controls it. A core reset keeps the context SRAM's contents and clears
everything else of the core. What it means at the ports is in the interface
specification, section Resets.

APB reset
---------

``apb_presetn`` asserts asynchronously and is released through a two-flop
synchronizer in the ``apb_pclk`` domain, bypassed in ``test_mode``. It resets
only the APB side of the bridge, and the core keeps running.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Settings
   * - ``func``
     - ``clk`` 8.138 ns, ``apb_pclk`` 20 ns, ``test_mode`` and ``scan_en`` held at
       0 by case analysis
   * - ``shift``
     - both clocks 40 ns (25 MHz), ``test_mode`` held at 1, ``scan_en`` timed as a
       live input, every port at 16 ns input or output delay

Holding the test controls at 0 in ``func`` keeps the scan-enable and reset-bypass
trees, which also reach the ``apb_pclk`` flops, out of the 8.0 ns crossing bound.
In ``shift`` the free ``scan_en`` lets shift, capture and the enable's own
transitions all be timed at the test clock.

The flow's repair stages read the functional constraints with both test controls
free, so that the shift paths are timed and repaired at the core clock. There
``scan_en`` has a multicycle path of three core periods to ``clk``, about its
24 ns in ``shift``, and a false path to ``apb_pclk``, because its input delay
and the clock's mean arrival already use up the 8.0 ns crossing bound. Its
buffer tree is therefore the one that placement repair builds for slew and
fanout, and it is not sized up. The ECO removes both exceptions before its
shift-mode hold repair, and sign-off times ``scan_en`` in ``shift`` only.

Full scan uses six chains of 1,894 or 1,895 flops (11,369 in all), balanced in
length. Each chain takes a horizontal band of flops and runs east along the
lower half of the band and back west along the upper half, so that it starts
and ends near the scan ports. Along each half band it passes through windows of
400 um in x (``SCAN_WINDOW_UM``), and inside a window the flops of one clock
gate follow each other. Most shift paths therefore join two flops of one branch
of the clock tree, whose clocks arrive together and need no hold delay. In
release 2.0 the chains cross from one gate's branch to another 677 times,
against 1,270 with 100 um windows, for about 10% more scan wire
(runs/flow_2_0.rst). In release 2.1 chain 4 has the two lockup latches
(sg13g2_dllrq_1) where it enters and leaves the ``apb_pclk`` flops, and no chain
ends on the first stage of a synchronizer.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Interface
     - Edge
     - Budget in ``func``
   * - ``smp_valid``, ``smp_data``, ``smp_pnroll``
     - north
     - input delay 3.3 ns, leaving 4.59 ns to the port registers
   * - ``soft_valid``, ``soft_data``
     - south
     - output delay 3.7 ns, leaving 4.19 ns from the registers
   * - ``soft_ready``
     - south
     - input delay 3.7 ns, leaving 4.19 ns to the queue's 22 endpoints
   * - APB ports and ``irq``
     - west
     - input and output delay 10 ns of the 20 ns period
   * - ``rst_n``, ``apb_presetn``
     - west
     - half the period of the clock that samples them
   * - ``test_mode``, ``scan_en``
     - west
     - held at 0, so not timed
   * - ``scan_in``, ``scan_out``
     - west
     - half the ``clk`` period, and 16 ns in ``shift``

Every input is driven by sg13g2_buf_4 and every output loads 10 fF. Every
functional output is driven from a flop. ``irq`` comes from an APB-domain flop,
so it is timed against ``apb_pclk``.

Floorplan
=========

The floorplan script places the macros and pin regions by query of the macro
sizes and port names. The outline is fixed with the frozen netlist.

Outline
-------

The die is 3,195.36 by 1,081.08 um (3.454 mm²), within the die-area goal of
3,455,000 um². The core is inset from it by 10 um, rounded up to whole sites on
the west and east (10.08 um) and whole rows on the north and south (11.34 um), so
the macros that stand flush with the core keep a strip between their outer edges
and the die edge. The core runs from (10.08, 11.34) to (3,185.28, 1,069.74) um,
3,175.20 by 1,058.40 um (6,615 sites by 280 rows). Die size and inset are
settings of the flow (``DIE_WIDTH_UM``, ``DIE_HEIGHT_UM`` and ``CORE_MARGIN_UM``
in flow/flow.mk).

The die was sized once from the frozen netlist. The seven macros cover

* 4 x 784.48 x 191.34 um = 600,410 um² (ring),
* 784.48 x 118.78 um = 93,181 um² (context),
* 596.48 x 118.78 um = 70,850 um² (finger store),
* 416.64 x 191.34 um = 79,720 um² (decisions),

in all 844,160 um². The synthesized cells, with the ties split into cells of at
most eight pins, cover 900,104 um² by their abstracts. At 52% the core needs
3,354,354 um², and a 3:1 rectangle of that area is 3,172.2 by 1,057.4 um, which
snaps to the core above. The starting utilization is now a result of the
floorplan, which reports it, and scripts/check_floorplan.py holds it to 52% within
0.5 points. The frozen netlist gives 51.9%.

Utilization is quoted on four bases, which must not be compared with each other:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Basis
     - Value (run release_1_2)
   * - starting utilization (floorplan report, check_floorplan.py)
     - synthesized standard-cell area and macro area over core area
     - 51.9%
   * - design utilization (OpenROAD ``report_design_area`` in the stage logs)
     - area of every placed instance, macros and buffers included, over core area
     - 58% at legal placement, 60% from the clock tree on
   * - sign-off utilization (``utilisation_pct`` of the sign-off report)
     - final standard-cell area without fill, and macro area, over core area
     - 60.7%
   * - placement density (``PLACE_DENSITY``, 0.60)
     - the global placer's target cell density in each bin of the area left free
       by the macros and halos
     - 0.60

Macro placement
---------------

The macros stand in two rows along the long core edges with their pin edges
facing the middle band. Every macro has its signal pins on Metal2 along one long
edge, which lies at the bottom in R0 and at the top in MX. The two ring pairs
stand one above the other, so the lane's front end sits between them, and data
flows from the samples at the north, through the rings in the west, along the
lane from west to east and out at the south east.

Each row starts at the west core edge, and its macros follow one another 4.8 um
apart. In the north row the gap east of ``u_ring0_odd`` is widened to 120 um for
the sample pins.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 18 28

   * - Instance
     - Orientation
     - x (um)
     - y (um)
     - Note
   * - ``u_ring0_even``
     - R0
     - 10.50
     - 878.40
     - north-west corner of the core
   * - ``u_ring0_odd``
     - R0
     - 800.10
     - 878.40
     -
   * - ``u_context``
     - R0
     - 1,704.90
     - 950.96
     - east of the 120.32 um sample-pin gap
   * - ``u_ring1_even``
     - MX
     - 10.50
     - 11.34
     - south-west corner of the core
   * - ``u_ring1_odd``
     - MX
     - 800.10
     - 11.34
     -
   * - ``u_decisions``
     - MX
     - 1,589.70
     - 11.34
     -
   * - ``u_fingers``
     - MX
     - 2,011.14
     - 11.34
     - the soft-stream pins use the 577.66 um east of it

Positions are the lower-left corners of the placed outlines. The macro placer
puts each macro up to 0.42 um east of its computed position, which is why the
rows start at 10.50 rather than 10.08 um. Because the x positions are not
multiples of the 0.48 um Metal2 track pitch, pin access reaches 275 SRAM pins off
the track grid (run groute_first). The north row ends at x = 2,489.38 um, which leaves
696 um of full-height cell area in the north east for the sequencer, and the
south row ends at 2,607.62 um.

Every macro has a placement keep-out (halo) of 12 um on every side, and the rows
within it are cut. Along the pin edge it gives the router 28 Metal3 tracks to
turn about 140 driven pins and 200 tied pins per ring macro towards their flops
and tie cells, and along the sides it closes the 4.8 um gaps between macros so
that no cell is stranded there. In the placed database no cell lies closer than
12.22 um to a macro. The middle band runs from y = 202.68 to 878.40 um
(676 um high). The macros and halos leave 1,344,875 sites (2.44 mm²) for cells.
Measured against that free area rather than the core, the synthesized cells fill
37% of it, and the placed cells of run release_2_1 49% in the final database
(1.205 mm²). This is a fifth basis beside those of the table under Outline.

The registers that drive SRAM inputs and the registers that capture SRAM outputs
are found from each macro's pins before global placement and packed by the global
placement script into the rows beyond the pin-edge halo, next to their pins: each
goes to the free span nearest the mean x of its pins, in the row that adds the
least distance from the pin edge, with six free sites beside it (85% fill), within
60 um of the halo (``PIN_REGISTER_PADDING_SITES`` and ``PIN_REGISTER_BAND_UM``).
They are held there through both rounds of global placement and are legal already
when the placement is legalized. Left to the placer, the read-capture registers
had been pulled towards their loads, and read nets reached 342 um. With the
packing they measure 28 um median and 39 um at most after placement, for 850
registers. The regeneration engines sit at their ring pairs, ingest
below ``u_ring0_odd``, the sequencer below ``u_context``, the APB bridge at the
west edge, and the lane runs east through the band to ``pic_out`` at the south
east, next to the finger-store and decision ports.

Pins
----

Each pin region is the gap that its edge leaves between the macros, less the
12 um halo at either end. The pins lie on the die edge. The placed positions are
those of the final database of run release_1_2, which are those of release 1.0
(run signoff_release) and of release 1.3.

Up to release 1.3 the pin placer chose each position within its region, next to
the cells that the pin reaches. From release 2.0 the global placement stage
places every signal pin where flow/pins.csv lists it, fixed, and stops unless
each pin's box is the listed one and every signal pin is listed. flow/pins.csv
is generated by scripts/pin_list.py from release 1.3's abstract
(tests/cases/lef_1_3/pic_top.lef). With release 2.0's netlist the pin placer
had moved 100 of the 201 signal pins, by up to 240 um (runs/flow_2_0.rst), so
the chip's floorplan would not have held. The regions in the table below are
where the pin placer was free to go; the positions are now those of the list.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 24 24

   * - Edge
     - Ports
     - Layer
     - Region (um)
     - Placed (um)
   * - north
     - ``smp_*`` (34)
     - Metal2
     - x = 1,596.58 to 1,692.90
     - x = 1,596.96 to 1,628.64
   * - south
     - ``soft_*`` (66)
     - Metal2
     - x = 2,619.62 to 3,173.28
     - x = 2,620.32 to 2,682.72
   * - west
     - APB, ``irq``, clocks, resets, test and scan (101)
     - Metal3
     - y = 214.68 to 866.40
     - y = 571.62 to 865.62

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so only
Metal5 crosses them.

Spare cells
===========

The base layers hold 867 spare cells, so that a later change of the function
can be made in the metal layers alone. flow/spares.tcl places them at the start
of the legal-placement stage, after global placement and scan stitching, so the
spare flip-flops are on no scan chain. Every spare is named
``spare_r<region>c<cluster>_<n>`` and its tie cells
``spare_r<region>c<cluster>_tie<n>``, and each tie net the name of its tie cell
with ``_net`` appended. A net and a cell of one name break the netlist's reading
(Yosys refuses the cell) and the parasitics' name map (the timer reads the net's
nodes as pins of the cell and drops their coupling), as the first 2.0 builds
showed (runs/flow_2_0.rst).

Kinds and numbers
-----------------

The core is cut into three regions, each a third of its width (1,058.4 um).
flow/spare_plan.py derives the set of a region from release 1.3's change built
without the port cofactors, which is 203 gates and 5 flip-flops, 208 cells in
all. The ECO record's figure of 208 counts these cells. It compares the
synthesized netlists of release 1.2 (``make synth`` at commit 740d5d6) and
release 1.3 (``make eco-synth`` at commit ad79a6b) endpoint by endpoint, and
assigns every gate of the change to the unit of the register it feeds, the
output queue first. The output registers ``soft_valid`` and ``ev_dropped`` at
the top count with the queue.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Unit
     - Gates
     - Flip-flops
     - Registers changed
   * - ``u_out`` and its output registers
     - 140
     - 4
     - 20
   * - ``u_apb``
     - 37
     - 0
     - 2
   * - ``u_ring``
     - 26
     - 0
     - 4
   * - ``u_seq``
     - 0
     - 1
     - 1

The numbers of a region follow from that table in four steps.

* Every region holds the change's gates of each kind. A kind that the control
  logic uses and the change does not gets its share of the 4,115 gates in the
  fan-in of the 1,830 control registers, applied to the 203 gates. That adds two
  sg13g2_mux2_1 (0.9%).
* The region that holds the output queue (region 3 in release 2.0) holds the
  queue's 140 gates a second time, because a change of release 1.3's kind to the
  queue's state must be made in both the ready=0 and the ready=1 next-state copy.
  It also holds one sg13g2_mux2_1 for each of the 20 queue registers that the
  change touches, which selects between the two copies.
* Every region holds cells that a metal change needs beyond its gates: two
  sg13g2_buf_2 and one sg13g2_buf_4 for a net that leaves its cluster, two
  sg13g2_dlygate4sd3_1 for hold, and one sg13g2_slgcp_1 for a new enable.
* Every cluster holds two sg13g2_antennanp diodes, because a diode is a base
  cell and the new routes of a metal change land on gate inputs.

Five sg13g2_sdfrbpq_1 on ``clk`` stand in every region, and three more on
``apb_pclk`` stand beside the APB bridge. flow/spare_cone.csv holds the change by
unit and kind, and flow/spares.csv holds the set. Each file names the command
that wrote it, with the two netlists copied to build/spares/release_1_2 and
build/spares/release_1_3.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Cell
     - Change of 1.3
     - Queue's part
     - Region 1 and 2
     - Region 3
     - Total
   * - sg13g2_nor2_1
     - 37
     - 21
     - 37
     - 58
     - 132
   * - sg13g2_inv_1, sg13g2_nand2_1
     - 33 each
     - 23 each
     - 33 each
     - 56 each
     - 122 each
   * - sg13g2_o21ai_1
     - 19
     - 11
     - 19
     - 30
     - 68
   * - sg13g2_a21oi_1
     - 14
     - 13
     - 14
     - 27
     - 55
   * - sg13g2_nor3_1
     - 12
     - 11
     - 12
     - 23
     - 47
   * - sg13g2_xnor2_1
     - 11
     - 10
     - 11
     - 21
     - 43
   * - sg13g2_a22oi_1
     - 10
     - 4
     - 10
     - 14
     - 34
   * - sg13g2_nor2b_1
     - 7
     - 5
     - 7
     - 12
     - 26
   * - sg13g2_mux2_1
     - 0
     - 0
     - 2
     - 20
     - 24
   * - sg13g2_nand3_1
     - 5
     - 4
     - 5
     - 9
     - 19
   * - sg13g2_nand2b_1, sg13g2_nor4_1
     - 4 each
     - 4 each
     - 4 each
     - 8 each
     - 16 each
   * - sg13g2_nand4_1
     - 4
     - 1
     - 4
     - 5
     - 13
   * - sg13g2_nand3b_1
     - 3
     - 2
     - 3
     - 5
     - 11
   * - sg13g2_xor2_1
     - 2
     - 1
     - 2
     - 3
     - 7
   * - sg13g2_a221oi_1
     - 2
     - 0
     - 2
     - 2
     - 6
   * - sg13g2_a21o_1, sg13g2_and2_1, sg13g2_and3_1
     - 1 each
     - 1 each
     - 1 each
     - 2 each
     - 4 each
   * - sg13g2_buf_2, sg13g2_dlygate4sd3_1
     -
     -
     - 2 each
     - 2 each
     - 6 each
   * - sg13g2_buf_4, sg13g2_slgcp_1
     -
     -
     - 1 each
     - 1 each
     - 3 each
   * - sg13g2_antennanp
     -
     -
     - 14, 26
     - 18
     - 58
   * - sg13g2_sdfrbpq_1 on ``clk``
     - 5
     - 4
     - 5
     - 5
     - 15
   * - sg13g2_sdfrbpq_1 on ``apb_pclk``
     -
     -
     - 0, 3
     - 0
     - 3
   * - all
     - 208
     - 144
     - 230, 245
     - 392
     - 867

The 867 spares come with 258 tie cells. They are 1.59% of the 54,362 cells at
legal placement of release 2.0, and 1.63% of the 53,237 cells other than spares
and their ties.

Places
------

Within a region, half of the gates and all ``clk`` flip-flops stand in clusters
beside the control logic that lies in the region, the rest in six clusters on a
grid over the band between the macro rows, at 1/6, 1/2 and 5/6 of the region's
width and at 1/4 and 3/4 of the band's height. flow/spares.tcl groups the
control registers by unit, part and region and places a cluster at the centroid
of every group of at least 20 registers. The parts are the APB bridge (registers
clocked from ``apb_pclk``, found by tracing each clock pin back to its port) and
the register file of ``u_apb``, each engine of the canceller control, the
canceller's shared control, and the ring control beside each ring pair (north
for ring 0, south for ring 1). The ``apb_pclk`` flip-flops stand in the bridge's
cluster. Each cluster is laid out at half density on whole rows around its
point, with every tie cell next to the pins that it serves, and legalization
fits it among the placed cells.

The table gives the clusters on release 2.0's 6_stitch.odb, taken through the
legal-placement stage with the spares. Groups with fewer than 20 registers (the
bridge's 13 in region 1, the ring's 5, 10 and 9) have no cluster of their own.

.. list-table::
   :header-rows: 1
   :widths: 10 12 36 20 22

   * - Region
     - Cluster
     - Group and place (um)
     - Registers
     - Spares
   * - 1
     - c1
     - APB register file, (204, 790)
     - 32
     - 112
   * - 1
     - c2 to c7
     - grid, x = 187, 539 and 892, y = 378 and 704
     -
     - 19 or 20
   * - 2
     - c8
     - APB bridge, (1,489, 814)
     - 50
     - 20, three ``apb_pclk`` flip-flops
   * - 2
     - c9
     - canceller shared control, (1,658, 484)
     - 23
     - 18
   * - 2
     - c10, c11
     - engine 0, (1,433, 756), engine 1, (1,354, 558)
     - 61 each
     - 18 each
   * - 2
     - c12
     - APB register file, (1,784, 863)
     - 532
     - 18
   * - 2
     - c13
     - ring 0 control, (1,225, 736)
     - 38
     - 18
   * - 2
     - c14
     - sequencer, (1,922, 756)
     - 230
     - 17
   * - 2
     - c15 to c20
     - grid, x = 1,245, 1,598 and 1,950
     -
     - 19 or 20
   * - 3
     - c21
     - output queue, (2,826, 101)
     - 469
     - 66
   * - 3
     - c22
     - APB register file, (2,308, 881)
     - 232
     - 65
   * - 3
     - c23
     - sequencer, (2,327, 778)
     - 64
     - 64
   * - 3
     - c24 to c29
     - grid, x = 2,303, 2,656 and 3,009
     -
     - 32 or 33

The distance from every control register to its nearest cluster, center to
center and Manhattan, is logged at the legal-placement stage.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Registers
     - Largest (um)
     - Mean (um)
   * - output queue
     - 469
     - 318
     - 155
   * - sequencer
     - 294
     - 306
     - 146
   * - APB
     - 859
     - 293
     - 124
   * - ring control
     - 62
     - 291
     - 141
   * - canceller control
     - 145
     - 307
     - 78

Connections
-----------

Every input of a spare gate or flip-flop is tied and every output is open.
RESET_B of the flip-flops is tied high and every other input low, with at most
eight pins on one tie cell (the kit's fanout limit). A spare clock gate has GATE,
SCE and CLK tied low, because a CLK on the clock net would make its GCLK an open
clock. A change connects CLK to a leaf of the clock it gates. A spare diode's A
pin stays on no net, and a change connects it to the net that it protects. The
gates, diodes, their tie cells and the tie nets are dont_touch, so that the
repairs and the tree stage neither size nor remove them. The final-stage sweep
of flow/eco.tcl, which removes a diode on no net, must skip every instance named
``spare_*``.

The flip-flops are clocked from the net of their port (``clk`` or
``apb_pclk``), so the tree builder hangs them on leaves of the ungated subtree.
They are not dont_touch, because the tree builder could not then move their
clock pins.

flow/spare_picture.py checks a database against flow/spares.csv: the count of
every kind in every region, the diodes of every cluster, the three ``apb_pclk``
flip-flops, legal row sites, the tie cells and their nets, the dont_touch marks,
clock pins that lead back to ``clk`` or ``apb_pclk`` through buffers alone, open
outputs and open diodes, and the revision pairs (section Metal-programmable ID).
It fails on any difference. ``make spare-picture`` runs it and draws
runs/spares.png. ``make check-spares`` runs it on ``CHECKS_DB`` (by default
build/flow/pic_final.odb) without a picture. ``make check-spares-bad`` makes a
copy with a buffer on revision bit 0 and one spare diode removed
(flow/spares_break.tcl) and passes only if the check fails on both.

Use in a metal change
---------------------

A spare gate is used by cutting its inputs from their tie net at the pins
(Via1 and Metal2) and routing its inputs and output on the metal layers. The tie
cell keeps its other pins, and unused spares stay tied. A drive-1 gate drives a
net within its cluster, and a net to another cluster is driven by a spare
sg13g2_buf_2 or sg13g2_buf_4. A change to the queue's next state is made in both
copies, and ``soft_ready`` stays the last select before the register.

A spare flip-flop needs four more decisions.

* Clock. CLK is already on a leaf of the ungated ``clk`` or ``apb_pclk``
  subtree, which serves an ungated register as it is. A register that must be
  gated moves its CLK in metal to a leaf of that gate's subtree near it, or takes
  a spare clock gate whose CLK is connected to a leaf. The leaf's load and skew
  change, so the change is timed again on extracted parasitics.
* Reset. The core's asynchronous reset is ``core_rst_n``, the output of the
  ``test_mode`` multiplexer behind the reset synchronizer in ``pic_top``. A
  register with asynchronous reset moves RESET_B to a net of that tree near it
  that has fewer than eight loads, so that the added load does not change the
  tree's slew. The new load is timed for recovery and removal in ``func`` and
  with ``test_mode`` at 1. A register on the APB side takes the ``apb_presetn``
  synchronizer's tree in the same way. A register that drives an SRAM pin keeps
  RESET_B tied high, because the structural check forbids an asynchronous reset
  there, and so does a register without reset.
* Scan. A used flip-flop is stitched into a chain by metal, at a position whose
  neighbours share its clock leaf or at a chain end. SCD then takes the previous
  flip-flop's output, the next one's SCD takes its output, and SCE moves to the
  scan-enable tree. Shift hold is timed again, with a spare delay cell where it
  fails, and the scan DEF of the views is written again. The unused spares stand
  on no chain, and the scan check leaves them out by name.
* Hold. A hold violation of the change is fixed with the region's
  sg13g2_dlygate4sd3_1 cells.

Cost
----

The area figures come from release 2.0's 6_stitch.odb taken through the
legal-placement stage with the spares (build/spares2). The clock figures are
estimates from the Liberty models.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - cell area
     - 10,435 um² of spares and tie cells, 0.93% of the 1,123,330 um² of
       standard cells at legal placement. The final cell area against the
       1,215,000 um² limit is given by the sign-off run.
   * - clock power of the 15 ``clk`` flip-flops
     - 46 uW at typical and 37 uW at slow, at 122.88 MHz (estimate). Each clock
       pin takes 0.0208 pJ a cycle inside the cell at typical (0.12 ns slew, D,
       SCD, SCE and Q low) and charges 2.94 fF.
   * - clock power of the 3 ``apb_pclk`` flip-flops
     - 3.7 uW at typical, at 50 MHz (estimate)
   * - leaf buffers
     - In the tree stage of release 2.0's first build (8_cts_v1.odb, with 15
       spare flip-flops on ``clk``), two sg13g2_buf_8 drive a spare flip-flop
       alone and eight further leaf nets carry a spare with other sinks.
   * - idle power, measured
     - In the final database of build flow_2_0_e the 18 spare flip-flops draw
       0.068 mW at slow in the idle run (``make check-power``, per-cell power
       on zero-delay activity, an estimate), 1.2% of the idle cell power. No
       clock buffer there drives spare flip-flops alone. The longer leaf
       wires that reach the spare clusters were not measured apart.
   * - clock gating share
     - 18 more registers without a gate. On release 1.3's count the share
       becomes 10,941 of 11,382 flip-flops, 96.1%.

The tied gates never switch, so at idle they cost leakage alone.

Clock tree
==========

``clk`` enters at the west edge. The tree is built from sg13g2_buf_4 and
sg13g2_buf_8 under a sg13g2_buf_4 root, with registers clustered eight to a
sg13g2_buf_4 leaf buffer within 100 um, clock gates four to a buffer within
300 um, and trunk buffers 200 um apart. The clock gates sit near the root of each
unit's subtree, so an idle unit's whole subtree stops. Where the builder leaves a
net with more than eight loads, the flow splits the loads by position behind new
sg13g2_buf_8 buffers, which adds one level to that subtree. The repair of long
clock wires may not use sg13g2_buf_16. Every buffer ahead of the gates switches
on every cycle whatever the load, so these cells are kept small for idle power
(section Power and clock gating).

The subtrees are balanced behind their gates. The tree builder balances them with
delay buffers ahead of the gates (``delaybuf_*``), which the flow takes out after
it has run (126 in run release_1_2). Each gate's subtree is then delayed behind
its gate by a chain of sg13g2_buf_2 (``clkbal_*``) until the mean slow arrival
of its registers meets that of the latest subtree. Only the ungated registers'
subtree has its chain ahead of it. The chains are sized in up to four rounds,
each measuring the delay that one buffer added to each subtree. In run
release_1_2 the tree stage inserted 837 balance buffers, 13 of them ahead of the
ungated subtree, against a target of 4.099 ns at slow on placement estimates
(runs/tree_balance.rst).

The ``apb_pclk`` tree is delayed at its root by a chain of sg13g2_buf_2 until its
registers see the ``clk`` tree's mean arrival, because in scan shift both clocks
come from the tester together and every crossing path is timed as a synchronous
one. In run release_1_2 the chain has 24 buffers.

Sign-off holds every register on a clocked port within 0.5 ns of its clock's
mean arrival at the slow corner (0.6 ns for ``apb_pclk``). The tree stage
therefore moves each such register whose clock lies more than 0.2 ns from the
mean on placement estimates, at slow with the 5% late derate
(``PORT_SKEW_TREE_NS``), to another clock net of its own branch, below the same
clock gate or the root, and takes out clock buffers left without loads. Where no
net of the branch lies near the mean, the register gets a new sg13g2_buf_8
(``port_skew_buffer_*``) on one. The ECO repeats the step on extracted
parasitics at 0.35 ns (``PORT_SKEW_TARGET_NS``), where registers behind long
clock wires read up to 0.18 ns later (runs/port_skew_tree.rst). In run
release_1_2 the tree stage moved seven of the 120 ``clk`` port registers (worst
0.260 ns before, 0.198 ns after) and none on ``apb_pclk``, and the ECO moved none:
its worst ``clk`` port register, ``u_ring.read_pin[2]``, lay 0.244 ns from the
mean. In release 1.1 (run signoff_1_1) the ECO had moved seven, and in release 1.0
(run signoff_release) six. The sign-off clocks check of run release_1_2 measured
a port skew of 0.231 ns on ``clk`` at slow (``u_ring.read_pin[2]`` at 4.024 ns
against a mean of 3.793 ns over 121 port registers), 0.142 ns at typical and
0.108 ns at fast, and 0.175 ns on ``apb_pclk`` at slow (84 port registers). The
clock-pin slew is at most 119.9 ps at typical, against 150 ps.

At the tree stage of run signoff_1_1, on placement estimates, the register
clock arrives between 3.819 and 4.569 ns after the clock pin at the slow corner
(latest rising arrival with the late derate over the 11,263 flops with reset),
and the subtree means lie between 4.079 and 4.329 ns at slow and 1.834 and
1.958 ns at fast (runs/tree_balance.rst). scripts/endpoint_report.tcl has not
been run on the extracted final database of that run. On the extracted final
database of release 1.0 (run signoff_release) it gave 3.249 to 4.731 ns at slow,
with a mean of 3.887 ns, and 1.338 to 1.907 ns, mean 1.588 ns, at fast.

The SRAM clock pins hang on an early branch that reaches them about 1.0 ns
ahead of the registers' mean arrival at the slow corner. The offset comes from
the hold tables of the SRAM Liberty models, read at 0.107 ns clock and data
transition:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Constraint
     - Slow (ns)
     - Fast (ns)
     - Note
   * - A_DIN hold
     - 0.92 to 1.09
     - 0.36 to 0.42
     - 1.25 at slow over the whole table, 256x48 worst
   * - A_ADDR hold
     - 0.97
     - 0.40
     - 1.38 at slow with 0.6 ns transitions
   * - A_MEN, A_WEN, A_REN hold
     - 0.50 to 0.53
     - 0.24 to 0.25
     -
   * - A_MEN, A_WEN setup
     - 0.45
     - 0.21
     - 0.97 at slow over the whole table
   * - A_DIN, A_ADDR setup
     - below 0
     - below 0
     -
   * - read access, A_CLK to A_DOUT
     - 5.15 to 6.73
     - 1.85 to 2.48
     - 6.48 for the 512x64 at 10 fF, the slowest macro

A pin flop launches on the register clock and its data reach the SRAM pin after
a clock-to-output delay of about 0.30 ns (slow, sg13g2 flop, light load). The
hold slack at an SRAM input is the offset plus 0.30 ns, less the hold
requirement and the 0.05 ns uncertainty. A_DIN of the 256x48 needs 1.09 ns, so
the offset must be at least 0.84 ns. This assumes transitions near 0.1 ns at the
SRAM pins, which the pin flops next to each macro give. A larger offset would
only widen the insertion-delay difference that the 5% derate acts on.

The SRAM clock pins are taken off the clock net while the register tree is built.
Afterwards each is joined through a tap buffer (sg13g2_buf_8) to a trunk node near
its macro, ahead of every clock gate, so that the hold checks at the SRAM inputs
get common-path credit for the shared trunk. The flow measures every pin, moves a
late tap to an earlier node and delays an early one with sg13g2_buf_2 buffers, at
the slow corner, and then reports each pin's lead at both corners once every tap
is in place. The clock-tree stage of run release_1_2 gives these leads over
the registers' mean arrival (4.104 ns at slow), on placement parasitics
(8_cts.log):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - ``u_ring0_even``
     - 0.963
     - 0.408
   * - ``u_ring0_odd``
     - 1.005
     - 0.423
   * - ``u_ring1_even``
     - 0.993
     - 0.434
   * - ``u_ring1_odd``
     - 0.968
     - 0.422
   * - ``u_context``
     - 1.043
     - 0.460
   * - ``u_fingers``
     - 0.973
     - 0.416
   * - ``u_decisions``
     - 1.043
     - 0.442

When its own tap was placed, ``u_ring0_even`` led by 0.985 ns at slow. The
table is taken after every tap has been joined to the trunk, and by then that
lead is 22 ps smaller. The other leads did not change.

The offset is set from both corners. At slow an SRAM input needs the offset plus
0.30 ns of clock-to-output to exceed the hold requirement of up to 1.09 ns and the
0.05 ns uncertainty, so the lead must be at least 0.84 ns. At fast the same sum
is 0.42 ns of hold requirement, 0.14 ns of clock-to-output and 0.05 ns, so the
lead must be at least 0.33 ns. The lead at fast is 0.42 to 0.44 of that at slow
(0.43 on average), because it is made of buffer and wire delays like the rest of
the tree, so the fast corner asks for 0.75 to 0.79 ns at slow and the slow corner
binds. A target of 1.0 ns at slow leaves at least 0.12 ns at slow (0.963 ns
against 0.84) and 0.08 ns at fast (0.408 ns against 0.33) before hold repair. On
the extracted final database of run release_1_2 the Liberty sessions of ``make
views`` put the SRAM clock pins 0.825 to 1.025 ns ahead of the registers' mean
arrival at slow and 0.362 to 0.420 ns at fast (Hoarfrost-PIC integration notes,
section Insertion delay). scripts/endpoint_report.tcl has not been run on that
database. On the final database of release 1.0 (run signoff_release) it found
the worst hold at an SRAM input at +0.102 ns at fast (``u_ring0_odd``
A_DIN[32]), with no SRAM input under 0.1 ns, and those endpoints are listed in
runs/timing_margins.rst.

The offset costs setup time at the SRAM inputs, where it is plentiful, because
every SRAM pin is driven straight from a flop. The worst case, at the largest
lead of 1.05 ns, is 8.138 - 1.05 - 0.97 - 0.40 - 0.25 = 5.5 ns of slack.

The offset adds to the read path. The data leave the macro at the early edge
plus the access time and are captured one period later at the register edge, so
the slack is 8.138 + 0.96 - 6.73 - 0.15 (capture setup and wire) - 0.25 = 2.0 ns
for the slowest macro (a ring macro, at the smallest ring lead of 0.963 ns) at
the worst table point. The 5% derate on the access and on both clock branches
takes about 0.5 ns of that, which leaves about 1.5 ns, where the same path
without the offset would keep about 0.5 ns. With ideal
clocks, before the branch existed, the ring capture registers had the least
setup slack of any functional path, +0.24 ns (run place_two_rounds).

Hold on the read path is about 1.4 ns at fast (access 1.85 ns less the lead).

Power grid
==========

The grid has three layers:

* Metal1 rails of 0.44 um along every row, as the cells' own rails.
* TopMetal1 vertical straps, 3.2 um wide, one VSS and VDD pair every 75.6 um
  with the VDD strap 6.4 um east of its VSS strap (42 pairs, the first VSS strap
  at x = 20.48 um). They run the height of the core, are joined to the rails by
  via stacks at every crossing and form the block's supply pins along their whole
  length.
* Metal5 horizontal straps, 2.2 um wide, one pair every 30.24 um over each SRAM
  only, the first 6.0 um above the macro's lower edge. They cross every Metal4
  supply stripe of the macro and are joined to the TopMetal1 straps above them.

Metal5 straps were first run across the whole core. The grid generator could not
connect the Metal1 rails between them and stopped with PDN-0179 (run
grid_core_metal5), so the straps were kept to the SRAMs. This also leaves Metal5
free for signals over the standard cells. The pitch of 30.24 um is below the
38.8 um length of the short VDD! stripes at each macro's pin edge, so at least
one VDD strap crosses them on every macro. The macros' VDD!, VDDARRAY! and VSS!
pins are connected to VDD and VSS by name. TopMetal2 is left to the chip.

The static drop was estimated at full load from the ``workload`` power on the
final database of release 1.0 (run signoff_release) at the slow corner:
47.9 mW of standard-cell power and 12.1 mW in the macros, 44.3 mA and 11.2 mA at
1.08 V. Run release_1_2 draws less (44.86 mW and 12.15 mW, section Power and
clock gating), so the estimate still bounds it. The cell current is spread over
the 8,539 rail segments of 75.6 um that hold cells, with a local density three
times the average (15.6 uA per segment),
and the whole macro current is taken through one ring macro. The chip feeds the
TopMetal1 straps along their length.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Path
     - Drop (mV)
   * - Metal1 rail between two TopMetal1 straps (0.31 ohm/um, 75.6 um, 15.6 uA)
     - 0.05
   * - via stack from Metal1 to TopMetal1 (about 18 ohm, 15.6 uA)
     - 0.28
   * - Metal5 strap, TopVia1 and Via4 to a ring macro's stripes (about 0.04 ohm,
       11.2 mA)
     - 0.45
   * - worst path, per net
     - 0.45
   * - the block's share, 1% of 1.20 V
     - 12

The requirement allows 3% static drop on each rail, counted from the chip's
supply to the cells, so the block's drop and the chip grid's add. The share is
split 1% (12 mV) for the block, from its TopMetal1 strap pins to any cell or SRAM
supply pin, and 2% (24 mV) for the chip grid up to those pins. The chip feeds the
block from horizontal TopMetal2 straps across it, with TopVia2 at their crossings
with the block's TopMetal1 straps of the same net, spread along the straps'
length (Hoarfrost-PIC integration notes, section Supplies).

The estimate is about 0.04% per rail. If the chip fed the straps only at the
north and south edges, each strap (6.9 ohm over the core height, 1.32 mA) would
add about 1.1 mV. The sign-off analysis of the routed design replaces the
estimate. In run release_1_2 it gives 0.450 mV (0.038%) on VSS, at the leaf
clock buffer ``clkbuf_leaf_0_clk_regs`` in the middle band, and 0.395 mV
(0.033%) on VDD (0.447 and 0.393 mV in release 1.1, 0.42 mV on either rail in
release 1.0). It takes
the supplies as ideal at all 42 TopMetal1 strap pins of each rail along their
whole length, as the sign-off configuration gives them, so it measures the
block's share alone and assumes the chip's feed described above.

Power and clock gating
======================

At idle (no finger enabled, samples flowing) the block may draw at most 15% and
with 10 users at most 40% of the full-load standard-cell power. At least 85% of
the flops must sit behind clock gates.

Every bank with an enable is clocked through a ``pic_icg`` (sg13g2_slgcp_1, SCE
tied to ``scan_en``). The lane, transform, detector and cancel units are gated by
phase enables that ``pic_seq`` registers and issues a cycle early, because the
enables land on the transform and squarer paths. Within them the respreaders are
gated by their own finger's span and the squarer operands are held while no bin
is valid. Phase gating alone was estimated to cover 82% of the flops, so the
capture registers, pin data flops, ingest words, context prefetch, staging
register, table queue, register file, status and result queue are gated by their
own enables as well.

scripts/gating_share.py follows every flop's clock pin back through buffers and
inverters to a clock gate or a port, and counts a gate whose enable is tied as no
gate. On the synthesized netlist and on the placed database it finds 146 gates
and these flops:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Clock
     - Gated
     - Ungated
   * - ``clk``
     - 10,866
     - 397
   * - ``apb_pclk``
     - 75
     - 21
   * - total
     - 10,941
     - 418

That is 96.3% of 11,359 flops behind gates, against an estimate before
synthesis of about 300 ungated flops in 7,550. The same count on the final
netlist is the check. On the final netlist of run release_1_2 it finds the
same flops behind 147 gates, because the tree builder copied the gate
``u_apb.u_response_gate`` (``clone_1_u_apb.u_response_gate.u_cell``).

At idle only ingest, the ring writes, the start events, the long-code stepping
and the clock tree up to the unit gates run. With 10 users S1, R and S2 take
about a quarter of their full-load time. scripts/power_ratio.py measures the
ratios from zero-delay gate-level runs of ``idle``, ``users10`` and ``workload``
on the final netlist with its extracted parasitics, over one window period of
25,600 cycles from cycle 54,400. The limits hold at the slow corner, 1.08 V and
125 C, and the SRAM macros are left out. Final database of run release_1_2
(``make check-power``):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Run
     - Clock tree ahead of the gates (mW)
     - Registers and logic (mW)
     - Cells, slow (mW)
     - Ratio, slow
     - Ratio, typical
   * - ``idle``
     - 3.05
     - 2.07
     - 5.12
     - 11.4%
     - 11.7%
   * - ``users10``
     - 3.05
     - 12.46
     - 15.51
     - 34.6%
     - 34.7%
   * - ``workload``
     - 3.05
     - 41.82
     - 44.86
     - 100%
     - 100%

The clock tree ahead of the gates runs whatever the load and takes 59.5% of the
idle figure, and idle meets its limit with 3.6 points to spare. In run
signoff_closure the tree had a sg13g2_buf_16 root and the same cell in its 134
latency-balancing delay buffers, and that part drew 6.12 mW, so idle missed its
limit at 15.4%. With sg13g2_buf_4 in their place, in release 1.0 (run
signoff_release), it drew 4.31 mW and idle was 13.4% (runs/power_ratios.rst).
With the delay buffers taken out, sg13g2_buf_4 leaves and a sg13g2_buf_2 chain
on ``apb_pclk``, it draws 3.05 mW in runs signoff_1_1 and release_1_2.
The gates suppress 96.3% of the register clock cycles at idle, 87.5% with 10
users and 61.3% at full load. Glitches are not counted, so the ratios lie
slightly high.

The sign-off command's own power check gives 40.45 mW at full load for the
standard cells and macros together at the typical corner (run release_1_2),
from the workload's activity over its own window. It is a different figure from
the 44.86 mW above, which counts the standard cells alone at the slow corner
over the window of the ratio check, and the two must not be compared.

Verification
============

A Python reference model is bit-exact at the result records. It also generates
the stimulus (users, multipath, noise, PN phase and long code) and writes each
case's vectors to ``tests/cases/`` together with the expected records. The
self-checking SystemVerilog testbench drives the ports from the vectors,
compares every record, and ends each run with BENCH PASS or BENCH FAIL. The
bench has twelve runs, which must take under 40 s together. On the RTL of
release 2.0 their simulator times in the sign-off command's bench check add up
to 21.8 s, and ``make bench`` ran them one after another in 29.2 s
(runs/bench_2_0.rst).

Runs and cases
--------------

Each run plays the case of its own name. Four runs then play further cases,
each from a full reset. A further case starts on a falling ``clk`` edge with
both resets asserted and every input at its reset value, ``apb_pclk`` is
restarted low with its first rising edge 3 ns later, and cycles are counted
from zero again, so the case sees exactly the stimulus and the checks that it
would see alone (``+test=CASE`` runs any case alone). The SRAMs keep what the
earlier case wrote, which no case depends on (below). The power runs
``workload``, ``users10`` and ``idle`` play their own case alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - 40 users at full load with D = 40, relative offsets from 0 to 511 with
       both ends present, a user with every path at offset 0 last in S2, and bin
       0 decided on user 0's first finger. It prints ``FIGURE window_cycles``
       (longest time from a start event to the window's last record) and
       ``FIGURE latency_cycles`` (longest time from a user's last chip to its
       record), and gives the full-load activity for power.
   * - ``users10``
     - 10 users, the activity for the 10-user power ratio.
   * - ``idle``
     - No finger enabled with samples flowing, so windows start without
       records. This is the idle activity.
   * - ``stage1``
     - Stage count 1, changed to 2 in S1 of window 0 and back to 1 in S2 of
       window 1. Each change takes effect from the next window. A stall holds
       window 2's first eight records, and its ninth arrives on the edge at
       which the stall ends, so that it is dropped while a record is
       transferred. COUNT and DROPPED are read after the window.
   * - ``backoff``
     - k = 8, 4 and 5 in three windows, written in R and S2. The input is near
       full scale (19% of samples clipped) and two fingers sit off their paths,
       so the sweeps saturate in every window. The generator checks that an
       8-bit wrap or one saturation of the whole sum would change the records.
       k = 6 and 7 are seen in ``workload`` and ``table_update``.
   * - ``apb``
     - Register map and ID, reset values, access types, PSLVERR cases, the
       staging register, the ninth queued entry, writes while a commit is
       pending, an entry committed before the first roll, and a table read
       before and after its commit. Sixteen table reads fall in S1 of window 1
       while the sequencer reads the disabled entries, so that some wait for the
       context port.
   * - ``core_reset``
     - Three core resets, in S1 of window 0 with an entry queued, with a lone
       TABLE_LO staged and with two entries queued, each of which sets
       BRIDGE.LOST and keeps the table. A fourth reset falls while a commit slot
       writes eight queued entries, and each entry must then read wholly old or
       wholly new with its neighbours and entry 0 unchanged. Accesses during
       the resets are refused, and an access and a roll sample in the first
       cycle after a reset are taken. In the second reset a read reaches the
       core one cycle before the reset blocks it and must still complete. The
       last window runs on reset values.
   * - ``apb_reset``
     - APB resets during a write, during a read and with no access in flight,
       each followed at once by an access, while records continue unchanged. A
       reset of one ``apb_pclk`` cycle ends while the aborted write's request
       is still on its way to the core, and the read that follows must wait for
       it and return the written value.
   * - ``backpressure``
     - ``soft_ready`` held low and toggled, records held stable, the queue
       filled round its whole depth, and 12 dropped records counted, the last
       of them on the edge at which the stall ends while a record is
       transferred. Then the cases ``drain``, ``realign_queue`` and
       ``realign_stall``.
   * - ``pnroll``
     - D = 1024, so the first roll is followed by windows 510, 511 and 0. The
       long code's high word is written between windows 511 and 0 and waits for
       the next roll. A realignment roll (period 1) is followed by windows 126,
       127 and 128, and the armed state reaches window 128 alone. Then the case
       ``realign_next``.
   * - ``table_update``
     - 10 users. A path drifts across offset 511 of the first D while D follows
       it, a word pair straddles a window start, registers are written in S1, R
       and S2, the idle order copy is rewritten and switched with ORDER_SEL, and
       D is lowered by 40 in one write and stepped down by 8 per slot. Then the
       case ``realign_slot``.
   * - ``overrun``
     - 40 users with fingers split 3 and 1 between the antennas and sweeps of
       256 words, so every other event is skipped, flagged and counted, while
       the commit slot is still served. Then the case ``realign_drop``.

The further cases are these. Each realignment case checks the cut rule of the
interface specification, section Realignment during a window, and fails unless
it reaches the situation that it names.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Case
     - Run
     - What it covers
   * - ``drain``
     - ``backpressure``
     - Seven windows (505 to 511) of users 32 to 39 with one finger each. In
       every window a stall holds six records and ``soft_ready`` rises two
       edges before the seventh record enters the queue, so that it is queued
       while the queue drains with ``soft_ready`` high, with the tail on a
       different slot in each window. The queued records carry the high bits
       of the user and symbol fields.
   * - ``realign_queue``
     - ``backpressure``
     - Stage count 1. A roll 600 cycles into window 1 cuts it with two of its
       records transferred, the third on ``soft_data`` with ``soft_ready`` low
       and the fourth queued behind window 0's.
   * - ``realign_stall``
     - ``backpressure``
     - Stage count 1. One stall spans the cut of window 1, whose records leave
       the queue while window 0's stay ahead and leave after the stall.
   * - ``realign_next``
     - ``pnroll``
     - 10 users with sweeps of about 2,700 cycles. A roll in R of window 0
       blocks its write-back, and window 128 reads ring words that the
       write-back would have changed. The generator checks that window 128's
       records would differ with the write-back left running.
   * - ``realign_slot``
     - ``table_update``
     - A COMMIT whose slot holds window 1's start event, with the roll on the
       next sample. No record of window 1 may leave, and window 128 runs on
       the committed SCALE and the armed long code.
   * - ``realign_drop``
     - ``overrun``
     - Stage count 2. The queue is full of window 0's records (two dropped,
       DROPPED cleared) when a roll in S1 cuts window 1. The stall ends among
       window 1's discarded records, and COUNT and DROPPED read as before the
       cut.

Every case loads its whole table with EN = 0 before it enables processing, and
every finger and order entry that a case reads is written first, so the cases
pass from undefined SRAM contents and after an earlier case alike. The residual
of a single noiseless user after R is checked in the model's self-test, not in
the bench. ``make cases-check`` regenerates every case and fails on any
difference from the committed vectors.

Coverage and mutants
--------------------

Coverage (90% of lines and branches over all runs) and mutation testing (26 of
30 mutants caught over all modules, 14 of 20 in control logic) are measured by
the sign-off command on the twelve runs. The targets of release 2.0 are those
that release 1.2 reached, 99.4% of lines and 98.0% of branches, and every
mutant of both draws caught or proven equivalent.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL and bench
     - Lines
     - Branches
     - Mutants
     - Control
   * - release 1.3, the twelve runs of release 1.2
     - 99.1%
     - 97.3%
     - 29 of 30
     - 20 of 20
   * - release 2.0, the five realignment cases added to four runs
     - 99.44%
     - 98.38%
     - 30 of 30
     - 19 of 20
   * - release 2.0, with ``drain`` and the added accesses
     - 99.58%
     - 98.92%
     - 30 of 30
     - 20 of 20

The survivor of the second row held ``tail == 5`` inverted in the queue's next
state for ``soft_ready`` at 1. That state writes a queue slot only when a record
arrives while the queue drains with ``soft_ready`` high, which no earlier run
did, and the case ``drain`` makes that push with the tail on each of the seven
slots. The accesses added to ``apb``, ``apb_reset`` and ``core_reset`` reach the
bridge's wait for an earlier request, a table read that waits for the context
port, and an access taken by the core just before a reset blocks it.

The six branches not covered cannot be reached by a functional run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Reason
   * - ``pic_apb`` and ``pic_top``, the ``test_mode`` side of the reset
       multiplexers
     - ``test_mode`` is 0 in functional operation. The scan shift simulation
       runs with it at 1.
   * - ``pic_seq``, default of the phase decode
     - The phase register has seven states in three bits, is reset to IDLE
       and is loaded only from the decode, so the eighth code never occurs.
   * - ``pic_cancel``, RUN without an issue
     - RUN is left on the issue whose read count equals the sweep's end, so
       every cycle in RUN issues.
   * - ``pic_lane``, both limits of the add-back step
     - No run reaches them, ``backoff`` at full scale included. The unit is
       unchanged since release 1.2, and whether 8-bit samples can reach the
       limits has not been analysed.

The mutation check's one survivor in control logic before release 2.0,
``|stage_valid[4:1]`` held at 0 in ``pic_cancel`` (the logic of
``g_engine[0].settled``, mutant 93), is drawn again and proven equivalent by the
command itself. That term never decides ``settled``: the decisions of every
valid slot are asked anew in FETCH, and the last of them is seen six cycles
after the sweep's last issue at the earliest, one cycle after pipeline stage 4
has emptied. Bench run ``backpressure`` reaches that one-cycle margin, and no
test can kill the mutant. ``make mutant-survivor`` (tests/mutant_survivor/,
outside CI) simulates ``pic_cancel`` beside a copy with the mutation on random
sweeps, decision-port contention and core resets, compares every output in
every cycle, and found no difference in 8 seeds of 5,000,000 cycles. A variant
that also waits for stage 5 must differ there first. ``make mutant-proof``
proves the mutant equivalent by k-induction on a miter of the two copies, with
every input free after a core reset, the clock gates modelled as latch and AND,
and the decision store's contents left free (runs/signoff_release.rst).

The project's own checks cover the rest: a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, the gating count, a structural check that no flop driving an SRAM pin has
an asynchronous reset, and a check of the placed design against the floorplan
and scan targets (utilization, keep-outs, pin sides, macro orientation, chains
and routing layers).
