=======================
Hoarfrost-PIC interface
=======================

The block has three functional interfaces. Samples arrive from the sample
distributor on a valid-only stream, result records leave for the symbol decoder
on a valid/ready stream, and the host configures the block over a 32-bit APB3
slave. Samples and results are in the ``clk`` domain, and the APB port and
``irq`` are in the ``apb_pclk`` domain. The function behind the ports is given
in the specification (Hoarfrost-PIC specification), which also fixes the
arithmetic that the records follow bit for bit.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 122.88 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - one sample of each antenna is on ``smp_data``
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - [7:0] antenna 0 I, [15:8] antenna 0 Q, [23:16] antenna 1 I, [31:24]
       antenna 1 Q, two's complement
   * - ``smp_pnroll``
     - in
     - 1
     - ``clk``
     - with ``smp_valid``, this sample is sample 0 (chip 0) of the short PN
       period
   * - ``soft_valid``
     - out
     - 1
     - ``clk``
     - a result record is on ``soft_data``
   * - ``soft_data``
     - out
     - 64
     - ``clk``
     - result record
   * - ``soft_ready``
     - in
     - 1
     - ``clk``
     - the decoder takes the record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 13
     - ``apb_pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer refused, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``apb_pclk``
     - interrupt, active high, level
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use, 1 in scan
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 6
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     -
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are held at 0 and ``scan_in`` is
ignored.

Sample input
============

A sample is taken on every ``clk`` edge at which ``smp_valid`` is 1. The nominal
spacing is 50 cycles and the spacing must never fall below 40 cycles. The stream
has no ready signal, so the block takes every sample that arrives while it is out
of reset.

``smp_pnroll`` is read only with ``smp_valid``. The first roll after a core reset
makes the PN phase known and opens period 0. Samples before it are dropped.
After that, every sample raises the 16-bit index by one, and the index wraps to 0
after 65,535 with the period raised by one. A roll on the sample that would have
index 0 anyway confirms the phase. A roll on any other sample is a PN
realignment: STATUS.REALIGN is set, the sample gets index 0 of the next period,
and window numbering restarts from it as after the first roll. No start event
fires until the ring word that holds samples 0 to 3 of the new period has been
written, so that rolls in close succession never start a window on samples of
an earlier numbering. A window that is running at a
realignment runs to its end, but from the second edge after the roll sample it
sends no record and writes nothing back to the ring (section Realignment during
a window).

Result output
=============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - m_0, metric of symbol bit 0, signed
   * - [15:8] to [47:40]
     - m_1 to m_5, metric m_i at [8i+7:8i]
   * - [56:48]
     - symbol number k mod 512
   * - [62:57]
     - user, 0 to 39
   * - [63]
     - 1 for a stage-2 record, 0 for a stage-1 record

A record is transferred on every ``clk`` edge at which ``soft_valid`` and
``soft_ready`` are both 1. While ``soft_valid`` is 1 and ``soft_ready`` is 0,
``soft_data`` and ``soft_valid`` hold, except at a core reset (section Core
reset) and at the cut of a window (section Realignment during a window).

A window sends one record per user that has at least one active finger, in user
order. With the stage count at 2 the records are the stage-2 records and leave in
S2. With the stage count at 1 they are stage-1 records and leave in S1. A skipped
window sends none.

The result queue holds 8 records, counting the one presented on ``soft_data``.
The window never waits for the decoder. A record that finds the queue full is
dropped, STATUS.DROPPED is set and the drop count rises by one, so a decoder that
stalls through a whole window receives exactly the first 8 records. Whether the
queue is full is decided from the records it holds before the edge, whatever
``soft_ready`` does. A record that arrives at the edge at which the decoder
takes a record from a full queue is therefore dropped and counted, and the place
that the transfer frees takes records from the next edge on. At full load
records are produced about 264 cycles apart, so a stall of up to about 2,000
cycles loses none.

Realignment during a window
---------------------------

A window runs from the edge at which it starts until its last drain ends. The
commit slot that follows is not part of it. Let c be the ``clk`` edge at which
the sample that carries a realignment roll is taken. Start events of the old
numbering can fire up to edge c + 1. At edge c + 2 the numbering restarts, and
an event of the old numbering that has not fired by then, such as one waiting
for a commit slot to end, never fires. If a window is running after edge c + 1,
that window is cut at edge c + 2:

