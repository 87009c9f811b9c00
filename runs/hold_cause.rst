Cause of the hold cells of release 1.0
======================================

Release 1.0 (run signoff_release, commit c576473, pic_final.odb SHA-256 c6d52b80e4bdad41...)
holds 2,204 hold cells: 1,773 from the clock-tree stage, which repairs with a 0.1 ns margin on
placement estimates, and 344 functional and 87 shift-mode cells from the ECO. Almost all of them
pad a path whose launch and capture registers hang below different clock gates. The clock tree
builds each gate's subtree on its own and balances the gates against each other only coarsely,
so the scan flops' mean clock arrival differs by up to 0.42 ns from one gate's branch to another
at the fast corner (1.08 ns at slow), while registers below one gate see 0.012 ns of median
spread. A path between two branches then sees the difference as skew, and at fast the check
sees 0.1 to 0.4 ns of it on most padded paths. None of the 2,204 cells sits on a path between
registers of one leaf buffer.

The scan chains carry most of it. They are stitched by position, so 4,825 of their 11,351 timed
links (43%) join flops of two different branches, and 1,225 of those links missed the 0.1 ns
margin at the tree stage, against 13 of 3,741 links within one gate and none of 2,785 on one
leaf. Of the cells, 1,442 end at a scan input (SCD), 1,425 of them on links between branches.
The data paths add no short-path failures of their own. Without skew every SCD and D endpoint
of the tree stage would have passed the 0.1 ns margin, the least by 0.073 ns (SCD) and
0.047 ns (D). The lockup latches account for no hold cell.

The figures support ordering each chain by clock branch, which is estimated to leave about 850
hold cells in all (section Fix), and then balancing the gates' branches against each other for
the 541 cells on functional D paths. They give no reason to change the 0.1 ns margin.

Where the cells sit
-------------------

Each hold cell is assigned the worst hold path through it at fast on the final database, with
the flow's constraints (``read_flow_constraints``, ``scan_en`` free) and extracted parasitics.
The 87 shift-mode cells are traced with constraints/pic_shift.sdc instead. The kinds in the
first table are those of scripts/cell_breakdown.py, which names a cell by the pins that it
delays, and its counts are reproduced exactly.

===============  ====  ===  ==========  ==============  =====
stage            SCD   D    SRAM input  mixed or other  cells
===============  ====  ===  ==========  ==============  =====
tree stage       1146  181          62             384   1773
ECO, functional   133   87           3             121    344
ECO, shift          0   54           0              33     87
all              1279  322          65             538   2204
===============  ====  ===  ==========  ==============  =====

The next two tables sort the cells by the endpoint of each cell's path and by the clock
branches of its launch and capture registers. A branch is the clock gate that a register hangs
below, or the root. Same gate means two leaf buffers below one gate, and port a path from an
input or to an output port.

==========  =========  =========  ==========  ====  ====
hold cells  same leaf  same gate  other gate  port  all
==========  =========  =========  ==========  ====  ====
SCD                 0         11        1425     6  1442
D                   0          4         624    55   683
SRAM input          0          2          64     0    66
other               0          6           0     7    13
all                 0         23        2113    68  2204
==========  =========  =========  ==========  ====  ====

===============  =========  =========  ==========  ====  ====
hold cells       same leaf  same gate  other gate  port  all
===============  =========  =========  ==========  ====  ====
tree stage               0         20        1737    16  1773
ECO, functional          0          3         289    52   344
ECO, shift               0          0          87     0    87
all                      0         23        2113    68  2204
===============  =========  =========  ==========  ====  ====

