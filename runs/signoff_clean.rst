make signoff from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` ran once end to end in a fresh clone
with an empty build folder and an empty HOME, in the environment that .ci/run sets. The clone
was made at commit 1f32faa, which built the whole flow (synthesis to GDS) and the views; before
the sign-off step began, it was moved forward to ee0fff2, which differs from 1f32faa only in
signoff/pending and in runs/ (no flow, constraint, RTL or script file), so nothing was rebuilt.
The run took 189.5 minutes on 8 threads and ended with exit status 0.

Flow
----

The databases are those of runs/flow_test_controls.rst. The ECO found the routed block at +0.133
ns setup and +0.042 ns hold (fast), repaired 310 hold endpoints with 306 buffers, buffered 45
SRAM read nets at their pins, rerouted 756 nets with no routing violation, and the final report
read:

.. code-block:: text

   func slow: setup 0.125 ns (total 0.000), hold 0.195 ns (total 0.000)
   func fast: setup 2.758 ns (total 0.000), hold 0.033 ns (total 0.000)

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN pic (not signed off): 26 passed; open: crossings, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, bench (12 runs), structure, placement, grid, antenna, equiv,
coverage (99.4% lines, 98.0% branches), parasitics, corners, macros, exceptions, constrained,
clocks, sdc, gatesim, power, routing, ir, mutants (30 of 30; 20 of 20 in control logic), rtl,
lvs (19 minutes), drc (the kit's main and extra rules, 0 markers, 65 minutes) and goals. The
record check wrote its 15 figures to runs/signoff.csv and compared none, as a recording run
does. The drc check notes that density was not checked and that the SRAMs are black boxes,
and ir that the supplies were ideal at all 42 TopMetal1 pin shapes of each rail, as the
configuration gives them.

The three open checks each have their row in signoff/pending of ee0fff2:

* slack: hold in shift, -0.047 ns at fast and -0.015 ns at typical, at one pin, from
  ``u_apb.core_ack`` to ``u_apb.u_core_sync.stage[3]``. The slow corner met (+0.023 ns).
* crossings: scan chain 4 left the ``apb_pclk`` flops at ``u_apb.u_core_sync.stage[1]``, a
  synchronizer's first stage, which then also fed ``scan_lockup_4_1``.
* electrical: 64.84 fF against 64 fF at ``u_ring.u_ring1_odd.u_sram/A_DOUT[46]``, a read net
  of 240 um, under the 250 um at which the ECO buffered.

=======================================  ==============================
figure                                   run
=======================================  ==============================
setup slack, func (slow, typ, fast)      +0.125, +1.869, +2.758 ns
hold slack, func (slow, typ, fast)       +0.195, +0.110, +0.033 ns
setup slack, shift (slow)                +17.33 ns
hold slack, shift (slow, typ, fast)      +0.023, -0.015, -0.047 ns
clock slew (worst)                       97.6 ps
placed cells (signoff's count)           58,711
cell area                                1,276,180 um2
utilization (signoff)                    63.1%
wire length                              3,675,106 um
power, workload, typical                 47.84 mW (clock 16.82, macros 5.66)
static drop                              0.045% VDD (0.54 mV), 0.043% VSS
=======================================  ==============================

The project's checks
--------------------

After the sign-off command, ``make signoff`` ran the project's own checks on the final
database (build/checks/pic_final.v, written from build/flow/pic_final.odb) with the slow-corner
SPEF of the views. Every one passed, and each bad input was rejected:

.. code-block:: text

   GATING PASS 10941 of 11359 flip-flops behind clock gates, 96.3% (target at least 85%), build/checks/pic_final.v
   XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, netlist build/checks/pic_final.v
   SCAN PASS 6 chains, 11359 flops, lengths 1893 to 1894, 2 lockup latches, apb_pclk skews 0,10,-10 ns
   POWER PASS of workload 53.10 mW: idle 14.4% (limit 15%), users10 36.7% (limit 40%)
   check_floorplan: floorplan and scan targets met
   check_sram_pins: PASS, 1778 input pins on 7 macros come from flops without asynchronous reset or from ties

The power ratios are the project's estimate: standard-cell power from zero-delay activity of
the three bench runs on the final netlist, with the slow-corner Liberty and the extracted
slow-corner parasitics. Idle stands 0.6 points under its limit.

The views (GDS, LEF, both netlists, SPEF at slow and fast, the four Liberty models and both SDC
files) were built on the final database; doc/integration.rst quotes their clock figures.
