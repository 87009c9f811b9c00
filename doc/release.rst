==============================
Hoarfrost-PIC release notes
==============================

Release 2.1
===========

Release 2.1 is release 2.0 with the first window after a PN realignment mended, built as a new
layout from the RTL by the flow of this tree. Release 2.0's database was signed off but the
release was not declared, and release 2.1 replaces it. The outline, the macro places, the pins
with their shapes and order, the LEF, the ID (0x50494333) and the register map are those of
release 2.0.

Release 2.1's database is signed off in run ``release_2_1``: ``signoff run signoff/pic.toml
--record`` on the final database of the flow of commit 8f89cfc in the work tree gave SIGNOFF
PASS (30 passed), and the project's checks passed on it (runs/release_2_1.rst). A clean
checkout of 8f89cfc rebuilt the same database and GDS byte for byte. ``make signoff`` was not run
in a clean checkout, and ``signoff run --release`` was not run on this database. Every target of
the table below is met except the size of about 31,000 placed cells.

Changes
-------

* RTL. Start events after a realignment wait for a ring word of the new numbering
  (``ring_fresh`` in ``pic_ring``), and from the restart until the first event after it a
  commit slot lowers D no further than D[11:9] x 512 (``delay_hold`` from ``pic_seq`` to the D
  step in ``pic_apb``). A finger below the held D is out of range in that window, which skips
  it and sets RANGE. Two rolls with no ring word between them, or a realignment in the window
  whose slot lowers D across a multiple of 512, made that window read samples from before the
  roll in release 2.0. The RTL is frozen at 874d251 (runs/rtl_freeze.rst, runs/realign_mend.rst).
* Model and bench. The model follows both rules. The cases ``realign_burst`` (in run
  ``pnroll``) and ``realign_delay`` (in run ``table_update``) fail on release 2.0's RTL and pass
  on 2.1's. The model's estimate of a detection phase gains its floors, so that every measured
  window lies within 75% to 115% of it; the committed cases are unchanged.
* ECO stage. A second setup repair follows the functional hold repair and removes no buffer
  (flow/eco.tcl). On the first build the hold repair had put a 0.56 ns delay cell on the
  ``soft_ready`` input and left +0.177 ns of setup at slow (runs/release_2_1.rst).
* Sign-off configuration. The latch waiver names the two lockup latches, ``scan_lockup_4_0``
  and ``scan_lockup_4_1`` of chain 4, and the reasons of the ``test_mode`` crossing and of the
  lint waiver on ``rst_n`` name what they cover. signoff/pending lists the size requirement as
  missed.

Commits: 874d251 (RTL and model), 775817c (bench cases), 8b11fb2 (documents and waivers),
8f89cfc (ECO stage), c402af8 (views) and the commit that records runs/signoff.csv. Runs:
``realign_mend`` (runs/realign_mend.rst) and ``release_2_1`` (runs/release_2_1.rst).

Release 2.1's database is the final database of run ``release_2_1``, whose pic_final.odb has
the SHA-256 sum 9a009859be047a4f5271c364072c6614507f8ab6e99fe37394a571ad28bc466b. The sums of
the views that are not committed:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - 8f9081de33808f4fe92d2a6f0c7e49173c021a72b15cc950a2a657f18392a808
   * - ``pic_top_slow.spef``
     - 42804f819b7ba4e9aa8d49d505f9853815f18e7da353f7308504e9eb5fd368a9
   * - ``pic_top_fast.spef``
     - f045cc129bedd01be3413868df2be76a49ef0be4ce1d2da6d4439dff55c7596c
   * - ``pic_top.v``
     - 1e22060e6408b76ae7cfb93c77da575a8dd2c58182cb36f62908701aa8ea6270
   * - ``pic_top_pg.v``
     - 3ffb7b8ca051f468de601f138e294e25eeb50974d7d22100c89d2129f71585bd

The SPEF files carry their extraction date and differ from these sums in that line only.

Figures
-------