The skew is the one that each hold check sees at fast. It is the capture clock, late and less
the common-path credit, minus the launch clock, early, so the derates of 5% each way count in
it. At the SRAM inputs the skew is negative by design, because the early SRAM branch clocks the
macros about 0.42 ns ahead of the registers at fast (runs/timing_margins.rst). Those 66 cells
make up the few hundredths of a nanosecond by which that lead, less the macros' hold
requirement, falls short of the margin. The 68 port cells are on the sample and APB input
registers, whose inputs have 0 ns minimum delay against the clock's mean arrival, on the scan
inputs of chain heads and on three outputs. The 87 shift-mode cells lie on paths
between ``clk`` and ``apb_pclk``, where the shift constraints add the 0.20 ns of skew allowed
between the two clock pins, and their own tree skew is 0.087 ns in the median.

========================================  ====  ===  ==========  =====
hold cells, skew at fast (ns)             SCD   D    SRAM input  other
========================================  ====  ===  ==========  =====
< -0.10                                      0    0          66      0
-0.10 to +0.00                               2    0           0      0
+0.00 to +0.10                             139  119           0      0
+0.10 to +0.20                             524  173           0      5
+0.20 to +0.30                             408  199           0      1
+0.30 to +0.40                             304   65           0      0
+0.40 to +0.60                              59   72           0      0
>= +0.60                                     0    0           0      0
total                                     1436  628          66      6
========================================  ====  ===  ==========  =====

Between two gates the skew has a median of +0.215 ns on SCD paths (+0.103 to +0.371 ns from
the 10th to the 90th percentile) and +0.213 ns on D paths (+0.079 to +0.429 ns). On the 23
paths within one gate it lies between +0.08 and +0.27 ns. The worst endpoint of the tree
stage's repair shows the pattern. ``u_lane.code_pn_i[11]`` (below ``u_lane.u_gate_code``,
clocked at 0.932 ns at fast, with a subtree of 0.538 ns) feeds the SCD of
``u_pnref.next_pn_i[14]`` (below ``u_pnref.u_gate_pn``, clocked at 1.549 ns behind three
latency-balancing delay buffers). Its check sees 0.523 ns of skew, and the tree stage gave it
two delay cells. Its row of hold_cells.tsv, without the leaf columns, reads:

.. code-block:: text

   cell       stage       kind  endpoint                               launch                        launch gate                capture gate              branches    skew   slack
   hold17828  tree stage  SCD   u_pnref.next_pn_i[14]$_DFFE_PN1P_/SCD  u_lane.code_pn_i[11]$_DFF_P_  u_lane.u_gate_code.u_cell  u_pnref.u_gate_pn.u_cell  other gate  0.523  0.134

The tree stage before its repair
--------------------------------

8_cts.odb was loaded as flow/cts.tcl has it (both corners, the flow's constraints and wire RC,
placement estimates) and its 1,773 hold cells were taken out with ``remove_buffers`` naming
each of them. The tree stage's own log and the reproduction read:

.. code-block:: text

   8_cts.log:     0 |  0 |  0 |  0 | +0.0% | -0.801 | -80.887 | u_pnref.next_pn_i[14]$_DFFE_PN1P_/SCD
   8_cts.log:     [INFO RSZ-0046] Found 2043 endpoints with hold violations.
   8_cts.log:     [INFO RSZ-0032] Inserted 1773 hold buffers.
   hold_paths:    slow, 1773 hold cells removed, worst hold -0.7966 ns, endpoints under 0 ns: 478 0.05 ns: 597 0.1 ns: 733
   hold_paths:    fast, 1773 hold cells removed, worst hold -0.3530 ns, endpoints under 0 ns: 689 0.05 ns: 1130 0.1 ns: 2068

The reproduction finds 2,068 endpoints under 0.1 ns where the repair found 2,043, and the same
worst endpoint within 4 ps. The database was legalized again after its repair, so the two
states are not quite the same. Every failing endpoint at slow also fails at fast.

A failure is counted as skew when the endpoint would meet the margin with no skew, that is,
when its slack plus the skew that its check sees reaches the margin. The deficit is the sum of
margin minus slack, and the share of it that the positive skew covers is given last.

