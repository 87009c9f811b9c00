Release 2.0 builds in the work tree (flow_2_0)
==============================================

Five builds of release 2.0 ran from the RTL of record (74f053e) to GDS in the work tree at 8
threads, ``make flow-final NUM_THREADS=8``. The first two are described first; the third
(flow_2_0_c), the fourth (flow_2_0_d) and the fifth (flow_2_0_e), which the release's clean run
repeats, follow in sections of their own with the causes that the earlier builds' runs showed.

The first build (flow_2_0_a, flow of commit 4687c31) carried the first spare plan, 708 spares in
23 clusters. The second (flow_2_0_b, build/flow2 of commit d60c143, the spare plan after the
design review, 867 spares in 29 clusters and 258 tie cells) carries the spare plan that the
later builds keep. Both routed with the minimum-step rule from the first detailed route: 0
violations after the router's iterations and one antenna round, about 30 minutes at 8 threads
(a trial on release 1.2's global route at 4 threads took 47 minutes and also ended at 0).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (flow logs, slow corner)
     - release 1.2 (clean run)
     - flow_2_0_a
     - flow_2_0_b
   * - placed cells at 7_placed
     - 52,880
     - 54,178
     - 54,362
   * - cell area at 7_placed (um2)
     - 1,107,967
     - 1,121,591
     - 1,123,330
   * - setup at 7_placed, ideal clocks (ns)
     - +0.11
     - +0.06
     - +0.058
   * - setup after the tree stage (ns)
     - +0.17
     - -0.16
     - -0.01
   * - setup after global route (ns)
     - +0.03
     - -0.08
     - -0.01
   * - setup on the routed block, extracted, before the final stage (ns)
     - +0.273
     - +0.291
     - -0.231 (one endpoint)
   * - antenna diodes on no net removed by the final stage
     - n/a
     - 0
     - 0

The final stage of flow_2_0_b repaired the routed miss. Timed afterwards at slow on its
extracted parasitics (build/flow2/13_final_slow.spef) without the 5% OCV derate, its worst setup
path is a clock-gating check, ``u_apb.g_queue[4].u_entry_gate``, +0.242 ns. The path ends in an
sg13g2_nor4_1 that drives 57 fF with a 1.52 ns slew, 1.36 ns of the path:

.. code-block:: text

     5    0.047    0.621    0.601    7.460 ^ _56727_/Y (sg13g2_nor2_1)
     8    0.052    0.387    0.566    8.027 v _56729_/Y (sg13g2_inv_1)
     1    0.057    1.519    1.358    9.384 ^ _57740_/Y (sg13g2_nor4_1)
                   1.519    0.009    9.393 ^ u_apb.g_queue[4].u_entry_gate.u_cell/GATE (sg13g2_slgcp_1)
                                     0.242   slack (MET)

The change request's bar is +0.30 ns at slow, which release 1.2 met with +0.421 ns. The APB queue's gate
enables were not on release 1.2's worst list. The spare clusters beside the APB register file
(c12, 18 cells at 1,784, 863 um) and the longer wire are the likely cause, not traced yet.

The sign-off command's timing group then ran on flow_2_0_b, ``signoff run signoff/pic.toml
--only slack,clocks,electrical -j 8 --out build/sig_timing``, with its own extraction and the
5% OCV:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 72 s
   PASS  electrical   19 of 19 items passed, 72 s
   PASS  clocks       16 of 16 items passed, 144 s
   figures: period_ns=8.138 setup_slack_ns=0.24186 hold_slack_ns=0.07223

Func setup at slow is +0.242 ns (typical +2.073, fast +2.731) and hold at fast +0.072 ns; shift
setup +14.202 ns and hold as in func. Every slack is positive, but func setup misses the change
request's +0.30 ns bar by 0.058 ns on the path above.

Not run on either build: the hand-off views, the rest of the sign-off command, the project's checks, the
spare check on the final database, the comparison of the abstract with release 1.3's, and the
pictures. The first build's views and sign-off were started and stopped to give the second
build the cores.


The third build (flow_2_0_c)
----------------------------

Two faults of flow_2_0_b were found in the sign-off command's runs on it, and one cause each was
fixed in the flow. The third build ran from the legal-placement stage (its inputs up to scan
stitching were flow_2_0_b's, content unchanged) to GDS, ``make flow-final NUM_THREADS=8``, in
about 70 minutes.

**Tie nets named as their tie cells.** flow/spares.tcl gave each of the 258 spare tie nets the
name of its tie cell. A full sign-off run on flow_2_0_b (``signoff run signoff/pic.toml -j 6
--out build/sig_cand``, views not built) then failed ten checks: Yosys refused the final
netlist (``Cannot add cell `\spare_r1c1_tie1' because a signal with the same name was already
created``), which stopped rtl, structure, crossings, equiv, gatesim, power and ir; parasitics
found 257 loaded nets without parasitics (all spare tie nets); rebuilt and record failed as
expected without views or a record. The timer read the tie nets' nodes in the parasitics as pins
of the tie cells (STA-1652, over 1,000 warnings) and dropped their coupling to 1,163 neighbouring
nets, 0.85 pF of the 242 pF of coupling at the slow corner (counted from sign-off's SPEF by a
short scan of its name map and coupling entries, not kept). The same run's drc (0 markers, 55
minutes), lvs, mutants, bench, coverage, sdc, placement, macros, routing, antenna, slack,
electrical, clocks and goals passed. The tie nets are now named ``<tie cell>_net``; every other
name in the block was already unique. In flow_2_0_c no STA-1652 warning remains in the ECO and
final stages' logs. Placement, the tree and global routing were the same as flow_2_0_b's to the
reported figure (7_placed +0.06 ns, tree stage -0.01 ns, global route -0.01 ns, 54,362 placed
cells).

**No setup margin in the ECO stage.** The ECO stage repairs setup on the routed block's
extracted parasitics, and did so without a margin, so the gate enable above stayed at +0.242
ns, which sign-off's own extraction read alike (+0.2419 ns). The change request's bar is +0.30
ns, so the stage now repairs to ``SETUP_MARGIN_NS`` = 0.35 ns (flow/backend.mk), 0.05 ns above
the bar for its new cells, which are timed on estimates until they are routed. In flow_2_0_c it
found one endpoint under the margin and sized the sg13g2_nor4_1 up; no buffer was added.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (flow logs, slow corner unless named)
     - flow_2_0_b
     - flow_2_0_c
   * - setup on the routed block, extracted, before the ECO stage (ns)
     - -0.231 (one endpoint)
     - -0.231 (one endpoint)
   * - cells resized by the ECO's setup repair
     - 0
     - 1
   * - hold cells added by the ECO stage (functional, shift)
     - 213, 107
     - 213, 107
   * - nets routed again by the ECO stage
     - 649
     - 654
   * - func setup at slow, final, extracted (13_final_timing.rpt, ns)
     - +0.242
     - +0.342
   * - func hold at fast, final (ns)
     - +0.072
     - +0.072
   * - worst setup endpoint at slow
     - u_apb.g_queue[4].u_entry_gate
     - u_seq.u_icg_pin_addr (gate enable)

scripts/cell_breakdown.py on flow_2_0_c's stage databases (its classes gained the spare cells
and their ties in this change) counts 60,175 placed cells, 831 hold cells (511 at the tree stage,
213 functional and 107 shift in the ECO) and a scan-enable tree of 1,878 cells and 13,668 um2
(slow Liberty). The spare cells and ties are 867 and 258 of the placed cells.

The sign-off command's checks that had failed on flow_2_0_b for the netlist and the parasitics,
with the timing group, ran on flow_2_0_c: ``signoff run signoff/pic.toml -j 6 --only
rtl,structure,crossings,equiv,parasitics,power,ir,gatesim,slack,clocks,electrical --out
build/sig_quick``. All eleven passed (power_mw 40.908, setup_slack_ns 0.34223, hold_slack_ns
0.072228).

``make views`` on flow_2_0_c first stopped in the scan trace: ``11382 scan flops in the
database, 11364 on the chains``. The 18 spare flip-flops are scan flip-flops on no chain, as the
specification says. flow/views.tcl now counts them apart by name and still stops on any other
scan flip-flop off the chains (``scan flops: 11364 on the chains, 18 spare flip-flops on
none``).

The views then built, and ``make check-lef-release`` failed: ``LEF MATCH FAIL: 100
differences``. The outline, the obstructions and the pin order and layers were release 1.3's,
but 100 of the 201 signal pins lay elsewhere on their edges, by up to 240 um (scan_out[1]; the
APB pins on the west edge by 0.8 to 41 um). The pin placer had put each pin next to the cells
that it reaches, and with release 2.0's netlist those cells lie elsewhere. This is the change
request's item 6, so flow_2_0_c cannot be release 2.0.

The fourth build (flow_2_0_d)
-----------------------------

The global placement stage now places every signal pin where flow/pins.csv lists it, fixed, in
place of the pin placer. flow/pins.csv is generated by scripts/pin_list.py from release 1.3's
abstract (tests/cases/lef_1_3/pic_top.lef), 201 signal pins; the supply pins are the power
grid's. The stage stops unless each pin's box is the listed one and every signal pin is listed.
On a copy of the list without ``apb_pclk``, run on flow_2_0_c's 5_global database, it stopped
with ``pin apb_pclk is not in ...``. Since placement starts again, flow_2_0_d ran from the
floorplan stage (unchanged databases up to scan insertion) to GDS.

**Cost of the spares at placement** (design review R20-5). The legal-placement stage ran a
second time on flow_2_0_d's 6_stitch database with the line that sources flow/spares.tcl left
out (a copy of flow/place_repair.tcl in a scratch folder, 4 threads; not kept). A short odb
script compared each cell's place at 6_stitch with its place at 7_placed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 53,252 cells of global placement
     - with the spares (flow_2_0_d)
     - without the spares
   * - displacement, mean
     - 3.13 um
     - 3.11 um
   * - displacement, 99th percentile
     - 9.02 um
     - 8.87 um
   * - cells moved over 10 um
     - 263
     - 218
   * - setup at 7_placed, ideal clocks (ns)
     - +0.094
     - +0.094

The largest move, 2,094 um, is the same cell in both and comes from the repair, not from
legalization. The cost after the tree stage and routing was not measured.

flow_2_0_d ran to GDS in about 75 minutes (floorplan at 16:14, GDS at 17:29 UTC), detailed route
0 violations after one antenna round, the ECO route 0 violations. Its flow figures beside
flow_2_0_c's:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (flow logs, slow corner unless named)
     - flow_2_0_c
     - flow_2_0_d
   * - placed cells at 7_placed, cell area (um2)
     - 54,362, 1,123,330
     - 54,546, 1,123,928
   * - setup at 7_placed, ideal clocks (ns)
     - +0.06
     - +0.094
   * - setup after the tree stage (ns)
     - -0.01
     - +0.16
   * - setup after global route (ns)
     - -0.01
     - -0.00
   * - routed block before the ECO stage, setup slow / hold fast (ns)
     - -0.231 / -0.084
     - +0.205 / +0.006
   * - ECO setup repair
     - 1 cell resized
     - 4 cells resized (5 endpoints under 0.35 ns)
   * - nets routed again by the ECO stage
     - 654
     - 944
   * - func setup slow / hold fast, final, extracted (ns)
     - +0.342 / +0.072
     - +0.369 / +0.085
   * - placed cells, final
     - 60,175
     - 60,913
   * - hold cells (tree stage, ECO functional, ECO shift)
     - 831 (511, 213, 107)
     - 1,169 (706, 353, 110)
   * - scan-enable tree (slow Liberty)
     - 1,878 cells, 13,668 um2
     - 2,099 cells, 15,301 um2

Its hold cells, 1,169, miss the power and area job's bar of
1,100 (first attempt). scripts/hold_paths.tcl and scripts/hold_cause.py (commands of
runs/hold_cause.rst, two sessions at a time, 2 threads each) on both builds:

* 1,058 of flow_2_0_d's 1,169 hold cells sit on paths between the branches of different clock
  gates (736 of 831 in flow_2_0_c), 40 within one gate, 71 at ports, none within one leaf. The
  rise is in D endpoints between gates: 489 cells against 237. At the tree stage D cells rose
  from 97 to 285 and at the ECO from 64 to 92.
* The tree reaches the flops later and wider: the branch means of the scan flops span 1.657 to
  1.850 ns at fast (1.508 to 1.692 ns in flow_2_0_c), and at slow the 90th percentile of the
  capture-minus-launch skew between gates is 0.273 ns against 0.200 ns. The tree stage added
  1,116 balancing buffers behind the gates against 849.
* Without its hold cells the tree-stage database would fail 803 hold endpoints at fast at the
  0.1 ns margin; every SCD and D deficit there is skew (each passes at zero skew).

So the cause is the skew between gate branches that the tree built on this placement, with the
pins where release 1.3 had them; the margin is not the cause. Not tried in this session: a
tighter balancing of the gated subtrees, or scan order by branch (runs/hold_cause.rst estimated
about 70 cells from the latter), each a new build from the tree stage.

Sign-off of flow_2_0_d (work tree)
----------------------------------

``make views NUM_THREADS=8`` built the views from flow_2_0_d's final database (pic_final.odb
SHA-256 2e8f1733..., GDS 04656130...); ``make check-lef-release`` passed (``LEF MATCH PASS:
outline, pins with their shapes and order, and obstructions equal``) and ``make check-views``
passed (``VIEWS PASS (0 failed)``, every bad view rejected). The views are committed under views/.
``make spare-picture`` and ``make check-spares`` on the final database passed after the fix
described below, and so did ``make check-spares-bad``.

``make signoff-run SIGNOFF_ARGS=--record NUM_THREADS=6`` then ran the sign-off command and the
project's checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3533 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail cell_area_um2: 1.2153e+06 (at most 1.215e+06)
   figures: ... cell_area_um2=1.2153e+06 wire_length_um=3.743e+06 power_mw=41.04 period_ns=8.138
            setup_slack_ns=0.36923 hold_slack_ns=0.084557 timed_endpoints=60489 ...
   SIGNOFF FAIL pic (not signed off): 29 passed; failed: goals; not applicable: frozen, levels,
            faults, record

Every check but goals passed: lock, rebuilt (the committed views), design, size, structure,
bench, placement, antenna, crossings, equiv, grid, coverage, parasitics, electrical, corners,
slack, exceptions, constrained, clocks, sdc, power, macros, routing, gatesim, ir, rtl, lvs,
mutants and drc. Func setup at slow is +0.369 ns (bar +0.30 ns), hold +0.085 ns. The cell area,
1,215,262 um2 by the spare check's count of the same database, is 262 um2 over the goal of
1,215,000 um2. flow_2_0_d has 338 more hold cells and 267 more balancing buffers than
flow_2_0_c; the sign-off run on flow_2_0_b, whose placement and tree flow_2_0_c repeats, read
1.2077e+06 um2. The area of each class was not summed.
flow_2_0_d is therefore not release 2.0. The record that the run wrote (runs/signoff.csv) was
not committed, so the file keeps release 1.2's figures.

Of the project's checks, check-gating (96.1%, 10,941 of 11,382 flip-flops; the 18 spares are on
the free clock), check-gating-bad, check-xprop-netlist, check-xprop-bad, check-xprop-rtl,
check-scan (6 chains of 1,894 flops, 11,364 flops, two lockup latches) and check-scan-bad
passed. check-power and check-power-bad failed: Verilator 5.046 stopped with ``Internal Error:
tb/pic_tb.sv:918:9: ../V3Localize.cpp:210: AstVarRef not under function`` while building the
gate-level bench with SAIF tracing. The line is the bench's call of ``apb_master`` inside its
loop over a run's cases, which release 2.0's bench added; the bench itself builds without
tracing. Tried and not kept (commit 14e8cb6 is taken back): a Verilator configuration file with
``tracing_off -scope "power_top.bench" -levels 1`` let the RTL build pass but not the
gate-level one; ``tracing_off -file`` for the bench with ``tracing_on`` for the block's scope
built, but traced none of the block's signals; ``-fno-localize`` crashed Verilator
(signal 11); ``-fno-inline`` had not finished after 20 minutes. So the power ratios and the
idle and full-load cell power of release 2.0 have not been measured by the project's check.
The sign-off command's own power check passed (power_mw 41.04 at the workload).

Two faults of the project's own scripts were found on the way and fixed:

* flow/spare_picture.py followed a spare flip-flop's clock pin through at most 32 buffers and
  read deeper paths as loops; in the final database they run through 33 to 35. It also took a
  flip-flop's clock from the net on its pin, which is a leaf of the tree after the tree stage,
  so every ``apb_pclk`` spare counted as ``clk``. It now walks to the port and stops only at a
  net seen before. Until then the check had run only on 7_placed.
* ``make signoff-run NUM_THREADS=6`` on a build made at 8 threads reran the flow, because each
  stage's settings hold the thread count and check-floorplan depends on 7_placed. The rerun was
  stopped in the tree stage; stages 2_floorplan to 7_placed had been overwritten at 6 threads,
  and the final database was kept (copy with its sum). The flow was started again at 8 threads.
  ``make signoff`` runs everything at one thread count, so the clean run does not meet this.

The power check on flow_2_0_d
-----------------------------

The bench now starts a case's APB clock and master under ``join_any`` beside ``drive_core``, in
place of ``join_none`` (commit 2ac6470). The case still ends when ``drive_core`` returns, and the
APB processes still start when it first waits. Verilator 5.046 misplaces the trace-activity
assignment ahead of the first wait of a traced ``join_none`` branch, which is what stopped the
gate-level build. The twelve runs on the RTL gave the same logs before and after the change,
also with ``+apb_trace``, and the sign-off command's bench and coverage checks passed on it
(coverage 99.58% of lines, 98.93% of branches, as at the RTL freeze).

``make check-power`` then ran on a copy of flow_2_0_d's final database (4 threads; gate-level
build 149 s, whole check about 4 minutes), and ``make check-power-bad`` passed:

.. code-block:: text

   run        corner    sequential  combinational     clock     cells    macros   ratio
   idle       slow         1.873mW        0.057mW   3.516mW   5.446mW   0.023mW   12.0%
   users10    slow         9.084mW        1.360mW   5.463mW  15.907mW   1.027mW   35.0%
   workload   slow        28.938mW        5.252mW  11.282mW  45.470mW  12.148mW  100.0%
   POWER PASS idle 12.0% of workload at slow (5.45 of 45.47 mW, limit 15%), typical 12.2%
   POWER PASS users10 35.0% of workload at slow (15.91 of 45.47 mW, limit 40%), typical 35.1%

Idle cell power, 5.446 mW, is over the power and area job's 5.4 mW. Against release 1.2 (5.120
mW) the clock tree ahead of the gates draws 3.280 mW against 3.048 mW and the ungated registers
1.570 mW against 1.481 mW, which hold the 18 spare flip-flops' clock pins.

The fifth build (flow_2_0_e)
----------------------------

Two causes of flow_2_0_d's skew between gate branches were examined on its final database, and
one of them led to a flow change.

**Scan order across branches.** 407 of flow_2_0_d's 448 hold cells at scan inputs sat on shift
paths between two gates' branches. scripts/hold_cause.py counted 1,270 such crossings on the
chains, at 0.25 tree-stage hold cells each. A short script (scratch folder, not kept) ran the
stitch stage's ordering on flow_2_0_d's flop places for several window widths. Its 100 um
result, 1,291 crossings, is within 2% of the count on the database:

==============  =========  ==========
window (um)     crossings  scan wire
==============  =========  ==========
100             1,291      264 mm
200             908        274 mm
300             777        284 mm
400             679        290 mm
one window      403        352 mm
==============  =========  ==========

``SCAN_WINDOW_UM`` is now 400 (flow/flow.mk), for about 26 mm more scan wire, 0.8% of the
block's 3.3 m of signal wire. A single window would halve the crossings again at three times the
extra wire, with chains running the length of the die.

**Clock arrival on placement estimates.** On flow_2_0_d's final database, scripts/hold_paths.tcl
timed every register's clock at slow on placement estimates, as the tree stage does, and on the
extracted parasitics. The mean arrival of a gate's branch reads 0.109 ns later on the estimates
on average, with a spread of 0.064 ns (one standard deviation) from branch to branch. The spread
follows the distance from the ``clk`` pin on the west edge (correlation -0.68). The far branches
(``u_detect``, ``u_fht``, ``u_lane``, at x from 1,800 to 2,750 um) read up to 0.22 ns late, and
the branches near the pin agree within 0.06 ns. The tree stage balances on these estimates, so it
leaves the far branches early once routed. A path report of one far register showed the
difference in the trunk: its eight sg13g2_buf_8 stages read 0.118 ns later on the estimate, 6
to 27 ps a stage, with 25% more load.

The clock wire figures are not the cause. Extraction gives clock nets 2.63 kOhm/mm and 0.172
fF/um at slow on average (1.66 kOhm/mm and 0.163 fF/um on nets over 200 um), against the
platform's 2.49 kOhm/mm and 0.145 fF/um. Four settings of ``set_wire_rc -clock`` on the same
database moved the mean and left the spread:

=========================  ===========  ===========
clock wire R, C per um     mean drift   spread (sd)
=========================  ===========  ===========
2.49e-3, 1.45e-4 (flow)    -0.109 ns    0.064 ns
2.63e-3, 1.72e-4           -0.341 ns    0.064 ns
1.66e-3, 1.63e-4           -0.168 ns    0.062 ns
0.80e-3, 1.45e-4           +0.052 ns    0.065 ns
1.20e-3, 1.20e-4           +0.205 ns    0.071 ns
=========================  ===========  ===========

So the flow's clock wire figures are kept. The distance-dependent part is not explained, and it
is listed as open. Balancing the branches on extracted arrivals would need a routed block, and
this was not tried.

flow_2_0_e ran from the floorplan stage to GDS at 8 threads, ``make flow-final NUM_THREADS=8``,
in about 70 minutes (20:24 to 21:33 UTC). Stages up to placement repeat flow_2_0_d's inputs.
Detailed route had 0 violations after one antenna round, and the ECO route had 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (flow logs, scripts/cell_breakdown.py and a short odb script that follows the
       chains, slow corner unless named)
     - flow_2_0_d
     - flow_2_0_e
   * - placed cells at 7_placed, setup with ideal clocks
     - 54,546, +0.094 ns
     - 54,553, +0.11 ns
   * - setup after the tree stage, after global route (ns)
     - +0.16, -0.00
     - +0.15, +0.02
   * - routed block before the ECO stage, setup slow / hold fast (ns)
     - +0.205 / +0.006
     - +0.291 / -0.019
   * - nets routed again by the ECO stage
     - 944
     - 785
   * - func setup slow / hold fast, final, extracted (ns)
     - +0.369 / +0.085
     - +0.350 / +0.073
   * - hold cells (tree stage, ECO functional, ECO shift)
     - 1,169 (706, 353, 110)
     - 933 (548, 277, 108)
   * - scan links between two gates' branches, of 11,356
     - 1,270
     - 677
   * - hold cells at scan inputs (SCD)
     - 424
     - 213
   * - placed cells, final
     - 60,913
     - 60,688
   * - cell area (make check-spares)
     - 1,215,262 um2
     - 1,211,459 um2
   * - scan-enable tree
     - 2,099 cells, 15,301 um2
     - 2,099 cells, 15,301 um2

The hold cells (933) and the cell area meet their bars. The balancing buffers, 1,116, and the
scan-enable tree are as in flow_2_0_d, because the tree stage sees the same placement of every
cell other than the scan nets. flow_2_0_e is the build that the release's clean run repeats.
