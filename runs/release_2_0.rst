Sign-off of release 2.0 (release_2_0)
=====================================

Release 2.0's database is built by the flow of commit 9b71f38 from the RTL of record (74f053e)
with the model and bench of 056742e and the bench change of 2ac6470. The work-tree build of the
same commit is flow_2_0_e (runs/flow_2_0.rst), which differs from flow_2_0_d only in the scan
windows (``SCAN_WINDOW_UM`` 400 in place of 100).

Runs
----

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` was started at 21:48 UTC in a fresh clone of
commit 9b71f38 with an empty build folder and an empty HOME, in the environment that .ci/run
sets. Its flow reached GDS at 23:03, and its 7_placed.odb, 8_cts.odb, 10_droute.odb,
pic_final.odb and pic_final.gds came out byte for byte as flow_2_0_e's (``cmp``). Its sign-off:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3167 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pic: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check did not apply in the clone, because the folder above it holds no lock
(``there is no ../shared/lock, so nothing was compared``); the work tree's two runs below
compared it and passed. The clone's runs/signoff.csv came out equal to the committed one, and
its GDS and netlists equal to the work tree's views; its SPEF files differ in their
``*DATE`` line only.

The checks that ``make signoff`` runs after the sign-off command all passed, each bad input
rejected: check-gating (96.1%, 10,941 of 11,382 flip-flops), the four-state checks on the RTL
and both netlists (44,231 samples known from cycle 41), check-scan (6 chains of 1,894 flops, two
lockup latches), check-power, ``VIEWS PASS (0 failed)`` with every bad view rejected, the
floorplan and scan targets, the SRAM pin drivers, ``LEF MATCH PASS`` against release 1.3's
abstract and ``SPARES PASS``:

.. code-block:: text

   POWER PASS idle 12.0% of workload at slow (5.46 of 45.45 mW, limit 15%), typical 12.3%
   POWER PASS users10 35.0% of workload at slow (15.91 of 45.45 mW, limit 40%), typical 35.2%
   LEF MATCH PASS: outline, pins with their shapes and order, and obstructions equal
   SPARES PASS 867 spare cells as planned in 3 regions, legal, tied and dont_touch, 8 revision pairs abutted and fixed

make exited with status 0 at 00:11, after 143 minutes.

The work tree's sign-off command ran on flow_2_0_e's final database with ``-j 6 --record`` and
gave ``SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record`` (DRC 0
markers in 3,578 s). Its runs/signoff.csv is the committed one (commit 4a54be8).

``signoff run signoff/pic.toml --release -j 6`` ran on the work tree's database at commit
4a54be8, which holds the views and the recording run's runs/signoff.csv, in about 26 minutes. As in
earlier releases it left out the kit's extra DRC rules, which the command skips for a release of
over 10,000 cells; the recording runs ran them:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  drc          3 of 3 items passed, 929 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Flow
----

.. code-block:: text

   balance: 146 groups, means 3.053 to 4.291 ns (slow), target 4.291 ns
   balance: 1116 buffers, 13 of them ahead of the ungated subtree
   apb clock: 27 buffers at the root, registers at 4.230 ns (slow)
   port skew: 16 clock pins moved, 4 of them behind new buffers
   port skew tree stage, re-estimated: clk, 124 port registers, mean 4.293 ns (slow, derated), worst 0.172 ns at u_out.head\[2\]$_DFF_PN0_, 0 over 0.20 ns
   [INFO RSZ-0032] Inserted 548 hold buffers.
   routed slow: setup 0.291 ns (total 0.000), hold -0.025 ns
   routed fast: setup 2.607 ns (total 0.000), hold -0.019 ns
   port skew: 0 clock pins moved, 0 of them behind new buffers
   [INFO RSZ-0032] Inserted 277 hold buffers.
   eco: shift hold -0.200 ns before its repair
   [INFO RSZ-0032] Inserted 108 hold buffers.
   eco: 785 nets routed again
   eco: 0 routing violations
   func slow: setup 0.350 ns (total 0.000), hold 0.228 ns (total 0.000)
   func fast: setup 2.742 ns (total 0.000), hold 0.073 ns (total 0.000)

Release targets
---------------

Power is that of ``make check-power`` (zero-delay activity of the final netlist with extracted
parasitics, an estimate), cells and areas those of scripts/cell_breakdown.py and ``make
check-spares`` on the work tree's stage databases, which are the clean run's files.

=============================================  ================  ================  ================
figure (slow corner)                           1.3 (release_1_3)  flow_2_0_d        2.0 (release_2_0)
=============================================  ================  ================  ================
func setup, at least +0.30 ns                  +0.048 ns         +0.369 ns         +0.350 ns
idle standard-cell power, at most 5.4 mW       5.16 mW           5.45 mW           5.46 mW (missed)
full-load standard-cell power, at most 47.89   44.93 mW          45.47 mW          45.45 mW
idle and 10 users of full load (15%, 40%)      11.5%, 34.6%      12.0%, 35.0%      12.0%, 35.0%
hold-repair cells, at most 1,100               not recorded      1,169             933
scan-enable tree, at most 19,000 um2           not recorded      15,301 um2        15,301 um2
cell area, at most 1,215,000 um2               1,198,039 um2     1,215,262 um2     1,211,459 um2
port registers moved by the ECO stage          0                 0                 0
=============================================  ================  ================  ================

Idle power
----------

Idle cell power misses its bar by 0.06 mW. The per-cell power of the idle run at slow, summed by
cell name against release 1.3's database (its clean run's ``make check-power``), gives the
increase of 0.30 mW:

==========================================  ===============  ===============  ===========
cells (idle run, slow, mW)                  release 1.3      release 2.0      change
==========================================  ===============  ===============  ===========
flip-flops                                  1.802 (11,364)   1.872 (11,382)   +0.070
ungated registers' subtree (``*_clk_regs``)  1.101 (95)       1.181 (108)      +0.080
long-wire clock buffers (``wire*``)         0.616 (183)      0.677 (191)      +0.061
long-wire buffers (``max_length*``)         0.197 (34)       0.251 (31)       +0.054
port-skew buffers of the tree stage         0 (0)            0.054 (4)        +0.054
root tree buffers (``clkbuf*_clk``)         0.902 (1,903)    0.890 (1,802)    -0.012
balance buffers (``clkbal*``)               0.039 (837)      0.041 (1,116)    +0.002
==========================================  ===============  ===============  ===========

The 18 spare flip-flops draw 0.068 mW of the flip-flops' rise. The spare clusters lie away from
the other ungated registers, which may account for part of the subtree's rise, but this was not
measured apart. No fix has been tried, so the target stays open and release 2.0 is not declared.

Not run or not checked
----------------------

* The idle power's parts above are summed by cell name and are estimates on zero-delay activity.
* The DRC reads the SRAMs as black boxes and does not check density; LVS reads them as black
  boxes.