* A record of the window can still be transferred at edges up to c + 2. From
  edge c + 3 on, ``soft_valid`` is never 1 with a record of the window, whatever
  ``soft_ready`` does.
* At edge c + 2 the window's records that wait in the result queue, the one on
  ``soft_data`` included, are removed. Records of earlier windows that wait ahead
  of them stay in the queue in their order and are sent as usual.
* If the record on ``soft_data`` belongs to the window and ``soft_ready`` is 0
  at edge c + 2, ``soft_valid`` falls at that edge without a transfer. This is
  an exception to the rule that ``soft_valid`` and ``soft_data`` hold while
  ``soft_ready`` is 0, as is a core reset.
* Records that the window produces from edge c + 2 on are discarded. They are
  not counted as drops and set no STATUS bit. STATUS.REALIGN is set as at every
  realignment.
* A record of the window that finds the queue full before edge c + 2 is dropped
  and counted as usual. From edge c + 2 until the first record of a later window
  the drop count and STATUS.DROPPED do not change.
* From edge c + 2 on, the window's regeneration (R) writes no word back to the
  ring. Ingest writes are not affected.

The window runs its remaining phases to their end with the same timing as
without the realignment, so overrun flags and commit slots are the same as in
release 1.2. The ring stays correct for later windows (specification, section
Rates and the window).

A testbench cannot tell from the model how many of the window's records were
produced before edge c + 2, because the model orders records by cycle
estimates. It must accept, before edge c + 3, any prefix of the window's records
less those counted as drops, in their order and each equal to the model's. It
must refuse a record of the window presented from edge c + 3 on. Every other
record is checked as usual.

Release 1.2 does not cut the window. It sends the records of a window that runs
at a realignment, and their contents are not defined, because ingest writes the
ring at the new numbering while the window still reads it. Its R also writes
back after the realignment, so in release 1.2 the first window after the
realignment can read new samples with the old window's interference subtracted,
where the two windows' spans meet in the ring. In release 1.3 those records are
correct, and they can differ from release 1.2's. The decoder also receives more
of them when it stalls, because the cut window's records no longer take places
in the queue. Release 1.2 reads 0x50494331 in ID, release 1.3 reads 0x50494332,
and release 2.0, which has the function of release 1.3, reads 0x50494333.

APB port
========

The slave follows APB3 with wait states. Core registers and table words are
reached through a request and acknowledge crossing into the ``clk`` domain, so
their transfers take several wait states, and a table read also waits for a free
cycle of the context SRAM. The testbench must accept any number of wait states.
Accesses to BRIDGE, to unmapped addresses and to core registers during a core
reset complete without wait states. A refused transfer completes with
``apb_pslverr`` = 1 and has no effect. A refused read returns 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 11 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50494333
     - identification, [7:0] revision (0x50494332 in release 1.3, 0x50494331
       in release 1.2, 0x34 for the first metal revision of 2.0)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] EN, processing enable
   * - 0x008
     - COMMIT
     - RW
     - 0
     - write [0] = 1 to request a commit. Read [0], a commit is pending
   * - 0x00C
     - STATUS
     - RW1C
     - 0
     - [0] OVERRUN, [1] DROPPED, [2] RANGE, [3] REALIGN, [4] LC_APPLIED,
       [5] COMMIT_DONE
   * - 0x010
     - IRQ_EN
     - RW
     - 0
     - [5:0] interrupt enables, one per STATUS bit
   * - 0x014
     - COUNT
     - RO
     - 0
     - [15:0] overrun count, [31:16] drop count, each saturating at 0xFFFF
   * - 0x018
     - SEQ
     - RO
     - 0
     - [8:0] symbol number of the last window started, [10:9] phase (0 idle or
       commit slot, 1 S1, 2 R, 3 S2), [11] PN phase known, [27:16] active D
   * - 0x020
     - BACKOFF
     - RW, shadowed
     - 8
     - [3:0] k, 4 to 8
   * - 0x024
     - STAGES
     - RW, shadowed
     - 2
     - [1:0] stage count, 1 or 2
   * - 0x028
     - DELAY
     - RW, shadowed
     - 0
     - [11:0] window delay D in half-chips
   * - 0x02C
     - SCALE
     - RW, shadowed
     - 0
     - [4:0] metric shift
   * - 0x030
     - ORDER_SEL
     - RW, shadowed
     - 0
     - [0] regeneration-order copy that R reads
   * - 0x034
     - LC_LO
     - RW
     - 0
     - long-code state [31:0]
   * - 0x038
     - LC_HI
     - RW
     - 0
     - [9:0] long-code state [41:32], a write arms the state. Read [31], a state
       is armed
   * - 0x040
     - BRIDGE
     - RW1C, RW
     - 0
     - [0] LOST (RW1C), [1] LOST interrupt enable (RW)
   * - 0x800 + 8e
     - TABLE_LO(e)
     - RW
     - kept
     - bits [31:0] of context entry e, e = 0 to 199
   * - 0x804 + 8e
     - TABLE_HI(e)
     - RW
     - kept
     - bits [63:32] of context entry e, a write queues the entry

