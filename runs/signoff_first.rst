First sign-off of the routed block
==================================

The first whole sign-off ran on the routed database of ``droute_first`` in both modes at the
slow, typical and fast corners. Placement, grid, routing, antennas, DRC (the kit's main and
extra rules, no marker, 66 minutes), LVS and the constraint checks passed, and functional setup
met at every corner. Every check that reads the final netlist stopped:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 9 s
           error run: yosys exited with 1: .../layout/final.v:214627: ERROR: Failed to detect width for identifier \tie_split_20!
   FAIL  parasitics   0 of 3 items passed, 163 s
           fail slow_1p08V_125C: 635 of 57932 loaded nets have no or partial parasitics (unrouted or open?): tie_split_22, ...

The tree stage had given its new tie, tap and delay nets the names of the cells that drive them,
which Verilog cannot declare twice and which extraction could not tell apart. Those nets now end
in ``_net``. The same database, with those nets renamed and taken once more through the ECO
stage, was signed off for the checks that had stopped:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: power_mw=46.86 period_ns=8.138 setup_slack_ns=0.016197 hold_slack_ns=-1.3678

The misses left, and their causes:

* Hold in scan shift, -1.37 ns at slow on 54 pins from ``u_apb.bus_wdata`` to
  ``u_apb.command_wdata``. In shift both clocks are timed as one, and the apb_pclk tree reached
  its registers 1.09 ns after the port where the clk tree took 2.96 ns. The tree stage now
  delays the APB root with buffers until its registers see the core tree's mean arrival.
* Functional hold at slow, -0.063 ns on 10 SRAM inputs (``A_DIN[47]`` of ``u_ring0_even``),
  after the ECO's buffers were routed. The ECO now repairs to a 0.1 ns margin.
* Clock transition at the typical corner, 235 ps against 150 ps at six ``u_apb.core_rdata``
  clock pins behind one leaf buffer with about 700 um of wire. The tree stage now buffers clock
  wires over 300 um.
* Load on ``u_context`` ``A_DOUT[47]``, 69.2 fF against 64 fF, with its capture flop over
  300 um away. The ECO stage now places a buffer at the pin of every SRAM read net longer than
  250 um (26 nets).
* The first routed netlist also broke transition and load limits at 21 pins (input buffers of
  the APB port driving 0.41 pF, and enable nets of two clock gates with 3.3 ns of transition).
  The ECO's ``repair_design`` with a 10% margin cleared them.

=====================================  ==============  ==============
figure                                 first run       renamed, ECO
=====================================  ==============  ==============
setup slack, slow (func)               0.030 ns        0.016 ns
hold slack, fast (func)                0.026 ns        0.001 ns
hold slack, slow (func)                0.088 ns        -0.063 ns
hold slack, shift                      -1.37 ns        -1.37 ns
transition and load misses             21              1
nets without parasitics                635             0
power (workload)                       not run         46.86 mW
static drop                            not run         0.054% (0.64 mV)
clock skew / port skew                 not run         0.58 / 0.32 ns
=====================================  ==============  ==============

The second run left out DRC, LVS and the layout checks, so they stand on the first GDS. The
record check of the first run failed, because no whole run has been recorded yet.
