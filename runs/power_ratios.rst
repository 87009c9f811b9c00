Power ratios on the final database
==================================

The specification limits standard-cell power at idle to 15% and with 10 users to 40% of the
full load, at the slow corner. scripts/power_ratio.py measures the three named bench runs on the
final database of run signoff_closure (commit 3c64e22, runs/signoff_closure.rst): its
pic_final.odb, the netlist written from it, and the final extraction 13_final.spef with its
slow-corner copy 13_final_slow.spef. The figures below come from

.. code-block:: text

   make check-power BUILD=<scratch> FLOW_BUILD=<the run's flow folder> CHECKS_DB=<its pic_final.odb> CHECKS_THREADS=2

run on that database beside the sign-off run, and ``make signoff`` ran the same target on it
again among the project's checks with the same result (runs/signoff_closure.rst). The idle
limit is missed.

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
     - 206,800 pins take their activity from the simulation in every run (100%). The check
       fails below 95%.
   * - Corners
     - Slow: sg13g2_stdcell_slow_1p08V_125C with the extraction scaled by 1.12. Typical:
       sg13g2_stdcell_typ_1p20V_25C with the nominal extraction. Every driver with a load has
       parasitics. The 530 without them are clock-tree dummy loads, 12 unused outputs of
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
     - 8.25
     - 0.02
     - 15.4%
     - 10.18
     - 15.8%
   * - ``users10``
     - 20.04
     - 1.03
     - 37.4%
     - 24.33
     - 37.6%
   * - ``workload``
     - 53.54
     - 12.15
     - 100%
     - 64.63
     - 100%

.. code-block:: text

   POWER FAIL idle 15.4% of workload at slow (8.25 of 53.54 mW, limit 15%), typical 15.8%
   POWER PASS users10 37.4% of workload at slow (20.04 of 53.54 mW, limit 40%), typical 37.6%

The 10-user limit is met. Idle misses its limit by 0.4 points (0.22 mW at slow). It stays a
listed miss (signoff/pending, README). Each milliwatt taken out of idle lowers its ratio by 1.9
points. Typical draws more than slow because of its higher supply.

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
     - 6.118
     - 6.118
     - 74.1%
   * - Clock gates
     - 0.202
     - 0.314
     - 2.4%
   * - Ingest and ring path
     - 0.272
     - 2.778
     - 3.3%
   * - Gated registers
     - 0.062
     - 37.925
     - 0.8%
   * - Ungated registers
     - 1.502
     - 1.436
     - 18.2%
   * - Other logic
     - 0.013
     - 4.887
     - 0.2%
   * - Leakage
     - 0.084
     - 0.086
     - 1.0%
   * - Total
     - 8.253
     - 53.543
     - 100%

The clock tree ahead of the gates sets the idle ratio. It runs at every cycle whatever the
load, and alone it is 11.4% of the full load. Next come the 368 ungated flops outside ingest
and ring (137 in ``u_cancel``, 108 in ``pic_top``, 67 in ``u_seq``, 43 in ``u_apb``), whose clock
pins take 1.50 mW.

Cause of the miss
-----------------

Two builds from clean checkouts differ only in the placement estimates' wire RC and the tree
stage's setup margin (runs/timing_margins.rst) and, for the second, in the ECO's shift repair
of one ``scan_en`` branch. The same check on both:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Final database
     - Clock tree ahead of the gates, idle, slow (mW)
     - ``delaybuf_*`` cells (sg13g2_buf_16)
     - Idle ratio, slow
   * - eb20990 (platform wire RC, tree margin 0.4 ns)
     - 5.439
     - 108
     - 14.4%
   * - 3c64e22, run signoff_closure
     - 6.118
     - 134
     - 15.4%

The clock cells otherwise hardly differ (3,863 against 3,876 in all, by
scripts/cell_breakdown.py), and the ungated registers, ingest and ring, and leakage are the
same to 0.01 mW. The rise of 0.68 mW lies in the tree ahead of the gates, where clock tree
synthesis added 26 more sg13g2_buf_16 delay buffers to balance latency. Its log reads
``Balancing latency for clock clk ... inserted 132 delay buffers`` against 107 in the build
of eb20990. The two builds differ before the tree stage only in the wire and Metal5 figures that
``set_parasitic_estimates`` sets. The tree stage of 3c64e22 was run again on the placed
database of run signoff_closure with those figures taken out one at a time (8 threads, stopped
after the tree was built; the script copies are not committed):

====================================================  ==================================
tree stage on the placed database of signoff_closure  delay buffers inserted (clk + apb)
====================================================  ==================================
both figures, as in signoff_closure                   132 + 2
signal wire RC only                                   132 + 2
Metal5 figure only                                    121 + 2
neither                                               121 + 2
====================================================  ==================================

The signal wire RC of the estimates accounts for 11 of the 26 buffers at the tree stage
itself, and the other 15 come with the placement that the same figures produced (121 on this
placement against 107 on that of eb20990). The Metal5 figure moves none.

Idle would fall with fewer or smaller latency-balancing buffers ahead of the gates (a flow
change: the balancing cells and their count are the tree builder's settings), or, by more,
with a gate at the root of each phase-gated unit's subtree (``u_lane``, ``u_fht``, ``u_detect``,
``u_cancel``) ahead of its leaf gates, so that the subtree and its delay buffers stop between
windows, and with the ungated banks of ``u_cancel``, ``pic_top`` and ``u_seq`` gated by their
own enables. The second is an RTL change, with this record as its reason. Neither was made in
this run; both need a new build and sign-off run.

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

check-power-bad runs the script twice on the same simulations, at the slow corner only. In run
signoff_closure both were rejected as they must be:

.. code-block:: text

   POWER FAIL idle 100.0% of workload at slow (53.54 of 53.54 mW, limit 15%)
   POWER FAIL too few pins annotated from the simulation (idle 50.3%, workload 50.3%, need 95%); ...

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

The rise from 11.9% to 14.4% lies in the clock group of the power report, 3.95 mW at idle on
the clock-tree database and 5.77 mW on the final one, while the sequential and combinational
groups at idle hardly changed. The extracted clock nets load the tree more than the placement
estimate did.

Not covered
-----------

Zero-delay activity leaves out glitches. They would add mostly to the transform, squarer and
regeneration logic at full load, so the ratios above are expected to lie slightly high rather
than low. The window does not cover configuration.