======  ==========  =======  =================  =================  ===========  ==========  =================
margin  endpoint    failing  pass at zero skew  fail at zero skew  port launch  deficit ns  deficit from skew
======  ==========  =======  =================  =================  ===========  ==========  =================
0.00           SCD      604                603                  0            1        51.5               100%
0.00             D       85                 82                  0            3         4.4               100%
0.00           all      689
0.05           SCD      839                837                  0            2        87.6               100%
0.05             D      284                278                  0            6        12.4               100%
0.05    SRAM input        3                  0                  3            0         0.0                 0%
0.05         other        4                  2                  0            2         0.1               100%
0.05           all     1130
0.10           SCD     1240               1238                  0            2       137.9               100%
0.10             D      737                724                  0           13        36.8               100%
0.10    SRAM input       68                  0                 68            0         2.5                 0%
0.10          port        1                  0                  0            1         0.0
0.10         other       21                  6                  0           15         0.2               100%
0.10           all     2067
======  ==========  =======  =================  =================  ===========  ==========  =================

At slow, 478, 597 and 732 endpoints fail at the three margins, all SCD and D, and every one of
them passes at zero skew. The deficits there are larger (131.4 ns on SCD at 0.1 ns, with the
worst at -0.797 ns), because the skew scales with the tree's delay, and they decide how many
cells an endpoint needs.

A scan flop's own shift path leaves room. At fast the Q-to-SCD path of a link on one leaf takes
0.148 ns in the median (0.133 ns at least) and the SCD hold requirement is -0.097 ns in the
median (-0.199 to -0.084 ns). With zero skew such a link meets the 0.05 ns uncertainty and the
0.1 ns margin with 0.148 + 0.097 - 0.05 - 0.1 = +0.095 ns to spare. The least slack at zero skew
over all 11,351 links is +0.173 ns, and over all D endpoints +0.147 ns. The SRAM inputs are the
exception. They are held to the macros' hold tables, and the early branch, not the data path,
gives them their margin.

Scan chains
-----------

Each SCD endpoint's worst hold path at the tree stage, with its hold cells removed, starts at
the previous flop of its chain.

==========  =====  ============  ===========  ========  ================  ========================
link        links  under 0.1 ns  skew median  skew 90%  shortest data ns  least slack at zero skew
==========  =====  ============  ===========  ========  ================  ========================
same leaf    2785             0       +0.000    +0.001             0.133                    +0.177
same gate    3741            13       +0.011    +0.027             0.133                    +0.177
other gate   4825          1225       +0.049    +0.232             0.133                    +0.173
==========  =====  ============  ===========  ========  ================  ========================

The 1,309 tree-stage cells whose path ends at an SCD (1,146 that delay only SCD pins and 163 of
the mixed kind) are sorted below by the link that they repaired. A link passes the 0.1 ns margin
on one leaf or within one gate if its slack at zero skew, less the 90th-percentile skew of such
links (+0.001 and +0.027 ns), reaches 0.1 ns.

==================  ==========  ================  ================
link before repair  hold cells  pass on one leaf  pass in one gate
==================  ==========  ================  ================
same leaf                    0                 0                 0
same gate                   11                11                11
other gate                1295              1295              1295
scan_in port                 3                 0                 0
all                       1309              1306              1306
==================  ==========  ================  ================

A chain order that keeps consecutive flops on one leaf, or only within one gate's subtree,
would thus remove 1,306 of these 1,309 cells (99.8%). The chain order's crossings between
branches account for 1,295 of them (98.9%), crossings between leaves of one gate for 11, the
three chain heads on ``scan_in`` for 3, and the two lockup latches for none. In the functional
constraints the lockup latches' links cross between the clocks and are not timed. The shift
repair of the ECO, which times them, added no cell on them.

The chains cannot avoid crossing branches altogether. Following the timed links, the six
chains fall into eight runs (chain 4 is split at its two lockup latches), which contain 149
branches and cross a branch boundary 4,825 times. Ordered by branch within each run they would
cross 284 times. At the present 0.27 tree-stage cells per crossing that leaves about 76 cells,
and applied to the 1,436 SCD cells of the final database on links between two leaves, about 85.

