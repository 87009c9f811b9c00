Power ratios on the final database
==================================

The specification limits standard-cell power at idle to 15% and with 10 users to 40% of the
full load, at the slow corner. scripts/power_ratio.py measures the three named bench runs on the
final database of the flow at commit 2751092 (build/flow/pic_final.odb, its netlist pic_final.v
and the final extraction 13_final.spef with its slow-corner copy 13_final_slow.spef). The figures
below come from

.. code-block:: text

   make check-power check-power-bad BUILD=/var/cache/pic-power/clean FLOW_BUILD=build/flow \
       CHECKS_DB=build/flow/pic_final.odb

with BUILD pointing at a scratch folder, so that the checks' netlist, simulations and reports
stay apart from the flow's. The two targets took 7.0 minutes on 4 threads from an empty folder:
3 minutes to build the gate-level bench, 72 s for the three simulations run side by side, and
about a minute for each OpenROAD pass.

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
     - 7.63
     - 0.02
     - 14.4%
     - 9.41
     - 14.7%
   * - ``users10``
     - 19.44
     - 1.03
     - 36.7%
     - 23.58
     - 36.9%
   * - ``workload``
     - 53.03
     - 12.15
     - 100%
     - 63.97
     - 100%

.. code-block:: text

   POWER PASS idle 14.4% of workload at slow (7.63 of 53.03 mW, limit 15%), typical 14.7%
   POWER PASS users10 36.7% of workload at slow (19.44 of 53.03 mW, limit 40%), typical 36.9%

Both limits are met. Idle stands 0.6 points (0.32 mW) under its limit, and each milliwatt
taken out of idle lowers its ratio by 1.9 points. Typical draws more than slow because of its
higher supply, and its ratios lie within 0.3 points of the slow ones.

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
       the SRAM clock pins (420 cells)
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
     - 5.503
     - 5.503
     - 72.1%
   * - Clock gates
     - 0.200
     - 0.312
     - 2.6%
   * - Ingest and ring path
     - 0.265
     - 2.631
     - 3.5%
   * - Gated registers
     - 0.060
     - 38.238
     - 0.8%
   * - Ungated registers
     - 1.504
     - 1.442
     - 19.7%
   * - Other logic
     - 0.014
     - 4.815
     - 0.2%
   * - Leakage
     - 0.084
     - 0.085
     - 1.1%
   * - Total
     - 7.630
     - 53.027
     - 100%

The typical corner gives the same shares within one point. The clock tree ahead of the gates
sets the idle ratio. It runs at every cycle whatever the load, and alone it is 10.4% of the full
load. Of its 5.50 mW, 2.26 mW are in the 119 delay buffers (``delaybuf_*``) that clock tree
synthesis adds to balance latency, and the rest in the trunk and leaf buffers that reach the
146 gates, the ungated flops and the SRAM clock pins. Next come the 368 ungated flops outside ingest and ring
(137 in ``u_cancel``, 108 in ``pic_top``, 67 in ``u_seq``, 43 in ``u_apb``), whose clock pins
take 1.50 mW.

Idle would fall most with a gate at the root of each phase-gated unit's subtree (``u_lane``,
``u_fht``, ``u_detect``, ``u_cancel``), ahead of its leaf gates, so that the subtree and its
delay buffers stop between windows. Gating the ungated banks of ``u_cancel``, ``pic_top`` and
``u_seq`` by their own enables would remove most of the second group and some leaves of the
root tree as well. Both changes touch the RTL or the clock tree and were not made.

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

check-power-bad runs the script twice on the same simulations, at the slow corner only. Both
were rejected as they must be:

.. code-block:: text

   bad input idle-loaded: the idle run takes the workload's activity
   POWER FAIL idle 100.0% of workload at slow (53.03 of 53.03 mW, limit 15%)
   bad input drop-activity: every other cell's activity left out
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
   * - Final, 2751092 (this run)
     - 14.4%
     - 36.7%
     - 53.03

The rise from 11.9% to 14.4% lies in the clock group of the power report, 3.95 mW at idle on
the clock-tree database and 5.77 mW on the final one, while the sequential and combinational
groups at idle hardly changed. The extracted clock nets load the tree more than the placement
estimate did.

Not covered
-----------

Zero-delay activity leaves out glitches. They would add mostly to the transform, squarer and
regeneration logic at full load, so the ratios above are expected to lie slightly high rather
than low. The window does not cover configuration. Of the project's checks only check-power
and check-power-bad were run for this record.
