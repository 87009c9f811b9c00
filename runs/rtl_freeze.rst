RTL freeze
==========

The RTL under rtl/ (with rtl/files.f and rtl/lint.vlt) is frozen as it stands at commit
aa7fd61. No file under rtl/ changed after that commit in releases 1.0 to 1.3, whose change
of release 1.3 was a patch in eco/ applied to a copy.

What the runs asked of the RTL
------------------------------

* Function: the twelve bench runs pass bit-exact against the model on the RTL and on both
  netlists (signoff bench and gatesim); mutants 30 of 30, 19 of 20 in control logic; coverage
  99.4% of lines and 98.0% of branches (signoff coverage, and CI through ``make check``).
* Structure and crossings: signoff rtl, structure, equiv and crossings pass on the routed
  netlist (runs/signoff_first.rst).
* Timing: the tightest functional path after the first tree ran from
  ``u_ring.lane_ant_stage[2]`` through its select fan-out to ``u_lane.held_i``/``held_q``, -0.50
  ns before the ECO and +0.016 ns after it on the first routed database. A duplicated select
  register was the RTL change held in reserve for it. On the rebuilt back end
  (runs/flow_test_controls.rst) the tree stage repairs with a setup margin, and the routed
  database's own report (build/flow/13_final_timing.rpt, commit 1f32faa) reads:

  .. code-block:: text

     func slow: setup 0.125 ns (total 0.000), hold 0.195 ns (total 0.000)
     func fast: setup 2.758 ns (total 0.000), hold 0.033 ns (total 0.000)

  with ``u_fht.g_stage[0].in_q[10]`` the worst setup endpoint and ``u_lane.held_q[58]`` at
  +0.19 ns. The layout closes the path, so the RTL change was not made.
* Size: 45,851 synthesized cells with ``LANES`` = 1, the smallest choice, against the plan's
  estimate of about 31,000 (runs/synth_first.rst, runs/place_two_rounds.rst). The breakdown by
  unit and stage is in runs/cell_breakdown.rst. About 2,700 of the 11,359 flops are staging
  registers and an ingest queue beyond the state that the specification requires. Removing
  them within the specification would save an estimated 5,000 placed cells, an estimate from
  that breakdown, not a synthesis run. No RTL change within the specification brings the block
  near 31,000, and the plan's estimate is corrected to the measured size instead.

From here on, an RTL change needs a reason from a report, a review or a failing test, and is
recorded in runs/ with that reason and the commit that makes it.

Release 2.0
-----------

The freeze is renewed for release 2.0 at commit 74f053e. Its reason is the change request of
release 2.0 (Release 2.0: new base with release 1.3's function in the RTL, spare cells and a
metal-programmable ID, on the same outline and pins, section What changes, items 1 and 2).
Three RTL changes came with it:

* Release 1.3's function is folded into rtl/: the cut of the running window at a PN
  realignment in ``pic_seq``, the count of records queued ahead of the running window in
  ``pic_out``, and the block of the ring's write-back in ``pic_ring`` (commit dda8624).
* The output queue forms its next state twice from registers, once for ``soft_ready`` at 0 and
  once at 1, and ``soft_ready`` selects between them through kit multiplexers behind
  ``pic_mux``. In release 1.3 the port reached the queue pointers through up to 17 gates and
  left +0.048 ns of setup at slow. In 2.0's synthesized netlist it passes one gate to each of
  its 22 endpoints (dda8624).
* ID reads 0x50494333, and its low byte comes from the tie-cell pairs of ``pic_id``
  (dda8624). Commit 74f053e decodes the queue's slot write enables by a shift, because Icarus
  refused the size cast of a loop index and the four-state check could not compile the RTL.

What the runs asked of the RTL of 74f053e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Function: the twelve bench runs pass bit-exact against the model on the RTL, with release
  1.3's five realignment cases and the new case ``drain`` played inside them
  (runs/bench_2_0.rst). ``signoff run signoff/pic.toml --only design,bench,coverage,mutants``
  on this RTL and the bench of commit 056742e gave:

  .. code-block:: text

     PASS  design       14 of 14 items passed, 2 s
     PASS  coverage     3 of 3 items passed, 79 s
     PASS  bench        16 of 16 items passed, 80 s
     PASS  mutants      2 of 2 items passed, 521 s
     lines 99.579 % (at least 90), 1420 of 1426 covered
     branches 98.927 % (at least 90), 553 of 559 covered
     all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
     control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
     figures: bench_window_cycles=24244 bench_latency_cycles=50044

  The RTL of dda8624 gave 99.58% and 98.92% (1,421 of 1,427 lines, 551 of 557 branches) with
  the same bench. 74f053e replaced a loop by one conditional assignment, which counts one
  line less and two branches more.
* Queue: ``make queue-equiv`` proves the restructured queue equal to release 1.3's cycle for
  cycle by k-induction (depth 8, ``scan_en`` at 0), and ``make queue-equiv-bad`` fails on a
  copy whose count of older records changes in one line:

  .. code-block:: text

     summary: engine_0 (smtbmc yices) returned pass for basecase
     summary: engine_0 (smtbmc yices) returned pass for induction
     summary: successful proof by k-induction.
     DONE (PASS, rc=0)

* Four state: ``make check-xprop-rtl`` passes on this RTL:

  .. code-block:: text

     XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, RTL of rtl/files.f

The gate-level runs, the structure, equivalence and crossings checks and the timing of the
``soft_ready`` path on the routed database belong to release 2.0's sign-off run and were not
part of the freeze. The rule above stands: a later RTL change needs a reason from a report, a
review or a failing test, and is recorded in runs/ with that reason and its commit.

Release 2.1
-----------

The freeze is renewed for release 2.1 at commit 874d251. Its reason is a failing test: with
two or more realignment rolls and no ring word between them, or with a realignment in the
window whose slot lowers D across a multiple of 512, window k0 read samples from before the
roll (runs/realign_mend.rst, whose cases ``realign_burst`` and ``realign_delay`` fail on the
RTL of 126db6f). The change touches ``pic_ring`` (the flag ``ring_fresh``), ``pic_seq`` (no
event without it, and ``delay_hold`` until k0's event) and ``pic_apb`` (the D step's floor while
it is held).

The size requirement stays unmet. The requirements ask for a block of about 31,000 placed
cells. The RTL of 874d251 synthesizes to 46,073 cells, and the count at each release is listed
in signoff/pending as a miss against that figure, not as an estimate.
