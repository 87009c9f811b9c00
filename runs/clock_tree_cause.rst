Clock tree of release 1.0: idle power and arrival spread
=========================================================

The clock tree of release 1.0 is that of run signoff_release (commit c576473, pic_final.odb
SHA-256 c6d52b80e4bdad41...). At idle its 445 cells ahead of the clock gates draw 4.31 mW of
the block's 6.42 mW of standard-cell power at the slow corner, and its register clock arrives
between 3.249 and 4.731 ns after the ``clk`` pin. Unless another record is named, every figure
below was measured on the stage databases of that run with scripts/clock_tree_report.tcl,
which walks the clock network from both clock ports in OpenSTA and writes each buffer's
arrivals, load and power, and scripts/clock_tree_report.py, which prints the tables (commands
at the end). No flow script was changed.

Arrivals are the latest rising arrivals with the 5% late derate of constraints/pic_func.sdc,
as scripts/endpoint_report.tcl reads them. The derate scales every clock arrival alike, so the
sign-off command's ``clock_skew_ns`` of 1.412 in its clocks check is the 1.483 ns spread here
divided by 1.05.

Cause
-----

Ahead of the gates the power goes into two always-running trees. The tree of the gates
(trunk, leaves, long-wire repair and 122 latency-balancing delay buffers) draws 2.07 mW, and
the separate tree that the tree builder makes for the 397 ungated ``clk`` flops draws 1.75 mW.
That second tree spans the die for 3.5% of the flops, with 62 leaf buffers, 36 trunk buffers,
22 repair buffers and a chain of 9 delay buffers. Internal power is 52% of the 4.31 mW,
switching on wire 33% and switching on the loads' input pins 15%, so the count and size of the
always-running buffers set the figure more than the wire does.

The spread lies between branches. The 146 branches (each gate's subtree, and the ungated
flops) explain 96.7% of the arrival variance, and inside a branch the spread is 0.031 ns at the
median. The tree builder balances each subtree against the others with delay buffers ahead of
its gate, and it over-delays the shallow ones. A subtree two buffers deep gets 1.20 ns of delay
buffers on average where 0.76 ns would bring it level with the deepest subtree, and across the
gates each delay buffer moves the flops behind it by 0.091 ns while its own cell delay is
0.173 ns. The deepest subtrees (``u_lane.u_gate_code``, ``u_detect.u_gate_accumulate``, the
four ``u_ring`` entry gates) get none to two delay buffers and give the earliest branches. The
shallow ``u_cancel`` respreader gates, ``u_pnref.u_gate_pn`` and the ingest hold gates give the
latest ones.

Cells inserted after the balancing add the rest. The flow's ``repair_clock_nets
-max_wire_length 300`` adds 142 buffers in 87 clock nets after the tree builder has balanced
latency (8_cts.log), and the fanout split adds 18 more. Only one of the 143 repair buffers on
the clock nets came before the balancing. Among the latest 5% of the flops these
repair buffers take 0.37 ns of the arrival, against 0.01 ns among the earliest 5%. Seven of the
repair buffers carry the clock from the west-edge pin to the tree's root at the middle of the
die, and the tree of the ungated flops branches off after four of them, so that tree arrives
0.38 ns ahead of the mean although its own 9 delay buffers give it 1.39 ns. With the stages of
all post-balancing cells taken out, the spread would still be about 1.20 ns, so most of it is
the balancing itself. Depth alone (buffer levels from the pin) explains 68.7% of the variance,
and at the commonest depth of 22 levels the arrivals still span 3.362 to 4.207 ns, because a
level is 0.11 to 0.32 ns of cell delay depending on the cell and its load.

The spread was built in at the tree stage. On the tree stage's placement estimates it was
already 1.278 ns, and routing and extraction widened it to 1.483 ns.

The registers on clocked ports sit within 0.06 ns of their branch's mean, so their offset from
the clock's mean is their branch's offset. The six that the ECO moved hung on the latest
branches (``clk_amp`` of engine 0's respreader 2, the ingest hold gate 0, a ring write-data
gate) or on the earliest (``u_lane.u_gate_code``, the ungated tree).

Fix
---

The figures justify three changes to the tree of release 1.1, and the first two reach
5.42 mW at idle on their estimates, just short of 5.4 mW:

* Every gated subtree is built to the same depth by construction, by cluster sizes or by levels
  added behind its gate, and no delay buffer is placed ahead of a gate. Dropping the 131 delay
  buffers saves an estimated 0.58 mW at idle and removes the main term of the spread. Behind a
  gate a balancing cell draws power only while the gate is open, and at idle every gated clock
  buffer together draws 0.035 mW. At equal depth the subtree delays still differ by about
  0.2 ns (0.454 to 0.672 ns at depth 2, 0.663 to 0.865 ns at depth 3), which the levels behind
  the gates must take up.