Slow corner unless named. Coverage and mutants count the design's twelve runs, and the power
figures rest on zero-delay activity and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0 (release_2_0)
     - 2.1 (release_2_1)
   * - placed cells, synthesized cells (about 31,000 placed asked)
     - 60,688, 46,027
     - 60,046, 46,066 (**missed**)
   * - cell area (``cell_area_um2``), at most 1,215,000 um2
     - 1,211,459 um2
     - 1,205,299 um²
   * - func setup slow, at least +0.30 ns, and hold fast
     - +0.350, +0.073 ns
     - +0.363, +0.083 ns
   * - port skew ``clk`` and ``apb_pclk`` at slow (sign-off)
     - 0.203, 0.169 ns
     - 0.171 and 0.107 ns
   * - clock skew (``clock_skew_ns``)
     - 1.023 ns
     - 0.804 ns
   * - idle, 10 users of full load
     - 12.0%, 35.0%
     - 11.7%, 34.8%
   * - idle standard-cell power, at most 5.4 mW
     - 5.46 mW, **missed**
     - 5.29 mW
   * - full-load standard-cell power, at most 47.89 mW
     - 45.45 mW
     - 45.13 mW
   * - hold-repair cells, at most 1,100
     - 933
     - 775
   * - scan-enable tree area, at most 19,000 um2
     - 15,301 um2
     - 13,695 um2
   * - flip-flops behind clock gates
     - 96.1% of 11,382
     - 96.1% of 11,387
   * - scan chains
     - 6, 1,894 each
     - 6, 1,894 to 1,895
   * - coverage, lines and branches
     - 99.58%, 98.93%
     - 99.58%, 98.94%
   * - mutants caught in the recording draw, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0 markers, pass

Open in release 2.1, each listed with its figure:

* The requirements ask for about 31,000 placed cells. Release 2.1 holds 60,046 placed cells and
  46,066 synthesized cells at ``LANES`` = 1 (signoff/pending, runs/cell_breakdown.rst).
* The model's bound on a record's time fails behind disabled table entries, by up to 697
  cycles (runs/realign_mend.rst).
* 20 of the RTL comparison's 36,133 compare points rest on 20,000 random cycles, as in earlier releases (runs/equiv_points.rst).
* The second mutant draw of release 2.0 (``--seed 2``, 26 of 30 and 20 of 20) has not been
  repeated on 2.1's RTL.
* The power ratios rest on zero-delay activity, and DRC and LVS read the SRAMs as black boxes
  with no density check.


Release 2.0
===========

Release 2.0 is a new base of the block, built from the RTL by the flow of this tree. It carries
the function of release 1.3 in the RTL of record, and ID reads 0x50494333. Release 1.3's change
had to touch the base layers, because the base held no spare cells. Release 2.0 holds spare
cells and a revision byte in tie cells, so that a later change can be made in the metal layers
alone. The outline, the macro places and the pins with their shapes and order are those of
releases 1.2 and 1.3.

Release 2.0's database is signed off, but the release is not declared. The clean run
``release_2_0`` (``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a clean checkout of
commit 9b71f38) gave SIGNOFF PASS, and ``signoff run signoff/pic.toml --release`` passed on the
same database (runs/release_2_0.rst). One target of the power and area job is missed: idle
standard-cell power is 5.46 mW at slow against at most 5.4 mW. The change request lets a missed
target stand only after three well-founded attempts, and none has been made at this one yet.
Every other target of the table below is met.

Changes
-------

* RTL. Release 1.3's realignment cut (``pic_seq``), its count of records queued ahead of the
  running window (``pic_out``) and its block of the ring's write-back (``pic_ring``) are in
  rtl/. The output queue forms its next state from registers for ``soft_ready`` at 0 and at 1,
  and the port selects between the two through kit multiplexers behind ``pic_mux``. In the
  synthesized netlist ``soft_ready`` passes one gate to each of its 22 endpoints, against up to
  17 in release 1.3. ``make queue-equiv`` proves the queue equal to release 1.3's cycle for
  cycle by k-induction. The RTL is frozen at 74f053e (runs/rtl_freeze.rst).
* ID. The revision byte, 0x33, comes from eight pairs of an sg13g2_tiehi and an sg13g2_tielo
  cell behind ``pic_id``, which flow/id_pairs.tcl places side by side in one row. A later
  revision moves Via1 and Metal2 next to the pairs (Hoarfrost-PIC specification, section
  Metal-programmable ID).
* Spare cells. flow/spares.tcl places 867 spare cells in 29 clusters at the start of the
  legal-placement stage, one cluster at each placed group of control registers and six spread
  over each third of the core. Each third holds release 1.3's change without its port cofactors
  (208 cells, 5 of them flip-flops) kind by kind, with buffers, delay cells, a clock gate and
  diodes, and the output queue's third holds the queue's part a second time with a mux2 for each
  queue register, so that a change of release 1.3's size can be made in metal within one region
  (flow/spare_plan.py). Each tie net is named apart from its tie cell (``<tie>_net``), since
  one name for both broke the netlist's reading and the parasitics' name map in the first
  builds. Their kinds, places, use and cost are given in
  the Hoarfrost-PIC specification, section Spare cells, and ``make spare-picture`` draws them
  into runs/spares.png.
