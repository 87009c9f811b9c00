Power ratios on the final database
==================================

The specification limits standard-cell power at idle to 15% and with 10 users to 40% of the
full load, at the slow corner. scripts/power_ratio.py measures the three named bench runs on the
final database of run signoff_release (commit c576473, runs/signoff_release.rst): its
pic_final.odb, the netlist written from it, the slow extraction of the views
(pic_top_slow.spef) and the final extraction 13_final.spef for typical. The figures below are
those of ``make project-checks``, which ``make signoff`` runs on the final database:

.. code-block:: text

   make project-checks CHECKS_DB=build/flow/pic_final.odb SPEF=build/views/pic_top_slow.spef

Both limits are met. Run signoff_final (commit 63cdce3) had the same tree and gave the same
ratios, but failed sign-off on clock port skew, which the ECO of commit c576473 fixes. The build
before it, run signoff_closure (commit 3c64e22), missed the idle limit at 15.4%, and section
Idle power in run signoff_closure gives the cause and the fix.

Method
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Setting
   * - Runs
     - ``idle`` (no finger enabled, samples flowing), ``users10`` and ``workload`` (40 users,
       full load), from tests/cases/
   * - Activity
     - Gate-level simulation of the final netlist with Verilator, zero delay, written as SAIF.
       The bench checks every record during the window (10 in ``users10``, 40 in
       ``workload``). A simulation with back-annotated delays was not run.
   * - Window
     - Cycles 54,400 to 80,000, that is 25,600 cycles or one Walsh-symbol period (208.3 us),
       after every run's configuration. The work repeats every period, so the window holds
       that of one whole window (S1, R and S2) in every run.
   * - Annotation
     - 208,580 pins take their activity from the simulation in every run (100%). The check
       fails below 95%.
   * - Corners
     - Slow: sg13g2_stdcell_slow_1p08V_125C with the extraction scaled by 1.12. Typical:
       sg13g2_stdcell_typ_1p20V_25C with the nominal extraction. Every driver with a load has
       parasitics. The 522 without them are 508 clock-tree dummy loads, 12 unused outputs of
       ``u_fingers`` and two unused address inputs.
   * - Cells counted
     - Every standard cell. The seven SRAM macros are reported apart and left out of all three
       runs.

The limits are judged at the slow corner. Typical is given beside it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Run
     - Cells, slow (mW)
     - Macros, slow (mW)
     - Ratio, slow
     - Cells, typical (mW)
     - Ratio, typical
   * - ``idle``
     - 6.42
     - 0.02
     - 13.4%
     - 7.85
     - 13.7%
   * - ``users10``
     - 17.24
     - 1.03
     - 36.0%
     - 20.78
     - 36.2%
   * - ``workload``
     - 47.89
     - 12.15
     - 100%
     - 57.44
     - 100%

.. code-block:: text

   POWER PASS idle 13.4% of workload at slow (6.42 of 47.89 mW, limit 15%), typical 13.7%
   POWER PASS users10 36.0% of workload at slow (17.24 of 47.89 mW, limit 40%), typical 36.2%

Idle lies 1.6 points under its limit (0.76 mW at slow) and 10 users 4.0 points. Each milliwatt
taken out of idle lowers its ratio by 2.1 points. Typical draws more than slow because of its
higher supply.

Groups
------

Dynamic power is split by each cell's place in the netlist, and the leakage of every cell is
counted apart. A cell goes to the first group that holds it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Cells
   * - Clock tree ahead of the gates
     - Buffers and inverters between the clock ports and the clock gates, the ungated flops and
       the SRAM clock pins
   * - Clock gates
     - The 146 ``pic_icg`` cells
   * - Ingest and ring path
     - The flops of ``u_ingest`` and ``u_ring``, the clock buffers behind their gates, and the
       logic whose every load lies in them
   * - Gated registers
     - The other flops behind a gate, and the clock buffers behind the gates
   * - Ungated registers
     - The other 368 flops, on an ungated clock
   * - Other logic
     - The remaining combinational cells

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (slow)
     - ``idle`` (mW)
     - ``workload`` (mW)
     - Share of idle
   * - Clock tree ahead of the gates
     - 4.313
     - 4.313
     - 67.2%
   * - Clock gates
     - 0.200
     - 0.265
     - 3.1%
   * - Ingest and ring path
     - 0.264
     - 2.278
     - 4.1%
   * - Gated registers
     - 0.050
     - 34.488
     - 0.8%
   * - Ungated registers
     - 1.503
     - 1.437
     - 23.4%
   * - Other logic
     - 0.016
     - 5.037
     - 0.2%
   * - Leakage
     - 0.074
     - 0.076
     - 1.2%
   * - Total
     - 6.419
     - 47.892
     - 100%

The clock tree ahead of the gates sets the idle ratio. It runs at every cycle whatever the
load, and alone it is 9.0% of the full load. Next come the 368 ungated flops outside ingest
and ring (137 in ``u_cancel``, 108 in ``pic_top``, 67 in ``u_seq``, 43 in ``u_apb``), whose clock
pins take 1.50 mW. Gating those banks by their own enables, or adding a gate at the root of
each phase-gated unit's subtree, would lower idle further. Neither is needed for the limit.

Idle power in run signoff_closure
---------------------------------

The build of commit 3c64e22 (run signoff_closure) missed the idle limit at 15.4% (8.25 of
53.54 mW at slow). Its clock tree ahead of the gates drew 6.12 mW, against 5.44 mW in an
earlier build of eb20990 that met idle at 14.4%. Its tree stage had inserted 132 latency-balancing
delay buffers on ``clk`` (``Balancing latency for clock clk ... inserted 132 delay buffers``),
against 107 in eb20990, and these 134 ``delaybuf_*`` cells (with 2 on ``apb_pclk``) drew 2.44 mW
at idle. The tree stage of 3c64e22 was run again on the placed database of run
signoff_closure with the placement estimates' figures taken out one at a time (8 threads,
stopped after the tree was built; the script copies are not committed):