* The 99 leaf buffers ahead of the gates are made sg13g2_buf_4 in place of buf_8. On the
  routed wires of release 1.0 that draws 0.42 mW less, moves the mean arrival by 0.05 ns and
  reaches 0.181 ns of slew at slow.
* Long clock wires are buffered inside the tree build, before balancing, so that the balancing
  sees the final cells.

The last 0.02 mW and a margin must come from the trunk or from the ungated flops' tree. As
buf_4, all 207 always-running buf_8 and buf_16 on ``clk`` (the SRAM taps apart) draw 0.92 mW
less but lengthen the mean insertion by 0.99 ns, about what the delay buffers add today
(0.72 ns on the mean flop). The ungated flops' tree (1.75 mW) is the largest single part, and
the 368 ungated flops outside ingest and ring take another 1.50 mW at their own clock pins
(runs/power_ratios.rst).

Idle power ahead of the gates
-----------------------------

Final database, slow corner, with the idle run's activity. Clock nets ahead of the gates
toggle on every cycle whatever the run, so the activity there is exact. A session without the
run's activity gave the same figures to the microwatt. Switching power is split between the loads'
input pins and the wire by the net's capacitance. Leakage is 0.001 mW in all.

=============================================  =====  ========  =========  =========  =====
cells ahead of the gates (mW)                  cells  internal  pin sw.    wire sw.   total
=============================================  =====  ========  =========  =========  =====
delay buffers ahead of gates (``delaybuf_*``)    122     0.431      0.128      0.336  0.895
trunk of the gate tree, root buf_4 among them     27     0.190      0.042      0.152  0.384
leaf buffers driving the gates                    37     0.262      0.067      0.153  0.482
long-wire repair in the gate tree                 25     0.158      0.030      0.117  0.306
repair buffers from the pin to the tree roots      7     0.071      0.012      0.032  0.115
ungated tree, leaf buffers                        62     0.440      0.187      0.188  0.815
ungated tree, trunk                               36     0.251      0.099      0.196  0.547
ungated tree, long-wire repair                    22     0.166      0.045      0.121  0.332
ungated tree, delay buffers                        9     0.032      0.005      0.016  0.052
SRAM taps (``sram_clock_*``)                       7     0.049      0.004      0.036  0.089
SRAM tap delays (sg13g2_buf_2)                    10     0.019      0.007      0.003  0.029
``apb_pclk`` root chain                           24     0.069      0.011      0.004  0.084
rest of the ``apb_pclk`` tree                     29     0.074      0.016      0.060  0.150
dummy loads of the tree builder                   28     0.035      0.000      0.000  0.035
total                                            445     2.246      0.653      1.414  4.314
=============================================  =====  ========  =========  =========  =====

The 146 subtree roots (sg13g2_buf_4) and the 18 fanout-split buffers (``clkfan_*``) sit behind
the gates and draw 0.003 mW and less than 0.001 mW at idle. The 147 gates draw 0.200 mW. The
walked network adds to 4.549 mW, the clock group of the power report, and with the gates and
the cells behind them it matches the groups of scripts/power_ratio.py (4.313 mW ahead of the
gates, 0.200 mW in the gates).

Arrival by subtree depth
------------------------

Final database, 11,263 ``clk`` flops with reset (the set that the tree stage averages over).
Depth is the number of buffers between the gate and the flop. "Delay bufs" and "late" count
the delay buffers and the cells inserted after balancing on the path, the latter with the
seven (for the ungated tree four) repair buffers between the pin and the tree roots.

=========  =====  ========  =========  ========  =========  ==========  =====
depth      flops  slow min  slow mean  slow max  fast mean  delay bufs  late
=========  =====  ========  =========  ========  =========  ==========  =====
2          1,833  3.667     4.068      4.579     1.656      6.0         7.8
3          3,019  3.544     3.998      4.731     1.630      4.7         8.1
4          3,371  3.644     3.937      4.472     1.604      3.4         7.9
5            618  3.249     3.640      4.301     1.487      1.2         7.4
6          1,876  3.427     3.612      4.171     1.489      1.8         7.2
7 to 9       147  3.629     3.815      4.059     1.574      1.5         9.1
ungated      397  3.362     3.503      3.885     1.431      9.0         4.6
=========  =====  ========  =========  ========  =========  ==========  =====

Two flops at depths 0 and 1 are left out (4.192 and 4.240 ns). The row "7 to 9" joins three
rows of the script's output, weighted by flops. At the fast corner the flops arrive between
1.337 and 1.907 ns (mean 1.588).