ID[7:0] is the revision byte, 0x33 in release 2.0. Each of its bits is taken
from one of a pair of tie cells (sg13g2_tiehi and sg13g2_tielo) that are both
in the layout, so that a later revision changes the byte in metal alone. Every
release, base or metal, takes the next ASCII character of the byte, so the first
metal revision of release 2.0 reads 0x50494334 and a later base takes the first
value that no release has used. The cells and the layers that such a change
touches are given in the specification (Hoarfrost-PIC specification, section
Metal-programmable ID).

Every register except BRIDGE is in the core domain and is reset by the core
reset. BRIDGE is in the APB domain and is reset by the APB reset. Unused bits
read as 0 and are ignored on writes. A read of a shadowed register returns the
written value, which becomes active only in a commit slot. Writes to ID, COUNT
and SEQ are ignored and complete normally. Table reads return the context SRAM
(the committed contents), never the staging register or the queue, and the SRAM
is not initialized by any reset.

A transfer is refused with PSLVERR in these cases:

* an address outside the map, including 0x01C, 0x03C, 0x044 to 0x7FC, entries
  200 to 255 (0xE40 to 0xFFF) and every address from 0x1000
* a write of BACKOFF outside 4 to 8 or of STAGES outside 1 to 2
* a write of a shadowed register, a table word or COMMIT while a commit is
  pending
* a write of TABLE_HI while the table queue holds 8 entries
* any access other than BRIDGE while the core is in reset (section Resets)

Status and interrupt
--------------------

A STATUS bit is set by its event and cleared by writing 1 to it. An event in the
same cycle as the clearing write leaves the bit set. The events are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit
     - Set when
   * - OVERRUN
     - a start event arrives with EN at 1 while a window is running, and the
       window is skipped
   * - DROPPED
     - a record finds the result queue full
   * - RANGE
     - a window finds an enabled finger whose offset is outside 0 to 511
   * - REALIGN
     - a PN roll arrives on a sample that would not have had index 0
   * - LC_APPLIED
     - an armed long-code state becomes a window's state
   * - COMMIT_DONE
     - a commit slot that served a COMMIT request finishes (the slot after a
       window that only steps D does not set it)

``irq`` is 1 while any STATUS bit and its IRQ_EN bit are both 1, or while
BRIDGE.LOST and BRIDGE[1] are both 1. It is driven from an APB-domain flop, and
the core part passes a core flop and a two-flop synchronizer, so ``irq`` follows
within 4 ``apb_pclk`` cycles of a change of STATUS or IRQ_EN.

Context table
=============

Finger entry
------------

Entry 4u + f holds finger f (0 to 3) of user u (0 to 39).

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Entry bits
     - Word bits
     - Field
   * - [41:0]
     - LO [31:0], HI [9:0]
     - long-code mask
   * - [53:42]
     - HI [21:10]
     - path delay d in half-chips, modulo 4096
   * - [54]
     - HI [22]
     - antenna
   * - [55]
     - HI [23]
     - enable
   * - [63:56]
     - HI [31:24]
     - stored and read back, not used

A finger is active in a window when its enable bit is 1 and its offset
(d - D) mod 4096 is at most 511 with the active D. An enabled finger out of range
is skipped in every phase and sets STATUS.RANGE. A user with no active finger
sends no record.

Regeneration order
------------------