* Route. The minimum-step rule of runs/minstep_rule.rst is part of the base route from its
  first detailed route and of the final stage's route, so that a later ECO routes only its own
  nets. ``ECO_REROUTE_NETS`` and its synthesized net name have left the flow, and the final
  stage removes antenna diodes that a repair leaves on no net.
* Bench. Release 1.3's model and bench are in model/ and tb/. Its five realignment cases and
  the new case ``drain`` run inside four of the design's own twelve runs, and every case comes
  from the model with its generator (``make cases``, ``make cases-check``). The twelve runs
  cover 99.58% of lines and 98.93% of branches and catch 30 of 30 and 20 of 20 mutants in the
  recording draw (runs/bench_2_0.rst, runs/rtl_freeze.rst).
* Pins. The global placement stage places every signal pin where flow/pins.csv lists it, fixed,
  in place of the pin placer, and stops unless each pin lies at its listed box. The list is
  generated by scripts/pin_list.py from release 1.3's abstract. With release 2.0's netlist the
  pin placer had moved 100 of the 201 signal pins (runs/flow_2_0.rst).
* Scan order. The chains keep each clock gate's flops together in windows of 400 um along
  their bands, in place of 100 um (``SCAN_WINDOW_UM``), which cut the hold cells at scan inputs
  from 424 to 213 for about 26 mm more scan wire (runs/flow_2_0.rst, build flow_2_0_e).
* Bench. A case's APB clock and master run under ``join_any`` beside the core driver, in place
  of ``join_none``, so that the power check's traced gate-level build compiles under Verilator
  5.046. The twelve runs give the same logs as before.
* ECO stage. The final stage's setup repair on the routed block's extracted parasitics keeps a
  margin of 0.35 ns (``SETUP_MARGIN_NS``), 0.05 ns above the release's +0.30 ns bar.
* Tree. eco/, signoff/pic_eco.toml and views/eco/ stay at release 1.3's commits. ``make
  signoff`` builds and signs off one database and compares its abstract with release 1.3's
  (``make check-lef-release``).