Each arrival is a sum of stages, a stage being one cell's delay and the wire after it up to
the next input. Grouped by the kind of cell, with each kind's share of the variance (its
covariance with the arrival) and its mean among the earliest and the latest 563 flops:

=================================================  =====  =====  ========  ======
stage (ns)                                         mean   var %  earliest  latest
=================================================  =====  =====  ========  ======
trunk and its leaves                               1.224  8.2    1.372     1.268
pin to tree roots                                  0.950  9.3    0.770     0.964
delay buffers                                      0.723  81.7   0.750     1.064
long-wire repair ahead of gates                    0.111  36.3   0.009     0.367
clock gate                                         0.157  5.9    0.085     0.180
subtree root (buf_4)                               0.222  5.1    0.120     0.230
rest of the subtree                                0.478  -46.9  0.325     0.332
repair, fanout split and port skew behind gates    0.022  0.5    0.047     0.017
arrival                                            3.887  100    3.478     4.423
=================================================  =====  =====  ========  ======

The rows join the script's stage kinds (trunk with trunk leaf, subtree inner with leaf, the
pin's own wire with the chain to the roots). The delay buffers carry the variance, and the
subtrees' own depth works against it, as balancing intends, but not enough. The tree root
``clkbuf_0_clk`` (buf_4) is a 0.20 ns stage common to every gated flop. The 144 subtree roots
on ``clk`` take 0.146 to 0.307 ns (mean 0.215) against 0.157 ns for the buf_8 inside the
subtrees, so the buf_4 roots lengthen every gated path by about 0.06 ns and give 5% of the
variance.

The earliest flop (``u_lane.code_pn_i[8]``, 3.249 ns, 20 levels) and the latest
(``u_cancel.g_engine[0].g_respread[2].symbol[3]``, 4.731 ns, 26 levels) differ by 1.030 ns of
delay buffers (five) and 0.696 ns of repair buffers (four), less 0.460 ns of subtree depth that
only the earlier one has, and 0.22 ns from the other stages.

Arrival by gate
---------------

"Needed" is the delay that would bring a subtree level with the deepest one (1.321 ns) if the
trunks were alike, and "delay" is what the delay buffers ahead of the gate add. Every column
but the flop count is averaged over the gates of the row.

======  =====  =====  ==========  =========  ==========  ===========  =============
depth   gates  flops  delay bufs  delay, ns  needed, ns  subtree, ns  mean of flops
======  =====  =====  ==========  =========  ==========  ===========  =============
2          55  1,499  6.4         1.198      0.757       0.564        4.067
2 to 3      7    294  4.9         0.923      0.629       0.691        4.173
3          36  2,788  4.9         0.901      0.541       0.779        4.001
3 to 4      5  1,111  4.0         0.731      0.452       0.868        4.010
4          23  1,935  3.5         0.652      0.430       0.891        4.016
4 to 5      6    391  3.8         0.664      0.409       0.912        3.971
5 to 7      5    677  1.0         0.227      0.206       1.115        3.637
5 to 8      1  1,708  2.0         0.346      0.047       1.274        3.624
5 to 9      1    208  0.0         0.000      0.000       1.321        3.565
======  =====  =====  ==========  =========  ==========  ===========  =============

Six rows of a single gate each are left out. The earliest and latest branches:

=====================================================  =====  ===  ===  ========  =====  ======
gate (slow, ns)                                        flops  dly  rep  gate clk  depth  mean
=====================================================  =====  ===  ===  ========  =====  ======
``u_ingest.g_hold[2].u_icg_hold``                         32    3    0  2.790     3      3.551
``u_lane.u_gate_code``                                   208    0    0  2.245     5-9    3.565
``u_ring.g_entry[0].u_icg_entry``                        144    1    0  2.458     5-6    3.597
``u_detect.u_gate_accumulate``                         1,708    2    0  2.350     5-8    3.624
``u_ingest.g_hold[1].u_icg_hold``                         32    4    3  3.602     3      4.432
``u_pnref.u_gate_pn``                                     43    7    1  3.856     2      4.482
``u_cancel.g_engine[0].g_respread[3].u_icg_amp``          56    5    3  3.833     2-3    4.508
``u_cancel.g_engine[0].g_respread[2].u_icg_amp``          56    5    3  3.833     1-3    4.580
=====================================================  =====  ===  ===  ========  =====  ======

"Rep" counts the repair buffers ahead of the gate beyond the seven between the pin and the
root. The respreader ``clk_amp`` subtrees are two levels under a buf_4 root that drives eight
branches over about 240 um (0.23 to 0.26 ns at that root).