Clock arrival of neighbouring registers
---------------------------------------

On the final database the late clock arrival of the 11,359 scan flops, by branch:

======  ========  =====  ===============  ===========  ========================  =====================
corner  branches  flops  branch means ns  sd of means  span in a branch, median  span in a branch, 90%
======  ========  =====  ===============  ===========  ========================  =====================
fast         149  11359   1.431 to 1.851        0.080                     0.012                  0.093
slow         149  11359   3.503 to 4.580        0.212                     0.031                  0.252
======  ========  =====  ===============  ===========  ========================  =====================

The gates themselves are clocked between 0.932 and 1.631 ns at fast, a spread of 0.70 ns,
while their subtrees take 0.066 to 0.538 ns from gate to flops. The deepest subtrees hang on the
earliest gates, but the two do not cancel. The earliest and the latest branches are:

====================================================  =====  =============  ================  =============
branch                                                flops  gate clock ns  gate to flops ns  flops mean ns
====================================================  =====  =============  ================  =============
root:clk                                                397                                           1.431
u_ingest.g_hold[2].u_icg_hold.u_cell                     32          1.148             0.308          1.456
u_ring.g_entry[0].u_icg_entry.u_cell                    144          1.015             0.452          1.467
u_lane.u_gate_code.u_cell                               208          0.932             0.538          1.470
u_cancel.g_engine[1].g_respread[1].u_icg_chip.u_cell     72          1.419             0.366          1.785
u_pnref.u_gate_pn.u_cell                                 43          1.549             0.251          1.799
u_cancel.g_engine[0].g_respread[3].u_icg_amp.u_cell      56          1.541             0.272          1.812
u_cancel.g_engine[0].g_respread[2].u_icg_amp.u_cell      56          1.541             0.310          1.851
====================================================  =====  =============  ================  =============

Neighbours are taken as the launch and capture registers of each D and SCD endpoint's worst
hold path, one pair per endpoint. At slow, against the spread of 3.249 to 4.731 ns over the
flops with reset, the capture minus the launch clock (late arrival) is:

=====================================  =====  =====  =========  =========  ==========
capture minus launch clock, slow (ns)  D      SCD    same leaf  same gate  other gate
=====================================  =====  =====  =========  =========  ==========
< -0.40                                  685    454          0          4        1135
-0.40 to -0.20                           693    547          0         16        1224
-0.20 to -0.10                           759    375          0         33        1101
-0.10 to +0.00                          2739   3584       1288       3097        1938
+0.00 to +0.10                          3487   5033       3160       3181        2179
+0.10 to +0.20                           689    358          0         53         994
+0.20 to +0.40                           996    516          0         30        1482
>= +0.40                                1176    484          0         13        1647
total                                  11224  11351       4448       6427       11700
=====================================  =====  =====  =========  =========  ==========

=============  =====  ================  =============  =============
pairs at slow  count  skew size median  skew size 90%  skew size max
=============  =====  ================  =============  =============
D              11224             0.063          0.527          1.521
SCD            11351             0.010          0.361          1.240
same leaf       4448             0.000          0.001          0.003
same gate       6427             0.006          0.028          0.655
other gate     11700             0.179          0.635          1.521
=============  =====  ================  =============  =============

Half of the neighbour pairs (11,700 of 22,575) lie in two branches, and 3,129 of those see the
capture clock more than 0.2 ns after the launch clock at slow.

Fix
---

The chains should be stitched by branch. Within each band, the flops of one gate's subtree
follow each other, and the run moves to the next branch only once. The figures above estimate
the result:

=====================================  ===========  =================================
figure                                 release 1.0  chains ordered by branch (estimate)
=====================================  ===========  =================================
chain links between two branches             4,825                                284
hold cells ending at an SCD                  1,442                          about 91
hold cells in all                            2,204                          about 853
=====================================  ===========  =================================