====================================================  ==================================
tree stage on the placed database of signoff_closure  delay buffers inserted (clk + apb)
====================================================  ==================================
both figures, as in signoff_closure                   132 + 2
signal wire RC only                                   132 + 2
Metal5 figure only                                    121 + 2
neither                                               121 + 2
====================================================  ==================================

The signal wire RC of the estimates accounts for 11 of the 26 extra buffers at the tree stage
itself, and the other 15 come with the placement that the same figures produced.

The count was not the main lever. The tree builder makes every delay buffer, and the buffer at
the root of each gate's subtree, from the cell given as the tree's root buffer, which was
sg13g2_buf_16. Each of those delay buffers drove little more than the next one's input, so
nearly all of their 18 uW apiece went into the cells' own large input capacitance and internal
power. The tree stage was therefore run again on the same placed database with
sg13g2_buf_8 and sg13g2_buf_4 as the root buffer, and each tree was estimated with the
activity of the idle and workload runs on placement parasitics (slow corner, the final
database's SAIF files; a script copy that is not committed):

==========================  =============  =================  ===========  ==============  ========
root buffer                 delay buffers  delay buffers, mW  idle, mW     workload, mW    ratio
==========================  =============  =================  ===========  ==============  ========
sg13g2_buf_16 (3c64e22)     134            2.397              8.148        54.042          15.1%
sg13g2_buf_8                138            1.427              7.032        50.321          14.0%
sg13g2_buf_4                131            0.891              6.415        48.314          13.3%
==========================  =============  =================  ===========  ==============  ========

These are estimates on placement parasitics. The workload falls as well, because the subtree
roots behind the gates switch under load. The smallest root gave the lowest ratio, and setup
after the tree improved from +0.156 to +0.170 ns, so commit 63cdce3 sets
``-root_buf sg13g2_buf_4`` in flow/cts.tcl. It built the final databases of runs signoff_final
and signoff_release, whose checked figures are given above. Against run signoff_closure:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Final database
     - Clock tree ahead of the gates, idle, slow (mW)
     - ``delaybuf_*`` cells
     - Idle ratio, slow
   * - eb20990 (platform wire RC, tree margin 0.4 ns)
     - 5.439
     - 108 (sg13g2_buf_16)
     - 14.4%
   * - 3c64e22, run signoff_closure
     - 6.118
     - 134 (sg13g2_buf_16)
     - 15.4%
   * - c576473, run signoff_release
     - 4.313
     - 131 (sg13g2_buf_4)
     - 13.4%

The smaller tree buffers lengthen the register clock's insertion at the slow corner by about
0.37 ns and spread its arrivals a little more, so the tree stage inserted 1,773 hold buffers
against 1,434 (runs/cell_breakdown.rst). Setup at the slow corner improved to +0.356 ns on
the routed block (runs/signoff_release.rst).

Gated clock cycles
------------------

The share of register clock cycles that the gates suppress is counted from each flop's clock
pin toggles against its clock port (``clk`` or ``apb_pclk``), every flop weighted alike:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``idle``
     - ``users10``
     - ``workload``
   * - Clock cycles suppressed
     - 96.3%
     - 87.5%
     - 61.3%
   * - Flops behind gates (structural)
     - 96.3%
     - 96.3%
     - 96.3%

At idle the gates suppress 99.9% of the gated flops' cycles, so the suppressed share meets the
structural one. Under full load they still remove 63.6% of the gated flops' cycles and 61.3% of
all register clock cycles.

Bad inputs
----------

check-power-bad runs the script twice on the same simulations, at the slow corner only. On the
final database of run signoff_release both were rejected as they must be:

.. code-block:: text

   POWER FAIL idle 100.0% of workload at slow (47.89 of 47.89 mW, limit 15%)
   POWER FAIL too few pins annotated from the simulation (idle 50.4%, workload 50.4%, need 95%); ...

Before and after
----------------

The earlier figures were the specification's, on the clock-tree database with placement
parasitics, and those of runs/signoff_clean.rst, on the final database of commit ee0fff2 with
the slow extraction of the views:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - ``idle``
     - ``users10``
     - ``workload`` (mW)
   * - Clock tree, placement parasitics
     - 11.9%
     - 34.8%
     - 49.10
   * - Final, ee0fff2
     - 14.4%
     - 36.7%
     - 53.10
   * - Final, 2751092
     - 14.4%
     - 36.7%
     - 53.03
   * - Final, eb20990
     - 14.4%
     - 36.7%
     - 52.69
   * - Final, 3c64e22 (run signoff_closure)
     - 15.4%
     - 37.4%
     - 53.54
   * - Final, 63cdce3 (run signoff_final)
     - 13.4%
     - 36.0%
     - 47.87
   * - Final, c576473 (run signoff_release)
     - 13.4%
     - 36.0%
     - 47.89

The rise from 11.9% to 14.4% lies in the clock group of the power report, 3.95 mW at idle on
the clock-tree database and 5.77 mW on the final one, while the sequential and combinational
groups at idle hardly changed. The extracted clock nets load the tree more than the placement
estimate did. The fall to 13.4% comes from the smaller root and delay buffers of the tree
(section Idle power in run signoff_closure).

Not covered
-----------

Zero-delay activity leaves out glitches. They would add mostly to the transform, squarer and
regeneration logic at full load, so the ratios above are expected to lie slightly high rather
than low. The window does not cover configuration.