Delay buffers
-------------

The tree stage inserted all 131 delay buffers on ``clk`` (``Balancing latency for clock clk``,
``inserted 131 delay buffers`` in 8_cts.log), before the fanout split and the long-wire repair.
They stand in 82 chains, 50 of them a single buffer. One chain of nine delays the whole tree of
the ungated flops. The others sit ahead of one to 35 gates, and five of the seven SRAM taps hang
on a delay buffer's output.

==========================  ======  =======  ========  ==========  ==========
chains (final, slow)        chains  buffers  delay ns  power, mW   saving, mW
==========================  ======  =======  ========  ==========  ==========
ahead of one gate               23       36     5.549
ahead of 2 to 4 gates           38       58    10.448
ahead of 5 or more gates        20       28     5.637
ahead of the ungated tree        1        9     1.387
all                             82      131    23.021  0.947       0.581
==========================  ======  =======  ========  ==========  ==========

A buffer adds 0.130 to 0.314 ns (mean 0.173 ns). The saving of dropping a chain is its cells'
power and that of every net of the chain but the last, which then hangs on the driver above,
plus the first buffer's input pin on that driver's net. It is an estimate, since no tree was
rebuilt.

SRAM branch and APB chain
-------------------------

Leads over the ``clk`` flops' mean (3.887 ns slow, 1.588 ns fast), on the final database:

==================  ================  =========  =========  ======
macro               fed from          lead slow  lead fast  branch
==================  ================  =========  =========  ======
``u_ring0_even``    ``delaybuf_118``  1.154      0.460      7 cells
``u_ring0_odd``     ``delaybuf_101``  0.909      0.379      2 cells
``u_ring1_even``    trunk buffer      1.074      0.440      1 cell
``u_ring1_odd``     ``delaybuf_101``  1.038      0.431      1 cell
``u_context``       trunk buffer      1.044      0.409      3 cells
``u_fingers``       ``delaybuf_14``   1.141      0.465      1 cell
``u_decisions``     ``delaybuf_14``   0.983      0.404      2 cells
==================  ================  =========  =========  ======

The tree stage gave 0.408 to 0.466 ns at fast on placement estimates (runs/signoff_release.rst);
extraction gives 0.379 to 0.465 ns. The 17 branch cells draw 0.118 mW at idle. The
``apb_pclk`` root chain of 24 sg13g2_buf_8 delays its tree by 2.475 ns at slow (1.069 ns at
fast) to meet the ``clk`` mean for the shift mode, and draws 0.084 mW at idle. Its 96 flops
arrive between 3.775 and 4.385 ns at slow. A tree of lower insertion shortens this chain with
it.

Port registers
--------------