Commits: dda8624 (RTL, ID wrapper and queue proof), 9cd3810 (route rule, antenna sweep and the
abstract comparison), 74f053e (the queue's write enables for Icarus, the RTL of record),
056742e (model, bench and cases), 5cb6d1b (release 1.3's ECO leaves the tree), 7e4ecb1 (pins
from release 1.3's abstract), 2ac6470 (bench for the power check) and 9b71f38 (scan windows,
the flow and views of the release database). Runs: ``bench_2_0`` (runs/bench_2_0.rst), the
work-tree builds flow_2_0_a to flow_2_0_e (runs/flow_2_0.rst) and the clean run
``release_2_0`` (runs/release_2_0.rst).

Release 2.0's database is the final database of run ``release_2_0``, whose pic_final.odb has
the SHA-256 sum 901315836b8f6d7ac33a1bfc2b49b6d6cd5185175b16ce39293ac73c2a7913c8. The sums of
the views that are not committed:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - da1a580e5db7f5bed7639e90f23af15f85fd90a3138e7547483d053ae3f188c4
   * - ``pic_top_slow.spef``
     - f42300f2dce0a3f74a362543814931cb48066eb9cb8d4b489cd1b514e2a62959
   * - ``pic_top_fast.spef``
     - 89f68c22630468729fce81c3c49d21df4ffaa3b157ee3a6522b8f3d7084979d8
   * - ``pic_top.v``
     - 3bbc67de147418286d0667c991743d2056516fac4a112747e86109f8744e2bf1
   * - ``pic_top_pg.v``
     - 4ec79000edc261e311acabcc3a60a38b9c9bdc0b158e3153696ba07cdf69668c

The SPEF files carry their extraction date and differ from these sums in that line only.

Figures
-------

Slow corner unless named. Coverage and mutants count the design's twelve runs, and the power
figures rest on zero-delay activity and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 31 19 23 27

   * - Figure
     - 1.2 (release_1_2)
     - 1.3 (release_1_3)
     - 2.0 (release_2_0)
   * - ID
     - 0x50494331
     - 0x50494332
     - 0x50494333
   * - spare cells
     - none
     - none
     - 867 (flow/spares.csv)
   * - placed cells
     - 58,837
     - 59,186
     - 60,688
   * - cell area (``cell_area_um2``), at most 1,215,000 um2
     - 1,194,686 um2
     - 1,198,039 um2
     - 1,211,459 um2 (1.2115e+06)
   * - func setup slow, at least +0.30 ns in 2.0, and hold fast
     - +0.421, +0.052 ns
     - +0.048, +0.027 ns
     - +0.350, +0.073 ns
   * - port skew ``clk`` at slow (sign-off)
     - 0.231 ns
     - 0.284 ns
     - 0.203 ns
   * - clock skew (``clock_skew_ns``)
     - 0.703 ns
     - 0.706 ns
     - 1.023 ns
   * - idle, 10 users of full load
     - 11.4%, 34.6%
     - 11.5%, 34.6%
     - 12.0%, 35.0%
   * - idle standard-cell power, at most 5.4 mW
     - 5.12 mW
     - 5.16 mW
     - 5.46 mW, **missed**
   * - full-load standard-cell power, at most 47.89 mW
     - 44.86 mW
     - 44.93 mW
     - 45.45 mW
   * - hold-repair cells, at most 1,100
     - 988
     - not recorded
     - 933
   * - scan-enable tree area, at most 19,000 um2
     - 13,563 um2
     - not recorded
     - 15,301 um2
   * - flip-flops behind clock gates
     - 96.3% of 11,359
     - 96.3% of 11,364
     - 96.1% of 11,382
   * - scan chains
     - 6, 1,893 to 1,894
     - 6, 1,893 to 1,898
     - 6, 1,894 each
   * - coverage, lines and branches
     - 99.4%, 98.0%
     - 99.1%, 97.3%
     - 99.58%, 98.93%
   * - mutants caught in the release draw, all and control
     - 30 of 30, 20 of 20
     - 29 of 30 over all modules
     - 30 of 30, 20 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass

Release 1.3's coverage with its five extra runs was 99.4% and 98.4%. The recording draw on
release 2.0's RTL caught 30 of 30 and 20 of 20, with mutant 93 proven equivalent by the
command.

Open in release 2.0, each listed with its figure:

* A second draw on the RTL of dda8624 (``--seed 2``) caught 26 of 30 over all modules and 20
  of 20 in control logic. Its four survivors lie outside the units that release 2.0 changes
  (runs/bench_2_0.rst).
* In release 1.2, 20 of the RTL comparison's compare points rested on random cycles. The flow
  of release 2.0 does not use the keep-hierarchy synthesis that makes them prove, and in run
  ``release_2_0`` 20 of 36,118 compare points rest on 20,000 random cycles.
* Idle standard-cell power is 5.46 mW at slow against at most 5.4 mW (release 1.3: 5.16 mW).
  Against release 1.3's database the 18 spare flip-flops draw 0.068 mW at idle, the ungated
  registers' subtree 0.080 mW more (108 buffers against 95), the long-wire clock buffers 0.115
  mW more and the four port-skew buffers of the tree stage 0.054 mW (per-cell power of ``make
  check-power``, runs/release_2_0.rst). No fix has been tried yet.
* The tree stage balances the gates' branches on placement estimates, which read the branches
  far from the ``clk`` pin up to 0.22 ns late against extraction (runs/flow_2_0.rst). The
  clock wire figures are not the cause, and the cause is not found.
* The power ratios rest on zero-delay activity, and DRC and LVS read the SRAMs as black boxes
  with no density check.

Releases 1.0 to 1.3 stay as they are. Each is rebuilt by ``make signoff NUM_THREADS=8`` in a
clean checkout of its commit: f842539 for release 1.0, ec0e922 for 1.1, 740d5d6 for 1.2 and
5408cba (flow of 45632f8) for 1.3, which rebuilds release 1.2 and then the ECO on it.

Release 1.3
===========

Release 1.3 is a functional change made as an ECO on release 1.2's routed database. At a PN
realignment the window that is running is cut: its records that wait in the result queue are
removed, its later records are discarded without counting, and its regeneration writes nothing
back to the ring (Hoarfrost-PIC interface specification, section Realignment during a window).
ID reads 0x50494332. Everything else behaves as release 1.2, except that the first window after
such a realignment now reads a clean ring (doc/design_review.rst, R3-4).

Release 1.2 stays as it is. Its RTL, bench, cases and flow are unchanged, and ``make signoff``
at release 1.3's commits still rebuilds its database byte for byte and signs it off with signoff/pic.toml. Release 1.3
is built from them:

* eco/rtl.patch, eco/model.patch and eco/bench.patch are applied to a copy of the RTL, model,
  bench and cases (``make eco-src``), in which the three runs that read ID are generated again.
  Five new runs (tests/cases/realign_*) come from the patched generator.
* The patched RTL is synthesized by release 1.2's synthesis script. eco/cones.py compares every
  register's fan-in cone in the two netlists, proves the cones that differ only in structure
  equal, and writes the changed cones as a patch. eco/functional_eco.tcl applies it to release
  1.2's pic_final.odb with every unchanged cell held, removes the logic left dead, hangs the new
  registers on leaves of the ``clk`` tree, stitches them into chains 0 and 2, repairs setup and
  hold in both modes and routes globally. eco/eco_route.tcl routes in detail with a
  minimum-step rule (runs/minstep_rule.rst), repairs antennas and fills. No net or cell is
  named in these scripts.
* signoff/pic_eco.toml (level ``pic_eco``) includes the same locked limits, reads the patched
  copy and its synthesized netlist, and holds a [frozen] table against release 1.2's database.

Release 1.3 is the ECO database of run ``release_1_3`` (runs/release_1_3.rst): ``make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8`` in a clean checkout of commit 45632f8 (fresh clone, empty
build folder and HOME, the CI environment). It rebuilt release 1.2's database and GDS byte for
byte and signed them off (``SIGNOFF PASS pic: 29 passed``), built the ECO, whose database and
GDS are the same files as those of the work tree's run ``eco_1_3``, and its views, which equal
the committed views/eco/, and signed it off (``SIGNOFF PASS pic_eco: 30 passed``; the clone saw
no locked files to compare). Every project, view, floorplan and SRAM-pin check after the two
sign-off runs passed, runs/signoff.csv stayed as committed, and make exited with status 0 after
171 minutes. ``signoff run signoff/pic_eco.toml --release`` passed on the same database (32
checks, rebuilt, lock, frozen, goals and record among them).

Commits: c24d779 (the change as patches, tests, specification and review), 414f489 (the ECO
stage and sign-off configuration), 45632f8 (the views of the ECO made from its own database by
make), 35cbf93 (``make eco-mutant`` for the mutant that a release run's draw left in the new
logic). Runs: ``eco_1_3`` (runs/eco_1_3.rst), ``release_1_3`` (runs/release_1_3.rst).

=============================================  ======================  ======================
figure                                         1.2 (release_1_2)       1.3 (release_1_3)
=============================================  ======================  ======================
ID                                             0x50494331              0x50494332
cells moved, added, removed, resized           start database          0, 421, 78, 2
nets rerouted                                  start database          6,015
placed cells                                   58,837                  59,186
cell area (``cell_area_um2``)                  1,194,686 um2           1,198,039 um2
func setup slow, hold fast                     +0.421, +0.052 ns       +0.048, +0.027 ns
port skew ``clk`` at slow (sign-off)           0.231 ns                0.284 ns
clock skew (``clock_skew_ns``)                 0.703 ns                0.706 ns
idle, 10 users of full load (slow)             11.4%, 34.6%            11.5%, 34.6%
full-load standard-cell power (slow)           44.86 mW                44.93 mW
flip-flops behind clock gates                  96.3% of 11,359         96.3% of 11,364
scan chains                                    6, 1,893 to 1,894       6, 1,893 to 1,898
coverage, lines and branches                   99.4%, 98.0%            99.4%, 98.4%
mutants caught, all and control                30 of 30, 20 of 20      100%, 100%
DRC markers, LVS                               0, pass                 0, pass
=============================================  ======================  ======================

Every target of the specification holds on the ECO's database. Its setup margin at slow is
thin (0.048 ns), on an old path from ``soft_ready`` whose input buffer also drives the new
cofactor muxes and could not be upsized without moving a neighbour (runs/eco_1_3.rst).

The [frozen] figures against release 1.2's database: ``cells_moved`` 0 (goal 0),
``cells_added`` 421 (goal 440, the estimate from the patch's cone; at most 600),
``cells_removed`` 78, ``cells_resized`` 2 and ``nets_rerouted`` 6,015; ports, pins, pin
order, outline, placement and clock tree kept but the listed exceptions. The views' SHA-256
sums for this database, whose pic_final.odb has the sum 1135c43d...:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - 55ae96654aeac48b05aebfc8b35001970ec04636843776bc6ca4540520791114
   * - ``pic_top_slow.spef``
     - 34bc2a35a0a6077b0174148550033e54db8e60abb26dd955b7a76379fba90dcd
   * - ``pic_top_fast.spef``
     - e7551faff9a985381426b4e955d6f53c4fa066e15cfa5fd3bc8e8ab9e8bd7daa
   * - ``pic_top.v``
     - e4a12799950fa2bee1455324a49024443cbc386a6d73926a4029a3379ae3356c
   * - ``pic_top_pg.v``
     - 37433fc3e44106d073f0efb4ac9be742b215fffe7b8b5e88f14a982c39da3ceb

The SPEF files carry their extraction date and differ from these sums in that line only.

Open in release 1.3, each listed with its figure:

* A release run counts only the design's twelve bench runs for coverage and mutants, because
  the bench check takes twelve runs at most and the five new runs are an extra bench. Those
  twelve reach 99.1% of lines and 97.3% of branches, and the release run's draw left one
  mutant in the new logic uncaught (mutant 6, ``u_out.older_sent`` stuck at 1 where
  ``older_left`` is formed, 29 of 30 caught against a bar of 26). Each of the five new runs
  catches it (``make eco-mutant``, in CI).
* One antenna diode of release 1.2 (``ANTENNA_31``) stays placed with its pin on no net after
  the ECO's sweep; LVS passed with it. The four ``older`` registers hang on a ``clk`` leaf 107
  to 162 um away. Their hold repair used a hold uncertainty on their clock pins that restates
  the SDC's 0.05 ns.
* As in release 1.2: 20 of the RTL comparison's compare points rest on random cycles, the
  power ratios on zero-delay activity, and DRC and LVS read the SRAMs as black boxes with no
  density check.

Release 1.2
===========

Release 1.2 meets the one target of release 1.1 that 1.1 missed: the ECO's port-skew step moves
no register. The function, the RTL (frozen at aa7fd61) and the locked testbench are unchanged.
Release 1.2 is the final database of run ``release_1_2`` (runs/release_1_2.rst), built at 8
threads by the flow of commit 740d5d6, which holds its views:

* The tree stage places the registers on clocked ports near their clock's mean arrival
  (flow/port_skew.tcl at 0.2 ns on placement estimates) and takes out the clock buffers left
  without loads (commit c7ebc2d, runs/port_skew_tree.rst).
* The ECO routes one net again, ``_18249_``, whose Metal2 notch failed the sign-off DRC of the
  first candidate, run ``signoff_1_2`` (commit 740d5d6, runs/drc_notch.rst).

The sign-off command gave SIGNOFF PASS (30 checks passed) on the work tree's build, with
``--record``. ``signoff run signoff/pic.toml --release`` on the same database at commit 1a7a135
passed (31 checks, rebuilt and record among them). ``make signoff SIGNOFF_ARGS=--record
NUM_THREADS=8`` in a clean checkout of 740d5d6 repeated the database and the GDS byte for byte,
passed its sign-off (30 checks) and every check after it, and exited with status 0. Release 1.2
is this database (runs/release_1_2.rst).

==============================================  ===================  ===================  ===================  ================
figure (slow corner)                            1.0                  1.1                  1.2                  target of 1.1
==============================================  ===================  ===================  ===================  ================
idle standard-cell power                        6.42 mW (13.4%)      5.12 mW (11.4%)      5.12 mW (11.4%)      at most 5.4 mW
10-user standard-cell power                     17.24 mW (36.0%)     15.51 mW (34.6%)     15.51 mW (34.6%)     at most 40%
full-load standard-cell power                   47.89 mW             44.87 mW             44.86 mW             at most 47.89 mW
hold-repair cells                               2,204                977                  988                  at most 1,100
scan-enable tree area                           36,119 um2           13,570 um2           13,563 um2           at most 19,000
cell area (``cell_area_um2``)                   1,235,289 um2        1,194,659 um2        1,194,686 um2        at most 1,215,000
registers moved by the ECO's port-skew step     6                    7                    0                    none
placed cells                                    59,642               58,840               58,837
func setup, slow / hold, fast                   +0.356 / +0.060 ns   +0.160 / +0.034 ns   +0.421 / +0.052 ns
clock skew (``clock_skew_ns``)                  1.412 ns             0.715 ns             0.703 ns
port skew, ``clk`` at slow (sign-off)           0.351 ns             0.238 ns             0.231 ns
==============================================  ===================  ===================  ===================  ================

Every target of release 1.1 is met. The views' SHA-256 sums for this database, whose
pic_final.odb has the sum 123cdf21...:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - f90af594da64990a8c4158df60a0a05a1e622270d12418e981e850f42b522f87
   * - ``pic_top_slow.spef``
     - 454ca0d74513bc89169016105bb7d4953523fca7c5b8223fa7ac18d0865a18f7
   * - ``pic_top_fast.spef``
     - cd4c13413d37d0dce5592592407152bab16adedcf0abc5803145ce6f015de8ab
   * - ``pic_top.v``
     - b4b9a4330bd3b6a9d55505fe31c590ef85c32b7d0634822623a17c7969aa8edb
   * - ``pic_top_pg.v``
     - a3a6a7d0c51acb80792b0fb45674e3e33c03b41a0c6eb52913da7591ea346c7f

The GDS sum is reproduced by a rebuild of the same database. The SPEF files carry their
extraction date and differ from these sums in that line only.

Still open in release 1.2: 20 of the RTL comparison's 36,103 compare points rest on 20,000
random cycles instead of a proof. The one-option synthesis change that makes them prove was
built through to the GDS with a tree-stage step that also met the port-skew target, but its
hold repair took 1,117 cells, over the 1,100 of release 1.1 (runs/equiv_points.rst), so it is
not applied.

Release 1.1
===========

Release 1.1 recovers power and area in the clock tree, the hold repair and the scan-enable tree,
with the function, the RTL (frozen at aa7fd61) and the locked testbench unchanged. Release 1.1
is the final database of run ``signoff_1_1`` (runs/signoff_1_1.rst), built by the flow of commit
54e3495 at 8 threads, with the views at commit ec0e922. The sign-off command gave
SIGNOFF PASS (30 checks passed) on it, and the project's checks passed. ``signoff run signoff/pic.toml
--release`` on the same database at commit f5e6e60 passed (31 checks, rebuilt and record
among them). ``make signoff SIGNOFF_ARGS=--record
NUM_THREADS=8`` in a clean checkout of ec0e922 repeated the database and the GDS byte for byte,
passed its sign-off (30 checks) and every check after it, and exited with status 0. Release 1.1
is this database. The port-skew target is the one target of 1.1 that is missed.

The flow takes out the tree builder's delay buffers ahead of the clock gates and balances each
gate's subtree behind its gate, uses smaller leaf buffers, orders the scan chains by clock gate
within 100 um windows, and gives ``scan_en`` the shift mode's budget instead of sizing its tree
for the core clock (runs/tree_balance.rst, from the causes in runs/clock_tree_cause.rst and
runs/hold_cause.rst). The GDS is written with zero header dates.

==============================================  ===================  ===================  ================
figure (slow corner)                            1.0                  1.1                  target of 1.1
==============================================  ===================  ===================  ================
idle standard-cell power                        6.42 mW (13.4%)      5.12 mW (11.4%)      at most 5.4 mW
10-user standard-cell power                     17.24 mW (36.0%)     15.51 mW (34.6%)     at most 40%
full-load standard-cell power                   47.89 mW             44.87 mW             at most 47.89 mW
hold-repair cells                               2,204                977                  at most 1,100
scan-enable tree area                           36,119 um2           13,570 um2           at most 19,000
cell area (``cell_area_um2``)                   1,235,289 um2        1,194,659 um2        at most 1,215,000
registers moved by the ECO's port-skew step     6                    7                    none
placed cells                                    59,642               58,840
func setup, slow / hold, fast                   +0.356 / +0.060 ns   +0.160 / +0.034 ns
clock skew (``clock_skew_ns``)                  1.412 ns             0.715 ns
==============================================  ===================  ===================  ================

The port-skew target is missed (runs/signoff_1_1.rst, section Release targets). The views'
SHA-256 sums for this database, whose pic_final.odb has the sum 9ad9066e...:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - 981fde0bc3a399af9bf036b6ea39bdc1ba3637aadbce6a6ec384fde315775601
   * - ``pic_top_slow.spef``
     - a1cf1af0fa97c790973657e476676c634956e1f079dc77d97f3dd58b2e27aa1f
   * - ``pic_top_fast.spef``
     - 08d7e6fee4feeed5d8eff69dd5ed9354b78dfc26856c62c641cbd2cf9b9cfdcf
   * - ``pic_top.v``
     - 7fc2f67817987507e57f7af3ec4205e51b662d10389f05bbb2b89ce1d854f019
   * - ``pic_top_pg.v``
     - 17094dc98073020dec4b9b6c0ebedcd93a561407d1cf1f1f1623fc65d0363604

The GDS sum is reproduced by a rebuild of the same database. The SPEF files carry their
extraction date and differ from these sums in that line only.

Release 1.0
===========

Hoarfrost-PIC (block ``pic``, top module ``pic_top``) is hardened flat on IHP SG13G2 at
122.88 MHz with seven SRAM macros. Release 1.0 is the final database of run
``signoff_release``, built by the flow of commit c576473 at 8 threads and recorded in
runs/signoff_release.rst (pic_final.odb, SHA-256 c6d52b80e4bdad41...). Its sign-off verdict was
SIGNOFF PASS (30 checks passed), and the project's checks, the power ratios among them, passed
on the same database. The hand-off views were built from it by ``make views`` and pass
``make check-views`` and ``make check-views-bad``.

Against the previous candidate (run signoff_closure, commit 3c64e22) the clock tree's root and
latency-balancing buffers are sg13g2_buf_4, which brings idle power to 13.4% of the full load
(limit 15%), and the ECO moves registers on clocked ports that sit far from the mean clock
arrival to another clock net of their own branch. The RTL is unchanged since commit aa7fd61.

Views
=====

The views that a chip team reads as text are committed under views/ and listed under
``[[rebuilt]]`` in signoff/pic.toml, so that a sign-off run checks that they equal the ones it
builds. The GDS, the netlists and the SPEF files are built by ``make views`` into build/views/
and are not committed. Their SHA-256 sums, for the database above:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - e4efc9e559f4c785ad0d08fa07385b658cedb135c17fd2657cfea2ba7b1cd341
   * - ``pic_top_slow.spef``
     - 3b3cd0bb2dab1d6c0101ccfe176795c645e1a5175b93ff2fe4e78987d54f35fd
   * - ``pic_top_fast.spef``
     - 49b5b31a2383eef318340348b49ecf9440f5a87f5e2455043b7c5f530ae06bf1
   * - ``pic_top.v``
     - c0b6d28dd0f00212126aa2f9fae2702c8d0183b6a7f5f7f324e81787caaefa67
   * - ``pic_top_pg.v``
     - c56e5f8d5c51d05ca0da2c4ff00124aee4498555b8014e36222b454631828158

The GDS is the back end's stream of the final database, copied unchanged. Each SPEF file
carries the time of its extraction in its ``*DATE`` line, so a rebuild from the same database
differs from these sums in that line only.

The 1.0 stream also carries the time at which it was written, in the dates of its library and
structure headers (BGNLIB and BGNSTR). Its published sum is therefore not repeated by a
rebuild, while the netlists' sums are. The clean-checkout build of run signoff_release gave the
two netlist sums above (``sha256sum`` on its build/views) and 85ed94cb9133a6ce... for its
stream.

A rebuilt stream is compared with the published one by ``strmcmp -s`` (KLayout), which
compares the two layouts object by object without their header dates and exits with 0 only
when they are equal. It exits with 0 for the clean build's stream, and with 1 for the bad input
of ``make check-views-bad``, which has one extra shape on TopMetal2. The streams can also be
compared by their sums with the header dates set to zero. The published stream and the clean
build's stream then both give
8db67f3331806f27873e60e07661f1eaa5d6029a47376f984fed3c1d4ef505a6 (dates rewritten by a short
script that is not part of the repository).

Later builds write these dates as zero (flow/gds.py). Two runs of the stream rule of
flow/backend.mk with that change on the clean build's pic_final.def each gave a stream with
that same sum.

Release run
===========

``signoff run signoff/pic.toml --release -j 4`` ran on the final database at commit f842539,
which holds the views under views/ and the figures of runs/signoff.csv. It passed in 48 minutes,
with the rebuilt check comparing the ten committed views with those built from the database and
the record check comparing its 17 figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Its mutation check drew 30 of 30 and 20 of 20 in control logic, with one mutant proved
equivalent, where the recording run's draw had left the one survivor described below. Later
commits change documents, run records and the cell-breakdown script's list of cell origins only.

Open items
==========

* The mutation check's one survivor in control logic, ``rtl/pic_cancel.sv:258`` with
  ``|stage_valid[4:1]`` stuck at 0, is argued equivalent from the engine's cycle counts and a
  random side-by-side simulation, not proven (runs/signoff_release.rst). After the release,
  ``make mutant-proof`` proved it equivalent by k-induction on a miter of ``pic_cancel`` and
  the mutated copy.
* The power ratios rest on zero-delay activity and are estimates. No simulation with delays
  was run for them.
* The DRC ran the kit's main and extra decks with the SRAMs as black boxes and did not check
  density. Fill and density are the chip's.
* The drop figure takes the supplies as ideal at all 42 TopMetal1 strap pins of each rail. The
  block's share of the 3% is 1%, and the chip's feed is described in the Hoarfrost-PIC
  integration notes, section Supplies.
* The cause of 278 more hold cells in the build with the extracted wire RC was not analysed
  (runs/timing_margins.rst).
