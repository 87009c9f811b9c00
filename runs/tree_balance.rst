Clock tree balanced behind the gates (tree_balance)
===================================================

runs/clock_tree_cause.rst and runs/hold_cause.rst traced release 1.0's idle clock power, its
1.48 ns arrival spread and most of its 2,204 hold cells to one structure. The tree builder
balanced the gated subtrees against each other with delay buffers ahead of the gates, which run
at every cycle and over-delayed the shallow subtrees, and the scan chains, stitched by position,
crossed from one gate's branch to another on 43% of their links. The flow of commit 54e3495
changes four things, and each was judged at the tree stage before any routing:

* The tree builder's delay buffers (``delaybuf_*``) are taken out after it has run, since its
  ``-delay_buffer_derate 0`` left 122 of them in place. Each gate's subtree is then delayed
  behind its gate by a chain of sg13g2_buf_2 (``clkbal_*``) until the mean slow arrival of its
  registers meets that of the latest subtree. Only the ungated registers' subtree takes its
  chain ahead of it. The chains are sized in up to four rounds, each measuring the delay that
  one buffer added to each subtree.
* Leaf buffers are sg13g2_buf_4 instead of sg13g2_buf_8, the repair of long clock wires may not
  use sg13g2_buf_16, and the APB clock's delay chain is made of sg13g2_buf_2. Ahead of the
  gates all of these run at every cycle.
* Each scan chain runs through windows of 100 um along its half band (``SCAN_WINDOW_UM``), and
  inside a window the flops of one clock gate follow each other, so that a shift path mostly
  joins two flops of one branch.
* ``scan_en`` gets three core periods in the flow's constraints (a multicycle path from the
  port to ``clk``), which is about its 24 ns budget in the shift mode, and the tree stage no
  longer sizes its buffers up to sg13g2_buf_4. Its tree is the one that placement repair builds
  for slew and fanout. The flow's false path from ``scan_en`` and ``test_mode`` to
  ``apb_pclk`` stays, and the ECO takes both exceptions out before its shift-mode repair.

Tree stage
----------

The experiments ran the tree stage of the flow on release 1.0's placed database (7_placed.odb of
run signoff_release) at 4 threads, except the last two rows, which are whole builds from the
floorplan with the new scan order. Hold cells are those that the tree stage's repair inserted
at its 0.1 ns margin. Power ahead of the gates is OpenSTA's figure at slow on placement
parasitics for the buffers between the ``clk`` pin and the gates, the ungated flops and the SRAM
clock pins, whose nets switch at every cycle whatever the load. It was summed by a script that
is not committed. scripts/clock_tree_report.tcl measures the same group on extracted parasitics.

==============================================  =========  ==========  ===========  =============
tree stage                                      balance    hold cells  setup (ns)   ahead of the
                                                buffers                             gates (mW)
==============================================  =========  ==========  ===========  =============
release 1.0 (8_cts.odb of signoff_release)      131 ahead  1,773       (met)        3.99
behind the gates, delay buffers left in         576        1,923       not reached  not measured
same, leaves sg13g2_buf_4, no sg13g2_buf_16     603        1,866       not reached  not measured
same, chains of sg13g2_buf_1                    630        1,825       not reached  not measured
same, chains of sg13g2_buf_2, scan windows      674        539         -2.33        3.24
delay buffers taken out (build of 54e3495)      837        428         +0.17        2.81
==============================================  =========  ==========  ===========  =============

The three middle rows stopped after hold repair. The first of them failed the flow's
constrained check, because a false path on ``scan_en`` left the scan-enable pins unconstrained;
the flow gives it a multicycle path since. In the row with the scan windows the multicycle path
had replaced the false path towards ``apb_pclk`` as well, so the repair worked on ``scan_en`` paths to the APB
flops against the 8 ns crossing bound and left -2.33 ns. Both exceptions stand in the flow now.
Balancing at the subtrees' means alone did not lower the hold count. The scan windows did, from
1,866 to 539, as runs/hold_cause.rst had estimated. Chains of sg13g2_buf_1 needed more buffers
than chains of sg13g2_buf_2 for the same balance, for 16% less area, and gave 2% fewer hold
cells. The build had been started with sg13g2_buf_2 by then. With sg13g2_buf_1 its 837 chain
buffers (7,592 um2) would take about 1,500 um2 less.

The build of commit 54e3495 at 8 threads (8_cts.log):

.. code-block:: text

   clock tree: 126 delay buffers taken out
   balance: 146 groups, means 2.772 to 4.099 ns (slow), target 4.099 ns
   balance: round 1, 757 buffers at 140 groups, means 3.987 to 4.097 ns
   balance: round 2, 80 buffers at 80 groups, means 4.050 to 4.147 ns
   balance: 837 buffers, 13 of them ahead of the ungated subtree
   apb clock: 24 buffers at the root, registers at 4.032 ns (slow)
   [INFO RSZ-0032] Inserted 428 hold buffers.
   worst slack max 0.17
   worst slack min 0.10

The registers' clock arrival on the tree stage's placement estimates, over the 11,263 sg13g2
flops with reset, latest rising arrival with the late derate:

==============================  ======================  ======================
8_cts.odb                       release 1.0             commit 54e3495
==============================  ======================  ======================
registers, slow                 3.435 to 4.712 ns       3.819 to 4.569 ns
registers, fast                 1.570 to 2.108 ns       1.733 to 2.084 ns
subtree means, slow             3.674 to 4.616 ns       4.079 to 4.329 ns
subtree means, fast             1.653 to 2.069 ns       1.834 to 1.958 ns
mean, slow and fast             4.077 and 1.853 ns      4.159 and 1.883 ns
==============================  ======================  ======================

The subtrees were balanced to within 0.10 ns at slow. The SRAM branch, the APB chain, the
timing repair and legalization that follow moved them apart to 0.25 ns, and at fast the chains,
whose delay falls less from slow to fast than that of the wired tree, keep 0.12 ns between
subtree means. Neither was corrected.

Not measured at the tree stage: the typical corner's clock transition, the shift mode, port
skew and the power of the chains behind the gates at full load. Those are figures of the
routed build (runs/signoff_1_1.rst). Release 1.2 keeps this tree and adds the tree stage's port-register
step (runs/port_skew_tree.rst, runs/release_1_2.rst).