Before the ECO (11_fill.odb with the ECO's slow extraction 12_eco_slow.spef), the six ``clk``
port registers further than 0.35 ns from the mean of 3.895 ns, as the ECO found them
(12_eco.log), with the mean arrival of the branch each hangs on:

=====================================  =========  =======================================  =====  =======  ======
register (slow, ns)                    port       branch                                   mean   arrival  offset
=====================================  =========  =======================================  =====  =======  ======
``u_cancel.g_engine[0].amp_diff[31]``  scan_out   ``g_engine[0].g_respread[2].u_icg_amp``  4.498  4.486    +0.592
``ing_data1[6]``                       scan_in    ``u_ingest.g_hold[0].u_icg_hold``        4.387  4.384    +0.489
``u_ingest.sample_valid``              smp_valid  ungated tree                             3.501  3.441    -0.453
``u_ring.pin_wdata[128]``              scan_in    ``g_ant[1].g_sram[0].u_icg_wdata``       4.322  4.320    +0.425
``u_lane.joined_data[36]``             scan_in    ``u_lane.u_gate_code``                   3.565  3.511    -0.383
``u_lane.joined_data[2]``              scan_out   ``u_lane.u_gate_code``                   3.565  3.518    -0.376
=====================================  =========  =======================================  =====  =======  ======

The late three have three or four repair buffers ahead of their gate beyond the root chain,
and five delay buffers with a two-level subtree in the case of ``amp_diff[31]``. The early
three hang on the deepest subtree with no delay buffer and on the ungated tree. On the final
database two remain beyond 0.35 ns, ``ing_data1[6]`` at +0.368 ns (behind its new buffer on
the hold gate's subtree root) and ``amp_diff[31]`` at +0.353 ns. Without the derate these are
0.351 ns, sign-off's port skew, and 0.336 ns.

Tree stage against the final database
-------------------------------------

============================================  ==========================  ==========================
figure                                        8_cts.odb, placement         pic_final.odb, slow
                                              estimates                    extraction
============================================  ==========================  ==========================
``clk`` flops, slow (ns)                      3.434 to 4.712, mean 4.077  3.249 to 4.731, mean 3.887
``clk`` flops, fast (ns)                      1.569 to 2.108              1.337 to 1.907
spread, slow (ns)                             1.278                       1.483
variance between branches                     95.6%                       96.7%
variance explained by depth                   72.9%                       68.7%
spread without post-balancing stages (rough)  1.149                       1.199
cell delay per delay buffer (ns)              0.167                       0.173
arrival per delay buffer, across gates (ns)   0.081                       0.091
tree ahead of the gates at idle (mW)          4.214                       4.314
delay buffers at idle (mW)                    0.891                       0.947
============================================  ==========================  ==========================

The tree stage's 0.891 mW of delay buffers is the figure that runs/power_ratios.rst estimated
for the sg13g2_buf_4 root on the same database.

Sizing on the routed wires
--------------------------

With ``RESIZE`` set, the script puts sg13g2_buf_4 in place of every sg13g2_buf_8 and buf_16 on
``clk`` ahead of the gates (or those matching ``RESIZE_NAMES``), the SRAM taps apart, and
measures again on the same extraction. The wires stay as routed, so these are estimates.

===========================  ===========  ==============  ======  ================
final database, slow, idle   clock group  ``clk`` flops   mean    worst slew at
                             (mW)         (ns)            (ns)    the cells (ns)
===========================  ===========  ==============  ======  ================
as built                     4.549        3.249 to 4.731  3.887
99 leaf buffers as buf_4     4.133        3.319 to 4.807  3.937   0.101 to 0.181
207 buffers as buf_4         3.627        4.099 to 5.921  4.873   0.118 to 0.195
===========================  ===========  ==============  ======  ================

The slew column gives the worst slew at the changed cells' outputs as built and after.
At fast the same changes move the flops to 1.361 to 1.932 ns and 1.611 to 2.285 ns.

Commands
--------

The build folder is that of run signoff_release, and every session ran at 2 threads. The
final database with the idle activity that ``make project-checks`` wrote:

.. code-block:: text

   FLOW_BUILD=build/flow TREE_DIR=build/tree/final NUM_THREADS=2 \
     ACTIVITY=build/checks/power/pic_final/idle.saif \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_report.tcl

The tree stage on the flow's placement estimates, and the database before the ECO:

.. code-block:: text

   FLOW_BUILD=build/flow TREE_DIR=build/tree/cts DATABASE=8_cts PARASITICS=placement \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_report.tcl
   FLOW_BUILD=build/flow TREE_DIR=build/tree/fill DATABASE=11_fill PARASITICS=12_eco CORNERS=slow \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_report.tcl

The sizing, at each corner (``CORNER=slow``, then ``fast``), with ``RESIZE_NAMES`` left out for
all 207 cells:

.. code-block:: text

   FLOW_BUILD=build/flow TREE_DIR=build/tree/leaves NUM_THREADS=2 CORNER=slow \
     ACTIVITY=build/checks/power/pic_final/idle.saif RESIZE=sg13g2_buf_4 RESIZE_NAMES='clkbuf_leaf_*' \
     openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_report.tcl

A session takes 60 to 90 s. The tables come from ``python3 scripts/clock_tree_report.py --dir
build/tree/final``, which the Tcl script runs when no ``CORNER`` is given. It also writes each
flop's levels, gate, delay buffers and arrivals at both corners to
``pic_final_registers.tsv``. It fails when a flop does not hang on the walked network or when
the walked cells' power differs from the report's clock group by more than 0.5%. Given a dump
without one leaf buffer it printed ``TREE FAIL 11359 flops in the dump, 8 not on the clock
network``, and given one with the delay buffers' power zeroed ``TREE FAIL the clock network
walked draws 3.602 mW, not the reported 4.549 mW``.

Not measured
------------

No tree was rebuilt, so the savings of dropping the delay buffers and of other cells are
estimates from the cells of release 1.0, and the sizing keeps its wires and repairs no timing.
The SRAM leads, hold and setup after the sizing were not measured. Slew was read at slow only,
while the clock-slew limit of 150 ps applies at typical, which was not analysed. The figures
behind the gates rest on zero-delay activity of the idle run and are estimates. Ahead of the
gates only the cells' internal power depends on the model, through the slews of the extracted
network. The tree builder's own latency estimate does not appear in its log, so why it
over-delays the shallow subtrees is shown by its effect only. The 10-user and full-load runs,
and the shift mode, were not analysed.