Entries 160 to 199 hold two copies of the regeneration order of each antenna.
Copy c of antenna a is entries 160 + 20c + 10a + i for i = 0 to 9. Byte j of entry
i ([8j+7:8j]) is list position 8i + j and holds a finger number (0 to 159), or a
value of 160 or more that ends the list. An antenna's list therefore holds at most
80 fingers. R reads the copy that the active ORDER_SEL selects, in groups of four
positions, and each group is one sweep. An entry that names a finger that is not
active or not on this antenna contributes nothing.

Every active finger must appear exactly once in its antenna's list, because a
finger that is listed twice is subtracted twice and a finger that is missing is
never subtracted, while S2 adds each back once. The list should be sorted by
offset. An unsorted list gives the same records as long as no window is skipped,
but R takes longer.

Configuration changes
=====================

Staging and the queue
---------------------

A write of TABLE_LO(e) goes to a single staging register, whatever e is, and the
last one wins. A write of TABLE_HI(e) queues entry e with that staged low word (0
after a core reset). The queue holds 8 entries. Writes of BACKOFF, STAGES,
DELAY, SCALE and ORDER_SEL change only the written copies. Neither queued entries
nor written registers reach the running design until a commit slot applies them.

Commit
------

Writing COMMIT[0] = 1 makes a commit pending. COMMIT[0] = 0 is accepted and has
no effect while no commit is pending. The next commit slot applies, in one slot
and in this order, every queued entry (in queue order) to the context SRAM,
every shadowed register, and one D step. STATUS.COMMIT_DONE is then set and COMMIT[0] reads 0. While the
commit is pending, writes of shadowed registers, table words and COMMIT are
refused. Writes of CTRL, STATUS, IRQ_EN, LC_LO, LC_HI and BRIDGE are accepted at
any time.

A commit slot follows every window, after its last phase (S1 with one stage, S2
with two). When no window is running, with EN at 0 or between windows, a
requested slot opens within 64 ``clk`` cycles of the COMMIT write reaching the
core, without samples or a PN roll. A start event that arrives during a commit
slot waits for the slot to end, and the window then starts.

The active D moves towards the committed DELAY once per slot. A larger value is
taken at once. A smaller value is approached by at most 8 half-chips per slot,
and every later slot, requested or not, lowers it by up to 8 more until it
arrives, so that each window start moves earlier by at most 400 cycles. With EN
at 0, slots open only on request, so each COMMIT lowers D by up to 8. SEQ[27:16]
shows the active D.

From a roll that restarts the window numbering (the first roll or a
realignment) until the first start event after it, a slot lowers D no further
than the multiple of 512 at or below the active D (D[11:9] x 512). The rest of
the step continues in the slots after that event. The first window of the new
numbering is chosen from D[11:9] at the roll, and the limit keeps it from
reading samples taken before the roll (Hoarfrost-PIC specification, section
Rates and the window).

CTRL.EN is not shadowed. It is read at each start event, so a write takes effect
at the next event, and a running window always completes with its commit slot.

Long-code loading
-----------------

