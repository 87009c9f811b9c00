Release 2.0 builds in the work tree (flow_2_0)
==============================================

Two builds of release 2.0 ran from the RTL of record (74f053e) to GDS in the work tree at 8
threads, ``make flow-final NUM_THREADS=8``. Neither has been judged by the sign-off command, so
none of the figures below is a sign-off figure, and release 2.0 is not declared.

The first build (flow_2_0_a, flow of commit 4687c31) carried the first spare plan, 708 spares in
23 clusters. The second (flow_2_0_b, build/flow2 of commit d60c143, the spare plan after the
design review, 867 spares in 29 clusters and 258 tie cells) is the one that the release's clean
run will repeat. Both routed with the minimum-step rule from the first detailed route: 0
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
