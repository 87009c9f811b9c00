=============
Design review
=============

The design plan, from which the Hoarfrost-PIC specification grew, was reviewed
before design work started, with the requirements and the plan as its only
input. Cases were worked through the plan for ordinary operation, for limits,
errors and mode changes, and for the budgets, which were recomputed. Every
finding below was shown with a concrete failing case, and the plan was changed
before the RTL was written. A second review of the plan, read against the
requirements, added five cases (R2-1 to R2-5), which are settled in the
specification in the same way.

Each row names the bench run or flow check that covers it, and the last column
says whether that has been run on the design as it stands and with what result.
The figures come from these runs:

* The sign-off command's bench check of run signoff_1_1, the release 1.1
  candidate, ran the twelve bench runs on the RTL, the reset during a commit
  slot in ``core_reset`` included, and all passed, with ``bench_window_cycles``
  24,244 and ``bench_latency_cycles`` 50,044 from ``workload``.
* The mutation check caught 30 of 30 mutants, and 20 of 20 in control logic,
  in run signoff_closure and in run signoff_1_1. In release 1.0 (run
  signoff_release) it caught 30 of 30 and 19 of 20 in control logic, with one
  survivor in ``pic_cancel``, which run signoff_1_1 drew again and proved
  equivalent.
* ``scripts/check_sram_pins.py`` passes on the synthesized netlist and rejects
  the netlist in ``tests/cases/sram_pins_bad``.
* The flow through legal placement gives 52,880 placed cells (7_placed.odb of
  run signoff_1_1, flow of commit 54e3495, fill excluded).
* ``scripts/gating_share.py`` finds 10,941 of 11,359 flops (96.3%) behind clock
  gates on the synthesized and final netlists of run signoff_1_1, as it did on
  the placed and clock-tree netlists of earlier builds.
* ``make model-test`` passes.

Run release_1_2, release 1.2, repeated the sign-off figures above: its bench check passed with
the same window and latency, its mutation check caught 30 of 30 and 20 of 20 with the same
mutant found equivalent, its sign-off hold at fast is +0.052 ns, and its placed database is
that of release 1.1. ``scripts/gating_share.py`` gave the same 96.3% on the final netlist of its
first candidate, run signoff_1_2, which is the same file as release 1.2's
(runs/release_1_2.rst).