Writing LC_HI arms {LC_HI, LC_LO}, the state for chip 0 of window 0 of a PN
period. The first PN roll after the arming write selects that period P, and at
the start event of window k = 128P mod 512 (started, skipped or with EN at 0) the
armed state becomes that window's state, STATUS.LC_APPLIED is set and the arm
clears. Because window 0 of a period starts at least 1,024 samples after the
roll, a state armed between a roll and that period's window 0 belongs to the next
period, never to the current one. A new arming write before the state is applied
replaces the armed value and restarts the wait for a roll. A write of LC_LO after
the arming write does not change the armed value. Until a state is applied after
a core reset the long code is all zeros.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A table or shadowed-register write while a window runs, in any phase
     - The write is accepted and waits. The running window, including its R and
       S2, uses only the settings active at its start.
   * - TABLE_LO and TABLE_HI of one entry on either side of a window start
     - Nothing changes until a commit slot, and the entry is queued whole.
   * - Several writes of one entry or register before a commit
     - The last write wins. Queued entries are applied in queue order, so the
       later of two entries for the same address wins.
   * - Related writes that need more than one commit (an order spread over
       several entries, a finger enabled and listed)
     - Every change queued before one COMMIT is applied in one slot. Changes
       spread over two commits can meet a window between them, and that window
       then runs a mixed set. The two order copies avoid this (section Software
       sequences).
   * - COMMIT while a window runs
     - The slot follows the window's last phase, and the first window that starts
       after it uses every applied change.
   * - A start event during a commit slot
     - The window starts when the slot ends. It is not skipped.
   * - A table read against a window or a commit slot
     - The read waits for a free context cycle and returns the whole entry as it
       is before or after the slot, never a mix within an entry. A read after
       COMMIT[0] reads 0 returns the new contents.
   * - A STATUS clear against the event that sets the same bit
     - The bit stays set.
   * - An arming write of LC_HI near a PN roll
     - The order is free. A roll taken between the setup phase of the arming
       write and its completion may or may not select the period. An earlier
       roll does not, and a later one does.
   * - An ingest write against a lane read of the same ring SRAM
     - Ingest wins and the lane waits a cycle. The lane never reads a word that
       ingest is writing, since a window touches only samples before its start
       target.
   * - An ingest write against an R read or write-back of the same ring SRAM
     - The R access wins and the ingest word waits in a buffer of four words per
       antenna until the SRAM is free. A sweep holds the antenna's SRAMs for at
       most about 260 cycles and ingest adds one word every 200 cycles, so the
       buffer never fills.
   * - A record against a full result queue, also at an edge that transfers a
       record
     - The record is dropped and counted (section Result output). The window
       continues.
   * - A PN realignment while a window runs
     - The window is cut two edges after the roll sample is taken. Its waiting
       and later records are discarded without counting, and it writes nothing
       back to the ring (section Realignment during a window).
   * - A start event while a window runs (overrun)
     - The window for that event is skipped, flagged and counted, its long-code
       step still happens, and the running window completes with its commit
       slot. The next event after that starts normally.
   * - DELAY lowered by more than 8 half-chips
     - The active D steps down by 8 per slot. Until it has passed a finger's
       delay, that finger is out of range, skipped and flagged with RANGE.
   * - A PN realignment while D steps down
     - D stops at the multiple of 512 at or below it until the first start
       event of the new numbering, and then steps on (section Commit). A
       finger below the held D is out of range in that first window, skipped
       and flagged with RANGE.
   * - CTRL.EN cleared while a window runs
     - The window completes with its slot. No window starts until EN is 1 again.
       A pending commit is still served.
   * - A core reset during a commit slot
     - The slot stops between two entries (section Core reset). The commit was
       still pending, so BRIDGE.LOST is set. A reset that begins so late that
       the slot has finished leaves every entry new.

Resets
======

Core reset
----------

A core reset (``rst_n`` low) clears every core register, EN, the counters, the
staging register, the table queue, a pending commit and the result queue, makes
the PN phase unknown and sets the long code to zero. The context SRAM keeps its
contents, including every entry that a commit slot wrote before the reset.

The reset takes effect in two steps inside the block. Three ``clk`` edges after
``rst_n`` falls every SRAM write is blocked and ``soft_valid`` falls on the next
edge, and sixteen cycles later the core is cleared. A record presented at the
edge at which ``soft_valid`` falls is transferred if ``soft_ready`` is 1, and
otherwise withdrawn without a transfer. A sample presented at the first or
second ``clk`` edge after ``rst_n`` falls is still taken, within the
synchronizer's uncertainty, and a roll on it cuts a running window as usual.
Later samples are dropped. A commit slot in progress stops between two entries.
The entries written are the first ones in queue order, the others keep their old
contents, and no other entry changes, so every entry in the SRAM is wholly old
or wholly new. Where the slot stops depends on when ``rst_n`` falls, within the
synchronizer's uncertainty.
``rst_n`` must stay low for at least 24 ``clk`` cycles with ``clk`` running.

While the core is in reset the ports behave as follows:

* Samples are dropped, and ``soft_valid`` is 0.
* Every APB access other than BRIDGE completes at once with PSLVERR and has no
  effect.
* An access that is waiting for the core when the reset is seen completes with
  PSLVERR.
* BRIDGE works normally.

If the reset begins while any configuration write has not been applied (a staged
TABLE_LO without its TABLE_HI, a queued entry, a shadowed register written since
the last applied commit, or a pending COMMIT), BRIDGE.LOST is set.

