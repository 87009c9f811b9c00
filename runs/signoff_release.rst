Sign-off of c576473 (signoff_release)
=====================================

The flow of commit c576473 was built at 8 threads in a second work tree of the repository, and
the sign-off command and the project's checks ran on its final database.
``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` was started in a fresh clone of the same
commit with an empty build folder and an empty HOME, in the environment that .ci/run sets.
Commit c576473 builds the clock tree with sg13g2_buf_4 at the root, as commit 63cdce3
(run signoff_final) did, and adds a port-skew step to the ECO (flow/port_skew.tcl). The views
under views/ were rebuilt from the work tree's build before the clean run started.

The clean run started at 19:27, and its sign-off command gave its verdict at about 00:00, after
5,501 s of DRC. The stage results compared (1_synth.v, 7_placed.odb to 11_fill.odb and
pic_final.odb, SHA-256 c6d52b80e4bdad41...) came out byte for byte as in the work tree's build,
and its views equal the committed ones (rebuilt passed). Its verdict:

.. code-block:: text

   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

Its runs/signoff.csv came out equal to the one committed from the work tree's recording run,
and its mutation draw was the same (30 of 30, 19 of 20 in control logic). The figures below are
those of the work tree's recording run on the same database.

After the sign-off command, ``make signoff`` went on to the project's checks. Gating, four-state,
scan shift and the power ratios passed (idle 13.4%, 10 users 36.0% of the full load at slow, as
in the work tree), each with its bad input rejected where it had run, by the time of this record.
The rest of ``make signoff`` (the power check's bad inputs, the views' checks and the floorplan
checks) had not ended when this record was written, so its exit status is not recorded here. On
the work tree's build of the same database all of them passed.

Flow
----

.. code-block:: text

   routed slow: setup 0.215 ns (total 0.000), hold -0.039 ns
   routed fast: setup 2.296 ns (total 0.000), hold -0.085 ns
   routed: 0 SRAM read nets over 48 fF
   routed: 0 slew and capacitance violations
   eco: 0 SRAM outputs buffered
   eco: shift hold -0.334 ns before its repair
   eco: shift hold 0.101 ns after its repair
   eco: 870 nets routed again
   eco: 0 routing violations
   func slow: setup 0.356 ns (total 0.000), hold 0.181 ns (total 0.000)
   func fast: setup 2.775 ns (total 0.000), hold 0.060 ns (total 0.000)
   outline: die 3195.36 x 1081.08 um, core 3175.20 x 1058.40 um, cells 900104 um2, macros 844160 um2, utilization 51.9%
   sram pin registers: 850 cells packed beside the pin edges, 0.4 um mean offset along the edge
   sram branch at both corners: u_cancel.u_decisions.u_sram leads the registers by 0.892 ns (slow), 0.418 ns (fast)
   sram branch at both corners: u_detect.u_fingers.u_sram leads the registers by 1.013 ns (slow), 0.466 ns (fast)
   sram branch at both corners: u_ring.u_ring0_even.u_sram leads the registers by 1.047 ns (slow), 0.440 ns (fast)
   sram branch at both corners: u_ring.u_ring0_odd.u_sram leads the registers by 0.911 ns (slow), 0.408 ns (fast)
   sram branch at both corners: u_ring.u_ring1_even.u_sram leads the registers by 1.040 ns (slow), 0.465 ns (fast)
   sram branch at both corners: u_ring.u_ring1_odd.u_sram leads the registers by 1.028 ns (slow), 0.451 ns (fast)
   sram branch at both corners: u_seq.u_context.u_sram leads the registers by 0.976 ns (slow), 0.450 ns (fast)
   apb clock: 24 buffers at the root, registers at 4.004 ns (slow)

The tree stage inserted 131 latency-balancing delay buffers (sg13g2_buf_4) and 1,773 hold
buffers. Detailed routing and fill left the block at +0.215 ns of setup at slow on extraction,
with hold at -0.085 ns at fast, and the ECO moved six port registers (below), inserted 3 repair
buffers, 344 functional and 87 shift-mode hold buffers, and routed 870 nets again with no
routing violation.

Sign-off
--------

The sign-off command ran first on the build in the second work tree, with ``--record`` and
``-j 6``, once the views had been rebuilt and committed (c576473). It wrote the figures that
are committed in runs/signoff.csv (f842539):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  crossings    8 of 8 items passed, 184 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 236 s
   PASS  grid         7 of 7 items passed, 242 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  corners      12 of 12 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  exceptions   3 of 3 items passed, 533 s
   PASS  constrained  19 of 19 items passed, 534 s
   PASS  clocks       16 of 16 items passed, 534 s
   PASS  sdc          23 of 23 items passed, 536 s
   PASS  macros       19 of 19 items passed, 969 s
   PASS  power        4 of 4 items passed, 971 s
   PASS  gatesim      24 of 24 items passed, 1032 s
   PASS  routing      6 of 6 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1574 s
   PASS  lvs          13 of 13 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 2153 s
   PASS  drc          3 of 3 items passed, 5938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

DRC took 99 minutes because the clean run's flow shared the machine.

=======================================  ==============================
figure (sign-off command)                run signoff_release
=======================================  ==============================
setup slack, func (slow, typ, fast)      +0.356, +1.928, +2.775 ns
hold slack, func (slow, typ, fast)       +0.181, +0.095, +0.060 ns
setup slack, shift (slow, typ, fast)     +17.234, +18.101, +18.641 ns
hold slack, shift (slow, typ, fast)      +0.181, +0.095, +0.060 ns
port skew, func, clk (slow, typ, fast)   0.351, 0.210, 0.134 ns
clock slew at typical (worst)            115.8 ps
mean clk arrival (slow, typ, fast)       3.702, 2.289, 1.512 ns
placed cells (sign-off's count)          59,642
cell area                                1,235,289 um2
utilization (sign-off's basis)           61.9%
wire length                              3,639,851 um
power, workload, typical                 43.31 mW (clock 12.13, macros 5.64)
static drop                              0.035% (0.42 mV) on each rail
DRC markers, router violations           0, 0
mutants caught                           30 of 30, 19 of 20 in control logic
=======================================  ==============================

The drc check ran the kit's main and extra rule decks on the block's GDS. It did not check
density, since fill and density belong to the chip, and it read the SRAMs as black boxes. The
ir check took the supplies as ideal at all 42 TopMetal1 strap pins of each rail. The power
figure comes from zero-delay activity of the whole workload run (1.07 ms).

The mutation check drew one survivor in control logic, ``rtl/pic_cancel.sv:258`` with
``|stage_valid[4:1]`` stuck at 0 (earlier draws caught 20 of 20). No test could kill it. An
engine leaves SETTLE only once the decisions of every valid slot are back, and these are asked
anew in FETCH, which starts two cycles after the sweep's last issue at the earliest. A grant
there returns three cycles later and its bit is seen one cycle after that, six cycles after the
last issue at the earliest, while pipeline stage 4 holds the last word five cycles after it.
The term therefore never decides
``settled``. Bench run ``backpressure`` reaches that one-cycle margin.

The harness in tests/mutant_survivor/ builds ``pic_cancel`` twice with Verilator, as written and
as a copy in which sed holds the term at 0 in engine 0 alone, drives both from one random
environment and compares every output on every edge. The environment starts windows of R
with random window constants, offers each antenna 1 to 20 sweeps of random members, fingers,
masks and starts within 511 samples of each other after random gaps, and ends R on r_done. It
returns ring reads four cycles after the request with random data, gives the decision port's
writes and lane reads 0 to 90% of the cycles in every phase, and asserts a core reset about
once in 400,000 cycles. A run fails on any differing output, and also when engine 0 never left
SETTLE with the sweep's last word in stage 5. With Verilator 5.046,
``make mutant-survivor BUILD=/var/cache/mutant-build`` (4 jobs) took 1 min 45 s in all, two
builds included, and the eight seeds 69 s of it:

.. code-block:: text

   seed 1: 200000 cycles, 35215 differing, 63 windows of R, 3 core resets
   MUTANT DIFFERS in 35215 of 200000 cycles
   stage5: 2 s
   seed 1: 5000000 cycles, 0 differing, 1648 windows of R, 14 core resets
     engine 0: 17461 sweeps, 16374 settled, 1972 of them with stage 5 busy
     engine 1: 17105 sweeps, 16060 settled, 1865 of them with stage 5 busy
   MUTANT SAME
   survivor: 8 seeds of 5000000 cycles, 0 failed, 69 s

The first block is the variant that waits for stage 5 as well, which the target runs first and
must see differ. Seeds 1 to 8 gave no differing output, each in 32 to 35 s, and engine 0 left
SETTLE with stage 5 busy between 1,932 and 2,116 times per seed.

The proof is a miter of the same two copies in SymbiYosys (tests/mutant_survivor/, miter.sv
and miter.sby). The clock gates are modelled as the kit cell's latch and AND, so it runs
with ``multiclock on`` at two steps per clock cycle, and every read of the decision store
returns one free word in both copies. Every input is free in every step, ``scan_en``
included. The only assumptions are a core reset in the first step and one common state of both
copies then. The miter asserts that every output and every register agree, and three
invariants of the original engine that carry the argument above: dec_asked is 0 outside FETCH,
the read and stages 1 to 3 are empty in SETTLE, and in SETTLE with stage 4 busy dec_got is 0
while some slot is valid. It is split in two tasks. The control task holds the state
machines, counters, the decision port's pipeline and every output but the two data words
(``rmw_wr_data`` and ``dec_rd_data``). The data task holds the respreaders, sums, write word
and decision capture, and takes the control task's result as an assumption, which is sound
because no control register reads a data register.

.. code-block:: text

   make mutant-proof BUILD=/var/cache/mutant-build
   [proof_control] summary: successful proof by k-induction.
   [proof_control] DONE (PASS, rc=0)
   [proof_data] engine_0.induction: ##   0:07:45  Temporal induction successful.
   [proof_data] summary: Elapsed clock time [H:MM:SS (secs)]: 0:15:47 (947)
   [proof_data] summary: successful proof by k-induction.
   [proof_data] DONE (PASS, rc=0)
   make mutant-proof-bad BUILD=/var/cache/mutant-build
   [proof_stage5_control] summary: engine_0 (smtbmc yices) returned FAIL for induction
   [proof_stage5_control] DONE (UNKNOWN, rc=4)

Both tasks passed with yices, in 15 min 48 s for the target on 4 jobs. The control task took
32 s: its base case passed 20 steps and its induction closed at 10 steps (five clock cycles).
The data task took 15 min 47 s: its base case passed 4 steps and its induction closed at 2
steps (one clock cycle) after 7 min 45 s. On the stage-5 variant the control task does not
prove, in 30 s, but its base case of 20 steps finds no difference there either, so this bad
input shows that the proof does not close on a differing design, not a counterexample; the
simulation above is what shows the variant differing. Without the three invariants the control task's induction fails on the state
equality, so they are needed. The mutant is therefore proven equivalent for ``pic_cancel`` as
modelled, with the clock gates as latch and AND and with the decision store's contents left
free.

A first version of the miter toggled its clock from a flop on a ``(* gclk *)`` wire. read_slang
drops that attribute, so the clock never toggled, and its base case passed without meaning.
The clock now comes from formal_clock.v, read by ``read_verilog -formal``, and the
counterexample of the stage-5 variant shows it toggling on every step.

The sign-off command's own proof, which it limits to about a minute, left the mutant a
survivor in this recording run and decided it equivalent in the release run below (its
mutants.csv lists mutant 93 as equivalent).

Port skew
---------

Run signoff_final failed the clocks check on one register that faces the ports,
``u_cancel.g_engine[0].amp_diff[31]``, which drives a scan output. It hangs on a leaf of the
``clk_amp`` gate's subtree, whose root buffer, now sg13g2_buf_4, drives eight leaf buffers
spread over 250 um, and saw the clock 0.572 ns after the mean at slow against 0.5 ns.

The ECO now finds the registers on every clocked data and scan port (through the logic between
them, 120 on ``clk`` and 82 on ``apb_pclk``) and times them on the extracted parasitics with the
functional constraints. Each one further than 0.35 ns from its clock's mean at slow, with the
5% late derate, moves to another clock net of its own branch (below the same clock gate, or the
root). Where no net of the branch lies near the mean, the register gets a new sg13g2_buf_8 on
an earlier or later net of the branch, placed beside that net's driver. The leaf nets that a
pin leaves or joins are routed again, and the ECO's setup and hold repair runs after the moves.

.. code-block:: text

   port skew before: clk, 120 port registers, mean 3.895 ns (slow, derated), worst 0.592 ns at u_cancel.g_engine\[0\].amp_diff\[31\]$_DFF_P_, 6 over 0.35 ns
   port skew: 6 clock pins moved, 4 of them behind new buffers
   port skew after, moved nets on estimates: clk, 120 port registers, mean 3.895 ns (slow, derated), worst 0.326 ns at ing_data0\[50\]$_DFF_P_, 0 over 0.35 ns

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Register
     - Before (ns)
     - After, predicted (ns)
     - Moved to
   * - ``u_cancel.g_engine[0].amp_diff[31]``
     - +0.592
     - +0.318
     - new buffer on the ``clk_amp`` gate's output
   * - ``ing_data1[6]``
     - +0.489
     - +0.368
     - new buffer on the root net of its gate's subtree
   * - ``u_ring.pin_wdata[128]``
     - +0.425
     - +0.288
     - another leaf of its gate's subtree
   * - ``u_ingest.sample_valid``
     - -0.453
     - +0.004
     - a delay-buffer net of the root tree
   * - ``u_lane.joined_data[2]``
     - -0.376
     - -0.210
     - new buffer on its own leaf
   * - ``u_lane.joined_data[36]``
     - -0.383
     - -0.225
     - new buffer on its own leaf

Figures are the flow's, at slow with the late derate (12_eco.log). Sign-off measures without
derates. Its clocks check on the final database:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - port_skew, func, clk
     - signoff_final
     - signoff_release
     - Limit
   * - slow
     - 0.572 ns
     - 0.351 ns (``ing_data1[6]``)
     - 0.5 ns
   * - typical
     - 0.348 ns
     - 0.210 ns
     - 0.5 ns
   * - fast
     - 0.218 ns
     - 0.134 ns
     - 0.5 ns

``ing_data1[6]`` is now the worst at slow, 0.149 ns inside the limit, and came out as
predicted (0.368 ns with the derate is 0.350 ns without it). Commits 63cdce3 and c576473 differ
only in the ECO stage's scripts and settings, so both builds share every stage before it.

Release run
-----------

``signoff run signoff/pic.toml --release -j 4`` ran on the same database at commit f842539,
which adds runs/signoff.csv from the recording run. It passed every check in 48 minutes:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  lvs          13 of 13 items passed, 2651 s
   PASS  mutants      2 of 2 items passed, 2864 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Its mutation check drew 30 of 30 and 20 of 20 in control logic, one mutant of the draw proved
equivalent.

What the checks left out
------------------------

Under a check, the sign-off command prints a ``note:`` line for what that check left out or
estimated. The notes below are those of the clean run (checks.*.notes in the report.json of
its ``make signoff``). The work tree's recording run printed the same ones, and the release run
printed them as well, with one more under drc and without the survivor, since its draw left
none.

mutants
   16 mutants of the draw over all modules and 103 of the draw in control logic were set aside
   by the command's rule, without proof, and others were drawn in their place. Each of them
   changes only a RAM's pins while it is idle, reads that no output uses or the order of a
   RAM's words, or scan mode. The one survivor in control logic is described above.

rtl
   The final netlist was proved equal to the RTL except at 20 of the 36,103 compare points,
   which rest on 20,000 random cycles (``u_fht.g_stage[0].in_i[10]``, ``in_i[11]``, ``in_i[2]``
   and 17 more). The comparison holds ``scan_en`` at 0 and leaves ``scan_out[5:0]`` out.

equiv
   The proof that the final netlist equals the synthesized one also holds ``scan_en`` at 0 and
   leaves ``scan_out[5:0]`` out. Shift through every chain is simulated by scripts/scan_shift.py.

structure
   The two lockup latches (``scan_lockup_*``) and the two unread inputs (``apb_paddr[1:0]``)
   pass because signoff/pic.toml lists them with a reason.

crossings
   ``scan_en`` and ``scan_in[5:0]`` are taken as 0, so paths along the scan chains are not
   searched. An input that the SDC times against a clock is taken as synchronous unless a
   crossing entry names it. ``test_mode`` is listed as static with a reason and is not
   verified. The check looks at structure only, and leaves Gray coding, pulse widths and the
   stability of data to the bench.

electrical
   Antenna diodes count as capacitance, and not as fanout.

corners
   The kit's extraction rules (IHP_rcx_patterns.rules) are nominal only, so the maximum and
   minimum RC corners take their capacitance times 1.12 and 0.88.

routing
   The router's checker skips some LEF58_ENCLOSURE rules of the technology LEF. Nets with a
   non-default rule were held to the LEF's spacing, and not to that rule's.

power
   The activity comes from a simulation without cell delays, so glitch power is left out.

ir
   The drop is static, with the supplies taken as ideal at the 42 TopMetal1 pin shapes of VDD
   and the 42 of VSS.

drc
   The kit's four SRAM macro types (seven instances) are black boxes and are not checked
   inside, and density was not checked. The release run also left out the kit's extra rules,
   which the command does at a ``--release`` of over 10,000 cells. The clean run and the
   recording run ran them.

lvs
   The same four SRAM macro types are black boxes, and only their pins are compared.
