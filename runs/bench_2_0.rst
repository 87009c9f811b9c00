Bench of release 2.0 (bench_2_0)
================================

Release 2.0 puts release 1.3's realignment cut into the RTL, and the sign-off command's bench
check takes twelve runs at most. The five realignment cases of release 1.3 therefore run inside
the design's own twelve runs: the testbench plays further case folders after the case of a run,
each from a full reset with the time base restarted (doc/spec.rst, section Verification). The
cases ``realign_queue`` and ``realign_stall`` follow ``backpressure``, ``realign_next`` follows
``pnroll``, ``realign_slot`` follows ``table_update`` and ``realign_drop`` follows ``overrun``.
The power runs ``workload``, ``users10`` and ``idle`` are unchanged. Every vector file comes from
model/gen_cases.py with the ID 0x50494333, and only ``apb``, ``core_reset`` and ``apb_reset``
changed for the ID.

A realignment case played as the second to fourth case of a run gave the same APB trace cycle
for cycle as the same case alone (``+apb_trace``, 485 and 479 lines for ``realign_queue`` and
``realign_stall``), and the same cut report lines. On a copy of release 1.3's RTL with
``u_out.older_sent`` held at 1, the mutant that the release run of 1.3 left uncaught, the four
runs that play realignment cases fail and the other eight pass.

What was run
------------

All on the RTL of commit dda8624, with the bench and cases of this work tree:

.. code-block:: text

   make model-test cases-check cases-check-bad
   make bench
   signoff run signoff/pic.toml --only design,bench,coverage,mutants -j 6 --out build/bench2/fn
   signoff run signoff/pic.toml --only mutants --seed 2 -j 6 --out build/bench2/fn_seed2b

``signoff run signoff/pic.toml --only mutants --release`` is refused (``a release runs every
check: drop --only``), so the release draw was not run on its own. Its figures come from the
release run of the whole block (doc/release.rst).

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Run
     - Cases
     - ``make bench``
     - sign-off bench
   * - workload
     - workload
     - 2.0 s
     - 1.1 s
   * - users10
     - users10
     - 1.1 s
     - 1.1 s
   * - idle
     - idle
     - 1.3 s
     - 0.7 s
   * - stage1
     - stage1
     - 1.5 s
     - 1.0 s
   * - backoff
     - backoff
     - 1.7 s
     - 1.2 s
   * - apb
     - apb
     - 1.4 s
     - 0.9 s
   * - core_reset
     - core_reset
     - 1.7 s
     - 1.0 s
   * - apb_reset
     - apb_reset
     - 1.4 s
     - 0.9 s
   * - backpressure
     - backpressure, drain, realign_queue, realign_stall
     - 6.2 s
     - 4.6 s
   * - pnroll
     - pnroll, realign_next
     - 4.6 s
     - 4.0 s
   * - table_update
     - table_update, realign_slot
     - 3.3 s
     - 2.5 s
   * - overrun
     - overrun, realign_drop
     - 2.9 s
     - 2.7 s
   * - total
     -
     - 29.2 s
     - 21.8 s

``make bench`` runs one after another, and the sign-off column is each run's simulator wall
time in build/bench2/fn/bench. The machine ran other jobs at the time. Every run stays far
inside the 40 s of design.json.

Coverage and mutants
--------------------

With the five cases added to four runs, the design's twelve runs already met the coverage
targets, but the draw in control logic left one survivor (run in build/bench2/fn_now):

.. code-block:: text

   note: survivor 96 (control): rtl/pic_out.sv:65: 'tail == 3'(i)' inverted, in the logic of u_out.u_ready_select.high

The queue forms its next state for ``soft_ready`` at 0 and at 1, and this mutant inverts the
slot-5 write enable in the second. That state writes a slot only when a record arrives while
the queue drains with ``soft_ready`` high. A monitor on a private copy of the RTL counted no such
push in any of the twelve runs, since records come at least 68 cycles apart and a drained queue
empties in a few cycles. The new case ``drain``, played by ``backpressure`` after its own case,
holds six records in a stall in each of seven windows and raises ``soft_ready`` two edges before
the seventh record enters the queue, at a cycle measured on the RTL. The monitor then counted
one such push with the tail on each of the seven slots, and a copy with mutant 96 made by hand
fails in three of the windows (``record 6 mismatch`` and two more). The model now accepts a
record near a stall's edge when the records that can meet the stall cannot fill the queue
(``make model-test``, check ``stall_edge``).

The coverage report also left three branches of ``pic_apb`` that a test can reach, and three
accesses were added for them: a reset of one ``apb_pclk`` cycle in ``apb_reset`` after which
the next access waits for the aborted request (the bridge's LOAD state), sixteen table reads in
``apb`` while S1 scans the disabled entries (some of them waited six cycles in all for the
context port), and a read in ``core_reset`` that the core takes one cycle before the reset
blocks it. What remains cannot be
reached in a functional run and is listed in doc/spec.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bench
     - Lines
     - Branches
     - All
     - Control
   * - twelve runs of release 1.2 (release 1.3's release run)
     - 99.1%
     - 97.3%
     - 29 of 30
     - 20 of 20
   * - realignment cases in four runs (build/bench2/fn_now)
     - 99.44%
     - 98.38%
     - 30 of 30
     - 19 of 20
   * - with ``drain`` and the new accesses (build/bench2/fn)
     - 99.58%
     - 98.92%
     - 30 of 30
     - 20 of 20

The final run's lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 29 s
   PASS  mutants      2 of 2 items passed, 228 s
   lines 99.58 % (at least 90), 1421 of 1427 covered
   branches 98.923 % (at least 90), 551 of 557 covered
   all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

The one equivalent mutant is number 93 of earlier releases, ``|stage_valid[4:1]`` held at 0 in
``pic_cancel``, which the command proved itself. tests/mutant_survivor needed no change, because
``pic_cancel`` is unchanged.

A second draw (``--seed 2``) first caught 25 of 30 over all modules. Its survivor in the queue,
``u_out.g_slot[0].record[51]`` held at 0, needed a queued record with bit 3 of the symbol number
set, so ``drain`` runs windows 505 to 511 and users 32 to 39, and the draw then caught 26 of 30
and 20 of 20 (build/bench2/fn_seed2b). Its four other survivors lie outside the units that
release 2.0 changes and have no better test yet:

.. code-block:: text

   survivor 0 (all): rtl/pic_detect.sv:493: bit 1 of a constant inverted in 'post_step == 3'd7', in the logic of u_detect.det_user_done
   survivor 9 (all): rtl/pic_pnref.sv:107: u_pnref.ev_lc_applied stuck at 0 in 'evt | pn_roll | lc_arm | ev_lc_applied', in the logic of u_pnref.control_enable
   survivor 10 (all): rtl/pic_top.sv:64: release_history[13] stuck at 0
   survivor 23 (all): rtl/pic_detect.sv:47: u_detect.bin_valid inverted in 'gate_q | bin_valid', in the logic of u_detect.unit_enable

Two of them are clock-gate enables, and survivor 10 shows only when ``rst_n`` rises for a few
cycles during a core reset. None of the four was analysed further.

Not checked
-----------

The gate-level runs of the sign-off command need the netlists of release 2.0's flow and were
not run. The four runs that play further cases passed on the RTL engineer's synthesized netlist
with cell models from the slow Liberty file, from random and all-ones starts, which is no
substitute. The four-state check (scripts/xcheck.py) does not elaborate the RTL of dda8624 in
Icarus, which refuses the cast ``3'(i)`` on the loop index in rtl/pic_out.sv, line 65. The bench
itself elaborates there, and the check passed with release 1.3's RTL.
