make signoff from a clean checkout of 63cdce3 (signoff_final)
=============================================================

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` ran once end to end in a fresh clone of
commit 63cdce3 with an empty build folder and an empty HOME, in the environment that .ci/run
sets. Commit 63cdce3 differs from 3c64e22 (run signoff_closure) only in flow/cts.tcl: the clock
tree's root buffer, which the tree builder also uses for each gated subtree's root and for every
latency-balancing delay buffer, is sg13g2_buf_4 in place of sg13g2_buf_16 (runs/power_ratios.rst).
The stages up to legal placement came out byte for byte as in signoff_closure. A second build of
the same commit beside it gave the same pic_final.odb (SHA-256 9a9c6008ea575b10...).

The sign-off command ended ``SIGNOFF FAIL``:

.. code-block:: text

   FAIL  rebuilt      2 of 10 items passed, 0 s
   FAIL  clocks       15 of 16 items passed, 209 s
   PASS  slack        42 of 42 items passed, 110 s
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  lvs          13 of 13 items passed, 615 s
   SIGNOFF FAIL pic (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, levels, faults, record

   port_skew/func/slow_1p08V_125C/clk: 0.57187 ns (at most 0.5),
     u_cancel.g_engine[0].amp_diff[31]$_DFF_P_/CLK at 4.273, mean 3.701; 1 of 121 port registers over

The other 28 checks passed, among them slack in both modes at every corner, DRC, LVS,
equivalence, gate-level simulation, drop and power. The project's checks passed on the same
database, the power ratios among them (idle 13.4% and 10 users 36.0% of the full load at slow,
runs/power_ratios.rst), and ``make check-views`` gave ``VIEWS PASS (0 failed)``.

Causes
------

``rebuilt`` compares the views committed under views/ with the views that the run built. The
committed views are those of run signoff_closure, so every view whose content follows the
database differs. They are to be replaced by this build's views once the database passes.

``port_skew`` bounds at 0.5 ns the spread of clock arrival over the registers that face the
ports. One of 121, ``u_cancel.g_engine[0].amp_diff[31]``, sees the clock 0.572 ns after the mean
at slow (0.348 ns at typical, 0.218 ns at fast, both within the limit). The smaller tree buffers
lengthen insertion by about 0.37 ns at slow and spread it, and this register sits on a late leaf.
In run signoff_closure the same check passed. The fix is an ECO on the routed database that
moves this register's clock pin to an earlier clock net of its branch, as a scripted stage,
followed by a new sign-off run. The tree change was taken back out of flow/cts.tcl in the commit
after this record, and applied again together with that ECO in commit 2daa19c, whose build is
run signoff_release (runs/signoff_release.rst).

Figures
-------

From the flow's own reports on the final database (13_final.log): func setup +0.390 ns at slow
and +2.775 ns at fast, hold +0.176 ns and +0.059 ns. The tree stage inserted 131 delay buffers
(sg13g2_buf_4) and 1,773 hold buffers, and the final database holds 59,634 placed cells
(runs/cell_breakdown.rst gives the breakdown of signoff_closure's 59,261). The documents now give
the figures of run signoff_release.