The core reset ends at the port edges as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First transfer after ``rst_n`` rises
   * - samples
     - a sample presented at the fourth rising ``clk`` edge after ``rst_n``
       rises, or later, is taken (and is dropped unless it carries a roll or the
       PN phase is known)
   * - soft stream
     - no record before the first window after the first roll
   * - APB
     - an access whose setup phase starts 5 ``apb_pclk`` cycles after ``rst_n``
       rises, or later, completes normally. An access that starts within 5
       ``apb_pclk`` cycles after either edge of ``rst_n`` completes either
       normally or with PSLVERR, never partly.

APB reset
---------

An APB reset (``apb_presetn`` low) resets only the APB side of the bridge,
BRIDGE and ``irq``. The core keeps running, windows and records go on, and the
register file keeps its values. An access in flight is abandoned without a
response. If its request had already crossed into the core, it takes effect
exactly once with its own address and data, and a later access waits until it
has completed. While the APB side is in reset ``apb_pready`` is 0. The bridge
also starts a transfer that it first sees in its access phase, so an access whose
setup phase falls in the reset or its release waits and completes
normally after it. The first access after an APB reset, even one presented in
the first cycle after ``apb_presetn`` rises, therefore completes normally.

Software sequences
==================

Initial load
------------

The context SRAM holds random data at power-up and a core reset keeps whatever
it holds, so every finger entry (0 to 159) and both order copies (160 to 199) must
be written before EN is set. The load needs neither samples nor a PN roll.

#. Release the resets and wait 5 ``apb_pclk`` cycles. Write BRIDGE = 0x1 to
   clear LOST, with bit 1 set if the interrupt is wanted.
#. Write BACKOFF, STAGES, DELAY, SCALE and ORDER_SEL = 0.
#. Write the 200 entries in groups of up to 8, each entry as TABLE_LO(e) and then
   TABLE_HI(e). After each group write COMMIT = 1 and wait until COMMIT reads 0.
   The registers of step 2 are applied with the first group. Unused fingers are
   written with enable 0, and unused list positions with 0xFF.
#. Write LC_LO and then LC_HI with the long-code state for window 0 of the
   period that the next roll opens.
#. Write STATUS = 0x3F to clear it, and IRQ_EN as wanted.
#. Write CTRL = 1. Windows start from the first start event after the first roll.
   Windows numbered before window 0 of the armed period run with an all-zero long
   code.

Changing a user's fingers
-------------------------

R must never see an order that does not match the active fingers, so the order
is rebuilt in the copy that R does not read and switched in the same slot as the
finger entries.

#. Read ORDER_SEL to find the active copy c, with no commit pending.
#. Compute both antennas' lists with the new fingers, each active finger listed
   once on its own antenna and sorted by offset.
#. Write the 20 entries of copy 1 - c in groups of up to 8, with a COMMIT after
   each group, and wait for each. No window reads this copy, so these slots
   change nothing that runs.
#. Queue the user's changed finger entries (up to 8), write ORDER_SEL = 1 - c and,
   if the earliest path has changed, DELAY, then write COMMIT = 1.
#. Wait for COMMIT to read 0 (or for STATUS.COMMIT_DONE). The first window that
   starts after the slot uses the new fingers and the new order together. Copy c
   is now idle.

A drifting path is handled in the same way, with the finger's new delay in its
entry and the order resorted if the drift changes the order.

Lowering the window delay
-------------------------

Write DELAY with the new value and COMMIT = 1. The active D then falls by up to 8
half-chips in each slot after every window, and SEQ[27:16] shows its progress. A
finger whose delay is below the active D is skipped until D reaches it, so a new
earliest path is picked up a few windows after it is written.

After BRIDGE.LOST or a PN realignment
-------------------------------------

BRIDGE.LOST means that writes accepted before a core reset were not applied.
Every register has returned to its reset value, so the initial load is repeated,
at least for the entries that were not yet committed. After STATUS.REALIGN the
window numbering has restarted from the new roll, and the long code is armed
again for the next period.

Window k0, the first after a realignment, is chosen from the active D at the
roll. A lower DELAY, written before or after the roll, is applied as usual,
except that D stops at the multiple of 512 at or below it until k0's start
event (section Commit). k0 therefore reads only samples taken after the roll,
and DELAY may be written at any time around a realignment.