The hold at the SRAM inputs, the output timing and the crossings check are
those of the whole sign-off run ``signoff_1_1``, which ended SIGNOFF PASS. The
SRAM inputs were listed one by one by scripts/endpoint_report.tcl on the final
database of release 1.0 (run ``signoff_release``, commit c576473), and that
script has not been run on the database of run ``signoff_1_1``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 26 25 22 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - With a 9-bit offset from a fixed anchor, paths at 508 and 516 half-chips
       cannot both be held, and a path drifting from 511 to 512 is read again in
       the next window. A symbol is repeated or lost, and R subtracts the wrong
       one.
     - Each finger holds its absolute 12-bit delay and D follows the earliest
       path. A finger whose offset leaves 0 to 511 is skipped and flagged. The
       spread of 511 half-chips follows from the latency bound.
     - ``workload`` (offsets 0 and 511), ``table_update`` (path drifting across
       511 with D following)
     - passed (bench)
   * - DR-2
     - serious
     - A finger entry and the long code take two APB words each. A window that
       starts between the words runs with the new delay and half of the old
       mask, and the wrong decision is subtracted from every other user.
     - The low word is staged and the entry is queued whole with the high word.
       The long code's high word arms it, and LC_APPLIED reports when it is
       applied.
     - ``table_update`` (word pairs across a window start), ``pnroll``
       (long-code words across a roll)
     - passed (bench)
   * - DR-3
     - serious
     - Backoff, stage count, D and scale written mid-window act on any cycle.
       Stage count 2 to 1 during R loses all 40 records, 1 to 2 during S1 sends
       some users twice, and D changed between S1 and R regenerates at the wrong
       place.
     - The registers are shadowed and applied with queued entries in the commit
       slot after the window.
     - ``stage1`` (stage count changed in S1 and in S2), ``backoff`` (k
       written in R and S2), ``table_update`` (registers written in S1, R and
       S2), each change seen from the next window with one record per user and
       symbol
     - passed (bench)
   * - DR-4
     - serious
     - 120 fingers on one antenna make R 3,990 cycles and the window 25,810. The
       lag grows by 210 cycles per window, the latency bound fails from the
       sixth window, ingest overwrites live samples, and with no commit slot
       software cannot repair the table.
     - Capacity is 80 fingers per antenna. A start event during a running window
       skips that window, flags and counts it, and the commit slot still runs.
     - ``overrun`` (fingers split 3 and 1 between the antennas)
     - passed (bench)
   * - DR-5
     - serious
     - Saturating the ring after each sweep makes the result depend on sweep
       order. A sample at -120 with sweep sums of +20 and -30 ends at -98, where
       one saturation of the total gives -110.
     - No change to the arithmetic, since one saturation of the total needs an
       accumulator wider than any macro word. The specification defines the
       per-sweep write-back saturation, with membership and order from the
       regeneration order, and the model follows it.
     - ``backoff`` (sweeps saturating in every window, records that change
       under an 8-bit wrap or one saturation of the total), model self-test
     - passed (bench, model)
   * - DR-6
     - serious
     - A table write answered OKAY waits in the queue and is lost if ``rst_n``
       falls before the commit slot. An asynchronous reset inside an SRAM
       write's hold window changes its pins and corrupts a whole entry.
     - Lost writes set BRIDGE.LOST in the APB domain. Flops that drive SRAM pins
       have a synchronous reset or none.
     - ``core_reset`` (entry queued, reset before the slot, BRIDGE read in the
       first access after, entry read back), ``scripts/check_sram_pins.py`` on
       the synthesized netlist
     - passed (bench, pin check)
   * - DR-7
     - serious
     - The units add to 35,400 synthesized cells and near 43,000 placed, about
       40% over 31,000. The sum and saturation of eight respreaders alone took
       4,305 cells per engine.
     - Four respreaders per engine, with sweeps in an offset order that software
       keeps sorted in spare context entries (R at most 2,930 cycles). One tie
       cell serves up to eight pins, and ties, buffers and hold cells are in the
       estimate.
     - placed cells after legal placement against 31,000, ``FIGURE
       window_cycles`` in ``workload``
     - open, 52,880 placed at legal placement in run signoff_1_1 (71%
       over). Window passed (24,244)
   * - DR-8
     - serious
     - Gating only the lane, transform, detector and engines puts about 6,200 of
       7,550 flops behind gates, 82% against 85%.
     - Capture registers, ingest words, context prefetch, staging register,
       queues, register file and result queue are gated by their own enables.
     - ``scripts/gating_share.py`` on the synthesized and final netlists
     - passed, 96.3% on the synthesized and final netlists of run signoff_1_1
       (and on the placed and clock-tree netlists of earlier builds)
   * - DR-9
     - minor
     - An SRAM clock 0.5 ns early leaves hold at A_DIN negative by about 0.3 ns
       at the slow corner, on 461 pins.
     - The early offset is derived from the SRAM hold tables, 1.0 ns at the slow
       corner, which also adds read-path slack at the capture registers.
     - hold at every SRAM input at slow and fast after the clock tree, sign-off
       hold
     - passed in run signoff_1_1, whose sign-off hold is +0.034 ns at fast
       over every endpoint. The SRAM clock pins lead the registers by 0.963 to
       1.043 ns at slow and 0.408 to 0.460 ns at fast after the clock tree, and
       by 0.822 to 1.024 ns at slow on the final database (Liberty sessions of
       the views). In release 1.0 (run signoff_release) the worst SRAM input
       held by +0.102 ns at fast and +0.313 ns at slow
   * - DR-10
     - minor
     - The latency wait runs to the write of the word that holds sample 1024, up
       to 25,800 cycles rather than 25,550. A sweep gains a word when its start
       is not word-aligned, and serial parameter loads add to every sweep.
     - The budget is corrected to 24,750 cycles per window and 50,550 for
       latency, and parameter loads overlap the sweep.
     - ``workload`` (D a multiple of 4, an offset-0 user last in S2,
       ``FIGURE latency_cycles``)
     - passed (bench), 50,044 cycles
   * - DR-11
     - minor
     - The amplitude (winning bin divided by 64, times k/8) is eight times a
       sample's amplitude at k = 8, so respreading it unscaled leaves a residual
       of -70 on a 10-count signal.
     - The amplitude is kept in eighths of an LSB, and the regenerated sum is
       divided by 8 with one rounding per sample, in R and in the add-back alike.
     - ``model/test_model.py`` (a single noiseless user, residual near zero
       after R). No bench run has a noiseless user.
     - passed (model self-test)
   * - DR-12
     - minor
     - A long code loaded at the PN-roll strobe reaches windows 126 and 127 of
       the old period, which start after the strobe.
     - The armed state is applied to window 0 of the selected period, counted by
       window number.
     - ``pnroll`` (windows 126, 127 and 128 after a realignment roll, with the
       armed state reaching window 128 alone)
     - passed (bench)
   * - DR-13
     - minor
     - The winning bin is known about six cycles after the last bin of finger 3
       is written, and the next user's finger 0 has overwritten entry 0 by then.
     - Four idle cycles per user, with the finger-store write stream delayed to
       line up with the read-backs.
     - ``workload`` (winning bin 0 on a user's first finger)
     - passed (bench)
   * - DR-14
     - minor
     - ``irq`` built from core status has a 10 ns output budget that cannot be
       met against ``clk``, and is an unlisted crossing against ``apb_pclk``.
     - ``irq`` is driven from an APB-domain flop through a synchronizer.
     - sign-off output timing of ``irq``, the crossings check
     - passed (crossings 8 of 8, functional setup and hold of ``irq`` at every
       corner)
   * - DR-15
     - minor
     - With ``LANES`` = 2 the second lane's table does not fit a 12-bit APB
       address.
     - ``apb_paddr`` is 13 bits and the second table sits at 0x1000.
     - ``apb`` (0x1000 refused with one lane). ``LANES`` = 2 is not built.
     - passed (bench) for one lane
   * - R2-1
     - serious
     - An antenna's order fills ten entries. Moving one finger past another
       rewrites two entries, and a commit slot between the two writes gives one
       window the new first entry and the old second one. R subtracts one finger
       twice and another never, the ring stays wrong for the next window, and
       nothing is flagged.
     - Changes wait for a COMMIT request and are applied in one slot. The order
       has two copies, and software fills the idle one and switches ORDER_SEL in
       the same slot as the finger entries.
     - ``table_update`` (idle order copy rewritten over three commits, then
       switched with ORDER_SEL in one slot with the finger entries)
     - fixed, passed (bench)
   * - R2-2
     - serious
     - At 40 users, lowering D from 100 to 60 moves the next window's start onto
       a word written before the commit slot. An edge trigger then waits for an
       event that has passed, and a level compare starts the window so late that
       the one after it is skipped for every user.
     - The active D is lowered by at most 8 half-chips per slot, and windows
       start on a reached-or-passed compare.
     - ``table_update`` (D lowered by 40 in one write, active D read after each
       of five slots in steps of 8, no window skipped). The run has 10 users,
       and the full-load case rests on the 400-cycle step against the
       850-cycle margin.
     - fixed, passed (bench)
   * - R2-3
     - serious
     - ``rst_n`` falls just before a ``clk`` edge while the commit slot writes an
       entry. The SRAM address falls to 0 through a short path while write
       enable stays high through a long one, and entry 0 is overwritten. RTL
       simulation and static timing do not show it, and ``soft_valid`` can
       glitch the same way.
     - ``rst_n`` is synchronized on assertion. ``core_block`` stops SRAM writes
       and ``soft_valid`` at their final flops, and the asynchronous core reset
       follows 16 cycles later.
     - ``core_reset`` (``rst_n`` falls while the slot writes eight queued
       entries, each read back wholly old or new with its neighbours and entry
       0 unchanged, four of eight written on the RTL), ``scripts/check_sram_pins.py``.
       RTL simulation cannot show the race itself.
     - fixed, passed (bench, pin check)
   * - R2-4
     - serious
     - Software arms the long code between a PN strobe and that period's window
       0, meaning the period that the next strobe opens. A design that applies
       it at the coming window 0 runs every user 32,768 chips ahead while
       LC_APPLIED reports success.
     - The first roll after the arming write selects the period, and the state
       applies at that period's window 0.
     - ``pnroll`` (high word written between the roll and window 0, applied
       only after the next roll)
     - fixed, passed (bench)
   * - R2-5
     - serious
     - At power-up the context SRAM holds random data and nothing enables
       processing. Commit slots come only after windows, which need samples and
       a roll, so the queue fills and the table cannot be loaded. Starting
       windows by themselves would send records for users that do not exist.
     - CTRL.EN resets to 0, a requested slot opens within 64 cycles when no
       window runs, and every finger and order entry must be written before EN
       is set.
     - every bench run (whole table loaded with EN = 0 before enabling),
       ``apb`` (an entry committed before the first roll)
     - fixed, passed (bench)

The review also checked and found sound the rates, ring depth and wrap, the bit
widths through the lane, read-modify-write on the single-port ring, the read path
to the capture registers, the port budgets, the outline and both macro rows with
their pin gaps, pins per edge, clock tree depth under a fanout of 8, the static
drop, the idle and 10-user power estimates, and the form of the APB timing
exceptions.

Review of the implementation
============================

The routed block of commit e277fb7 was read against the requirements and its own
records. The findings and their settlement follow. Each names what was run and
its outcome. Unless a row names another run, the figures come from the whole
sign-off run ``signoff_closure`` (runs/signoff_closure.rst). The rows are the
history of release 1.0. Release 1.1 has since changed the clock tree, the scan
order and the scan-enable tree (runs/tree_balance.rst). The APB root chain of
IR-3 is now made of sg13g2_buf_2 (24 buffers in run signoff_1_1), and the flow
no longer times ``scan_en`` at the core clock nor sizes its tree up (IR-5), but
gives it three core periods and the tree that placement repair builds for slew
and fanout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - ID
     - Case
     - What was run
     - Outcome
   * - IR-0
     - The outline followed each netlist, and starting utilization was an
       input, so a netlist change moved every macro and pin. The size stood at
       twice the plan's estimate of 31,000 placed cells with no record of where
       the cells came from, and runs/rtl_freeze.rst claimed that no RTL change
       within the specification reduces it.
     - The die (3,195.36 x 1,081.08 um) and the core inset became settings of
       the floorplan, which now reports the starting utilization, bounded by
       scripts/check_floorplan.py (its bad input at 60.8% fails).
       scripts/cell_breakdown.py counts the cells by unit and by stage
       (runs/cell_breakdown.rst).
     - Fixed. The floorplan reports 51.9% on the fixed die, and
       check_floorplan.py passes in run signoff_closure. The size is the
       measured one: 45,851 synthesized and 59,261 placed cells. The breakdown
       shows about 2,700 flops beyond the specified state, worth an estimated
       5,000 cells, so runs/rtl_freeze.rst now says that no RTL change within
       the specification brings the block near 31,000, and the plan's estimate
       is corrected in the specification and the README.
   * - IR-1
     - The sign-off evidence was split across two databases: DRC, LVS,
       equivalence, gate-level simulation, scan shift, power and drop on that of
       ee0fff2, timing on that of 2751092. The README, the picture, the
       integration notes and the views mixed the two.
     - One ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
       commit 7eb46af, with the project's checks on the same database and the
       views rebuilt from it.
     - Fixed for the sign-off command: run signoff_closure ended SIGNOFF PASS
       (29 checks) on one database, and every figure in the README, the
       specification, the integration notes and the views names it. The
       project's power-ratio check on the same database misses the idle
       limit (15.4% against 15%), a listed miss in signoff/pending.
   * - IR-2
     - The SRAM read-capture and pin-driver registers were not held at the
       macro pin edges. The ECO buffered 45 to 54 read nets of up to 243 um at
       up to 65 fF, on the path that the SRAM access dominates.
     - The registers are found from each macro's pins and packed into the rows
       beyond the pin-edge halo before global placement (flow/global_place.tcl).
       scripts/sram_read_paths.tcl gives the worst read path of each macro at
       slow, before (final database of 2751092) and after.
     - Fixed. 850 registers are packed. In run signoff_closure no read net is
       longer than 40 um or heavier than 9.6 fF at slow, the ECO buffered none
       (against 54), and the ring macros' worst read paths gained 0.27 to
       0.55 ns of slack at slow (runs/sram_pin_registers.rst).
   * - IR-3
     - In the shift mode ``clk`` and ``apb_pclk`` were timed as one in-phase
       clock. Shift hold on the crossing paths rested on a pin-to-pin skew that
       the chip was never told.
     - constraints/pic_shift.sdc gives 0.20 ns of skew between the two clock
       pins as inter-clock uncertainty (setup 0.45 ns, hold 0.25 ns), the
       integration notes state it, and the ECO repairs shift hold against it.
       The APB root chain was measured at slow and fast.
     - Fixed. The first build with the skew missed shift hold by 0.018 ns at
       fast at one SCE pin fed by ``scan_en``, because the ECO kept the flow's
       own false path from the test controls to ``apb_pclk``; commit 3c64e22
       removes it before the shift repair. Run signoff_closure meets shift hold
       at every corner with the skew (+0.042 ns at fast). The APB root chain
       (22 buffers, 2.28 ns at slow, 0.99 ns at fast) stays: without it 44
       endpoints would miss shift hold by up to 1.58 ns (runs/apb_chain.rst).
   * - IR-4
     - The early SRAM clock branch was built to 1.0 ns at the slow corner only,
       and no record named the fast-corner hold endpoints.
     - flow/cts.tcl reports the branch's lead at slow and fast.
       scripts/endpoint_report.tcl lists the worst hold endpoints at fast for
       each macro's inputs and for the rest, and the worst setup endpoints at
       slow, in both modes.
     - Settled. The leads are 0.962 to 1.058 ns at slow and 0.432 to
       0.479 ns at fast, and the specification derives the 1.0 ns target from
       both corners (the slow corner binds). In run signoff_closure the worst
       fast hold at an SRAM input is +0.092 ns (``u_ring0_even`` A_DIN[2], 16
       pins under 0.1 ns), elsewhere +0.042 ns (``ing_data0[54]``), and the
       worst slow setup +0.162 ns (``u_cancel.g_engine[1].total_reg[11]``),
       listed per mode in runs/signoff_closure.rst.
   * - IR-5
     - Repair margins were blanket (0.4 ns of setup at the tree stage, 0.1 ns
       of hold) against an unexplained 0.75 ns gap between the placement and
       global-route estimates, and ``scan_en`` was timed at the core clock
       with no figure for its cost.
     - scripts/slack_compare.tcl timed the twenty worst paths at placement,
       tree, global route and extraction (runs/timing_margins.rst). The scan
       enable tree was measured against one built for slew and fanout alone.
     - Fixed. The placement estimate read 0.39 ns more setup slack than
       extraction because its signal wire RC was 13% light and Metal5 below
       half. With the extracted RC and a tree margin of 0.15 ns the routed
       block reached extraction at +0.128 ns against -0.013 ns, for 278 more
       hold cells (runs/timing_margins.rst). Timing ``scan_en`` at the core
       clock costs 61 buffers and 17,240 um² (0.9% of the cell area) over a
       tree built for slew and fanout alone. It is kept with that figure
       stated.
   * - IR-6
     - The specification gave the block 36 mV of drop and the integration
       notes 12 mV, against a requirement of 3% per rail shared by the block
       and the chip.
     - Both documents read again and settled.
     - Settled: 1% (12 mV of 1.20 V) for the block and 2% for the chip grid in
       both documents, the chip's TopMetal2 straps feeding the TopMetal1 straps
       through TopVia2 along their length, and the sign-off figure stated as
       resting on an ideal feed at all 42 strap pins of each rail.
   * - IR-7
     - The DRC result read "0 markers" without saying that density was not
       checked and that the SRAMs were black boxes.
     - The README, the run record and the integration notes read again.
     - Fixed. The README, runs/signoff_closure.rst and the integration notes
       state both.
   * - IR-8
     - The layout picture did not read: the macros and the cell placement were
       lost under the metal.
     - flow/layout_picture.py draws the final database with the macros named,
       cell density, pins by edge and the grid (``make pictures``), and a
       placement density picture beside it.
     - Fixed. runs/layout.png and runs/density.png are drawn from the final
       database of release 1.0 (run signoff_release), and the README opens with
       the first.

Review of the release 1.3 change
================================

The change of release 1.3 (the cut of a window at a PN realignment, and the new
ID) was reviewed as an architecture change, with the requirements, the
specification and the change request as the only input. Cases were worked
through each phase of a window, the queue's states, the edges around the cut,
close events (two rolls, a start event, a commit slot, a core reset), the
stage count and the ring. The specification was changed for every finding, and
each serious one has a bench run of the patched copy (``make eco-bench``).

.. list-table::
   :header-rows: 1
   :widths: 6 7 26 25 22 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R3-1
     - serious
     - A start event waits for a commit slot when the roll arrives. The text
       did not say whether a window of the old numbering can start after the
       roll, uncut.
     - The interface states that events of the old numbering fire up to edge
       c + 1, that a window started at c + 1 is cut at once, and that an event
       not fired by c + 2 never fires. The RTL restarts the numbering at c + 2
       and blocks the event in that cycle.
     - ``realign_slot``
     - Passes on the patched RTL. A slot lasts at most about 12 cycles, so no
       run holds an event past c + 2.
   * - R3-2
     - serious
     - D is lowered past a multiple of 512 between the roll and the start of
       k0, so k0 starts before the roll and reads old samples.
     - From the roll until k0's event a commit slot lowers D no further than
       the multiple of 512 (D[11:9] x 512) from which k0 was chosen, and the
       rest of the step continues in later slots. k0 then reads only samples
       taken after the roll, whenever the lower DELAY was written, and the
       model follows the same rule.
     - ``realign_delay`` (in run ``table_update``), a realignment in the
       window whose commit slot steps D across a multiple of 512, which fails
       on the RTL before commit 874d251
     - Passes on the RTL.
   * - R3-3
     - serious
     - The drop count around the cut could not be verified, so a design that
       counted discarded records would pass.
     - The interface states that the drop count and STATUS.DROPPED do not
       change from c + 2 until a later window's first record.
     - ``realign_drop``, which fails on a copy that counts discarded records
       and on one that accepts them
     - Passes on the patched RTL.
   * - R3-4
     - serious
     - "Everything else as release 1.2" is not true where the cut window's
       span meets the first later window's in the ring: release 1.2's
       write-back changes that window's records, and release 1.3's records
       differ from them.
     - Stated in the interface and the integration notes as a correction of
       release 1.2. The queue also keeps places that the cut window's records
       took in release 1.2.
     - ``realign_next``, whose generator checks that the records of window 128
       differ with the write-back left running
     - Passes on the patched RTL, and fails on a copy with the write-back
       unblocked.
   * - R3-5
     - minor
     - A record on ``soft_data`` at c + 2 was said to fall without a transfer
       even with ``soft_ready`` at 1, and the hold rule had no exception.
     - Only with ``soft_ready`` at 0, and the hold rule names the exception.
     - ``realign_queue``
     - Settled in the text.
   * - R3-6
     - minor
     - Two figures of the ring argument were wrong (51,200 cycles at the
       nominal spacing, a window length that an unsorted order exceeds).
     - The argument no longer rests on either figure: the cut window writes
       nothing after the cut, however long it runs.
     - specification, section Rates and the window
     - Settled in the text.
   * - R3-7
     - minor
     - The block of the write-back did not say that ingest writes go on.
     - Only R's write cycles are blocked.
     - ``realign_next``
     - Settled in the text.
   * - R3-8
     - minor
     - "Any number of the window's records" would accept a gap.
     - A prefix of the window's records, less those counted as drops.
     - ``realign_queue``, ``realign_stall``
     - Settled in the text.

Review of the release 2.0 change
================================

The change of release 2.0 (release 1.3's function in the RTL with the result
queue's next state selected by ``soft_ready``, the spare cells and the
metal-programmable ID) was reviewed as an architecture change, with the
requirements, the specification and the change request as the only input. The
first spare plan, with 708 spares in 23 clusters, was the one reviewed. The
specification was changed for every finding. Each serious finding has the test
or run named in the table, or is listed as open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 7 26 25 22 14

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R20-1
     - serious
     - The spares were sized from release 1.3's plain cone, but a queue change
       in 2.0 must be made in both copies of the next state, and a new state
       bit needs a mux2 (2 in each region).
     - The cone is split by unit. The queue's region holds the queue's 140
       gates a second time and 20 mux2, one for each queue register that
       release 1.3 touched (flow/spare_plan.py, flow/spares.csv).
     - ``make check-spares`` counts the kinds of every region against the plan
     - Fixed in the plan. No trial change was made (R20-12).
   * - R20-2
     - serious
     - No spare buffers, delay cells or clock gates, so a long net, a hold
       miss or a new enable could not be mended in metal.
     - Every region holds 2 sg13g2_buf_2, 1 sg13g2_buf_4, 2
       sg13g2_dlygate4sd3_1 and 1 sg13g2_slgcp_1 with every input tied low.
     - ``make check-spares``
     - Fixed. The longest net that a drive-1 spare can drive within the slew
       limit and the setup margin is not derived (listed).
   * - R20-3
     - serious
     - A metal change cannot add an antenna diode.
     - Two sg13g2_antennanp in every cluster, on no net. The final stage's
       diode sweep leaves them.
     - ``make check-spares`` (diodes per cluster, inputs on no net)
     - Fixed.
   * - R20-4
     - serious
     - Control clusters stood at the centroid of scattered logic.
     - One cluster at each placed group of at least 20 control registers
       (by unit, part and third of the core; bridge and register file apart;
       each engine and ring pair apart). The flow reports each register's
       distance to its nearest cluster.
     - 7_placed log of the release's run; spec section Spare cells
     - Fixed. The largest distance is about 320 um.
   * - R20-5
     - serious
     - Spares are set among the logic after global placement, and their
       timing cost was not reported.
     - Not changed. The clusters are laid out at half density and
       legalization moves the cells around them.
     - Sign-off slack and port skew of the release's run; a placement
       without spares (runs/flow_2_0.rst, section The fourth build)
     - Measured at legal placement only. From the same global placement
       (flow_2_0_d's 6_stitch), legal placement with the spares moved the
       53,252 placed cells by 3.13 um on average (99th percentile 9.02 um,
       263 over 10 um) and without them by 3.11 um (8.87 um, 218); setup at
       7_placed was +0.094 ns in both. The cost after the tree and routing
       was not measured, since a build without spares to GDS was not run.
   * - R20-6
     - serious
     - Scan for a used spare flip-flop was not settled, and the unused spares
       stand on no chain.
     - The specification gives the procedure (stitch at a chain end or
       between neighbours on the same leaf, repair shift hold, write the scan
       DEF again). The scan check leaves spares out by name and reports them.
     - ``make check-scan`` on the final netlist
     - Procedure stated, not tried (R20-12).
   * - R20-7
     - serious
     - No spare flip-flop on ``apb_pclk``.
     - Three scan flip-flops on the ``apb_pclk`` net at the bridge.
     - ``make check-spares`` (clock of every spare flip-flop)
     - Fixed.
   * - R20-8
     - minor
     - Reset rules for a used spare were incomplete.
     - Stated (SRAM pins keep a tie, recovery and removal timed again in both
       modes).
     - spec
     - Fixed.
   * - R20-9
     - minor
     - Clock and leakage costs without corners or leaf buffers.
     - Corners named, leaf buffers counted from the tree stage.
     - spec
     - Fixed. The figures are estimates.
   * - R20-10
     - minor
     - Area not compared with the 1,215,000 um2 goal.
     - The sign-off ``cell_area_um2`` of the release's run is compared.
     - goals check of the release's run
     - Fixed.
   * - R20-11
     - minor
     - The cone's size read 208 gates in one place and 203 in another.
     - 203 gates and 5 flip-flops, 208 cells, stated once.
     - flow/spare_cone.csv
     - Fixed.
   * - R20-12
     - serious
     - The metal-change plan was never tried on the base.
     - A trial metal change on a copy of the final database (one gate, one
       flip-flop, the ID byte), checked by a layer XOR, DRC, LVS, timing and
       the bench, is the test.
     - none
     - Open. Not made in this release.
   * - R20-13
     - serious
     - A revision change touches Via1 and Metal2 at the pair, not one layer.
     - A pre-drawn structure in which one via layer selects was studied and
       not built, because the router would have to keep it and other nets'
       Metal2 off the pair. Stated as a limitation.
     - spec section Metal-programmable ID
     - Open.
   * - R20-14
     - serious
     - Even the two-layer change is not proved: no keep-out, and a rerouted
       load could take the net elsewhere.
     - The procedure and the keep-outs are stated.
     - none
     - Open with R20-12.
   * - R20-15
     - serious
     - The ID's nets were not protected, so a repair could buffer a bit.
     - Both nets of every pair are dont_touch from 7_placed, the flow stops
       unless it finds 16 cells, and the final database is checked (loads on
       one pair output with no buffer, the other open, pairs abutted, 0x33).
     - ``make check-spares``, and ``check-spares-bad`` (a buffered bit and a
       removed diode fail)
     - Fixed.
   * - R20-16
     - serious
     - Changing REVISION in rtl/ would build a new base.
     - rtl/ keeps the base's value. A metal revision is an ECO with its byte
       in a patch and a script on the base database, checked by LVS and
       equivalence against the patched netlist.
     - spec
     - Fixed in the specification.
   * - R20-17
     - minor
     - No rule for numbering revisions.
     - The low byte counts every release, base or metal, in ASCII digits.
     - interface specification
     - Fixed.
   * - R20-18
     - serious
     - A full queue meeting a transfer on the same edge had no stated outcome.
     - The record is dropped and counted, since ``full`` comes from registers.
       Stated once in the interface specification.
     - ``stage1`` and ``backpressure`` now arrive on that edge and check COUNT
       and DROPPED (no run reached it before)
     - Fixed.
   * - R20-19
     - serious
     - The proof that the queue equals release 1.3's had no stated scope.
     - The reference, compared outputs, free inputs, cell models, depth and
       result are in the specification, and the proof runs in CI.
     - ``make queue-equiv``, and ``queue-equiv-bad`` with two changed copies
       (the review's slot-5 mutant among them)
     - Fixed.
   * - R20-20
     - minor
     - No timing figure for ``soft_ready``.
     - The input budget is in the port timing table. Its slack comes from the
       release's sign-off run.
     - slack check of the release's run
     - Fixed.
   * - R20-21
     - minor
     - The late-select state could not be checked.
     - The 22 bits, their widths and priorities and the output register's
       select are listed, and the 17 and 19 gate figures are told apart.
     - spec section Result queue
     - Fixed.
