Sign-off of release 2.1 (release_2_1)
=====================================

Release 2.1's database is built by the flow of commit 8f89cfc from the RTL of 874d251, which
mends the first window after a PN realignment (runs/realign_mend.rst). It is a new layout from
the RTL. The netlist changed by 46 synthesized cells, so placement, the clock tree and the
routes differ from release 2.0's throughout, while the outline, macros and pins stay.

Flow
----

Three builds were made in the work tree, each from the stage that changed:

* build a, flow of 874d251: the ECO stage's functional hold repair put a 0.56 ns delay cell
  (sg13g2_dlygate4sd3_1) on the ``soft_ready`` input, ahead of its fan-out. The input needed
  about 0.02 ns more hold at fast to reach the repair's 0.10 ns margin. Setup at slow fell from
  +0.374 ns on the routed block to +0.177 ns at the output queue's slot gates:

  .. code-block:: text

     3.700    7.486 ^ input external delay
     0.590    8.086 ^ hold17769/X (sg13g2_dlygate4sd3_1)
     0.330    8.416 ^ input16924/X (sg13g2_buf_1)
     ...
     0.177   slack (MET)   u_out.g_slot[1].u_slot_gate.u_cell/GATE

* build b: the same hold repair given ``-setup_margin 0.35`` inserted the same 246 cells, so the
  margin does not hold it back on this path, which ends at clock gates. It was stopped once the
  ECO stage's counts matched build a's.
* build c, flow of 8f89cfc: a second ``repair_timing -setup`` with the same 0.35 ns margin
  follows the hold repair and removes no buffer, so every hold cell stays. It found 4 endpoints
  below the margin and resized 4 cells.

.. code-block:: text

   balance: 146 groups, means 2.722 to 3.892 ns (slow), target 3.892 ns
   balance: 792 buffers, 9 of them ahead of the ungated subtree
   apb clock: 23 buffers at the root, registers at 3.826 ns (slow)
   port skew: 2 clock pins moved, 0 of them behind new buffers
   [INFO RSZ-0032] Inserted 421 hold buffers.
   routed slow: setup 0.374 ns (total 0.000), hold 0.041 ns
   routed fast: setup 2.510 ns (total 0.000), hold 0.001 ns
   [INFO RSZ-0032] Inserted 246 hold buffers.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   eco: shift hold -0.317 ns before its repair
   [INFO RSZ-0032] Inserted 108 hold buffers.
   eco: 736 nets routed again
   eco: 0 routing violations
   func slow: setup 0.363 ns (total 0.000), hold 0.227 ns (total 0.000)
   func fast: setup 2.678 ns (total 0.000), hold 0.083 ns (total 0.000)

====================================  =================  =============  =============
figure (slow unless named)            2.0 (release_2_0)  2.1 build a    2.1 build c
====================================  =================  =============  =============
setup after global route              +0.02 ns           -0.06 ns       -0.06 ns
routed block before the ECO stage     +0.291 ns          +0.374 ns      +0.374 ns
func setup slow, final                +0.350 ns          +0.177 ns      +0.363 ns
func hold fast, final                 +0.073 ns          +0.083 ns      +0.083 ns
balance buffers behind the gates      1,116              792            792
port-skew buffers of the tree stage   4                  0              0
hold cells (tree, functional, shift)  548, 277, 108      421, 246, 108  421, 246, 108
placed cells                          60,688             60,046         60,046
====================================  =================  =============  =============

The tree stage balanced the gates' branches to a target 0.40 ns lower than in release 2.0, with
324 fewer balance buffers, and moved two port registers' clock pins without new buffers. The
cause of the lower target was not analysed.

Sign-off
--------

``signoff run signoff/pic.toml -j 8 --out build/signoff/pic --record`` ran on build c's final
database in the work tree, beside the project's checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  clocks       16 of 16 items passed, 776 s
   PASS  drc          3 of 3 items passed, 6822 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

The project's checks on the same database, each with its bad input rejected (check-gating,
the four-state checks on the RTL and both netlists, check-scan, check-power, ``make
check-views`` and check-views-bad, check-floorplan, check-sram-pins, check-lef-release and its
bad input, check-spares and its bad input):

.. code-block:: text

   GATING PASS 10941 of 11387 flip-flops behind clock gates, 96.1% (target at least 85%), build/checks/pic_final.v
   XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, netlist build/checks/pic_final.v
   SCAN PASS 6 chains, 11369 flops, lengths 1894 to 1895, 2 lockup latches, apb_pclk skews 0,10,-10 ns
   POWER PASS idle 11.7% of workload at slow (5.29 of 45.13 mW, limit 15%), typical 12.0%
   POWER PASS users10 34.8% of workload at slow (15.70 of 45.13 mW, limit 40%), typical 35.0%
   VIEWS PASS (0 failed)
   LEF MATCH PASS: outline, pins with their shapes and order, and obstructions equal
   SPARES PASS 867 spare cells as planned in 3 regions, legal, tied and dont_touch, 8 revision pairs abutted and fixed

Idle cell power is 5.29 mW and meets the 5.4 mW bar that release 2.0 missed by 0.06 mW. The
tree has 324 fewer balance buffers and no port-skew buffer, which account for the change in the
main; the per-cell split against release 2.0 was not computed.

Clean rebuild
-------------

``make flow-final NUM_THREADS=8`` in a fresh clone of 8f89cfc, with an empty build folder, an
empty HOME and the environment that .ci/run sets, ran beside the work tree's runs for 143
minutes (status 0). Its 7_placed.odb, 8_cts.odb, 10_droute.odb, pic_final.odb and
pic_final.gds are byte for byte those of the work tree (``cmp``). ``make signoff`` was not run
in that clone, so the release's sign-off rests on the work tree's recording run above.

Not run or not checked
----------------------

* ``signoff run signoff/pic.toml --release`` was not run on release 2.1's database.
* The second mutant draw (``--seed 2``) was not repeated on 2.1's RTL.
* The cause of the tree's lower balance target was not analysed, and the drift of the
  placement estimate against extraction on the far clock branches (runs/flow_2_0.rst) was not
  measured again.
* The power figures are estimates on zero-delay activity. The DRC reads the SRAMs as black
  boxes and does not check density; LVS reads them as black boxes.