The remaining crossings can also be ordered from a later branch to an earlier one, so that
the capture clock leads and the link needs no cell. That would take most of the remaining 85
cells, and it was not estimated.

The next 541 cells are on functional D paths between two branches (537) or two leaves of one
gate (4). Every D endpoint passes at zero skew, so these cells go if the gates' branches are
balanced to the spread within one branch. That needs the latency-balancing step of the tree to
match the gates' clock arrival to their gate-to-flop delays, where the branch means now differ
by up to 0.42 ns at fast. The 66 SRAM-input cells, the 68 port cells and the 87 shift-mode cells have other causes
(the early SRAM branch, the port budgets and the shift pin skew) and stay.

The margin is not the cause. At zero skew every SCD and D endpoint clears 0.1 ns. A margin of
0.05 ns at the tree stage would have cut the failing endpoints there from 2,067 to 1,130, but
all of them are skew, and the ECO repairs to 0.1 ns on extracted parasitics in any case.

Commands
--------

scripts/hold_paths.tcl writes, for one database, corner and mode, every hold endpoint's worst
path, the worst path through every hold cell and the clock branch and arrivals of every
register. scripts/hold_cause.py reads those tables and prints the tables of this record.
``FLOW_BUILD`` names a folder with copies of 8_cts.odb, pic_final.odb,
13_final_slow.spef, 13_final_fast.spef and 12_eco.log of the build.

.. code-block:: sh

   export FLOW_BUILD=/var/cache/hold-analysis HOLD_DIR=/var/cache/hold-analysis/run
   STAGE=8_cts     CORNER=fast MODE=func                openroad -exit -no_init -threads 2 scripts/hold_paths.tcl
   STAGE=8_cts     CORNER=fast MODE=func  HOLD_REMOVE=1 openroad -exit -no_init -threads 2 scripts/hold_paths.tcl
   STAGE=8_cts     CORNER=slow MODE=func  HOLD_REMOVE=1 openroad -exit -no_init -threads 2 scripts/hold_paths.tcl
   STAGE=pic_final CORNER=fast MODE=func                openroad -exit -no_init -threads 2 scripts/hold_paths.tcl
   STAGE=pic_final CORNER=slow MODE=func                openroad -exit -no_init -threads 2 scripts/hold_paths.tcl
   STAGE=pic_final CORNER=fast MODE=shift               openroad -exit -no_init -threads 2 scripts/hold_paths.tcl
   python3 scripts/hold_cause.py $HOLD_DIR --eco-log $FLOW_BUILD/12_eco.log --cells $HOLD_DIR/hold_cells.tsv

The six sessions took 352 s, two at a time, at about 1 GB each. The last command takes 5 s and
writes hold_cells.tsv, one row per hold cell with its endpoint, launch register, both
registers' gate and leaf buffer, the skew and the slack. ``remove_buffers`` runs in a session
of its own (``HOLD_REMOVE=1``). After path queries with ``-through`` on the same cells it left
96 of the 1,773 in place. hold_cause.py stops with ``HOLD FAIL`` when a table is missing,
short or does not cover every hold cell. On a cut-off cells table it printed
``HOLD FAIL 1492 tree-stage hold cells missing from pic_final``, and hold_paths.tcl stops
when ``HOLD_REMOVE`` is set on a database other than 8_cts.odb.

Not measured
------------

No chain was stitched again and no tree was rebalanced. The figures after the fix are
estimates, which assume that a new link has the data path of a present one and that the
remaining crossings fail at the present rate. The wire length and routing of chains ordered by
branch were not estimated. The tree stage's figures rest on placement estimates. The skew is
the one that each check sees at fast with its derates, and the typical corner was not looked
at. Neighbour pairs are one per endpoint, its worst hold path, not every register of its
fan-in. Why the tree stage's count under 0.1 ns differs by 25 endpoints from its repair's own
count was not pursued. The rise from 1,434 tree-stage cells in run signoff_closure to 1,773
was not measured on that run's database.
