make signoff from a clean checkout of 3c64e22 (signoff_closure)
=================================================================

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` ran once end to end in a fresh clone of
commit 3c64e22 with an empty build folder and an empty HOME, in the environment that .ci/run
sets (PATH of the sign-off, simulation and system tools, PDK_ROOT and FLOW_HOME only). It
started at 02:17 and ended at 04:52, 155.6 minutes, with exit status 2 from make because the
power-ratio check failed (below). The flow (synthesis to GDS) took 89 minutes; the hand-off views,
the sign-off command (``-j 8``) and the project's checks took the rest. Every figure in the
README, the specification and the integration notes that names run ``signoff_closure`` comes
from this run's database (pic_final.odb, SHA-256 743a3508e8f69195...).

Commit 3c64e22 differs from 7eb46af, whose clean build ran the whole sign-off first, only in
the ECO's shift-mode repair. That run failed one item of 42 in the slack check: shift hold at
fast, -0.018 ns from ``scan_en`` to ``u_apb.u_core_sync.stage[0]/SCE``, because the ECO kept
the flow's own false path from the test controls to ``apb_pclk``. Its other 28 checks passed,
DRC (71 minutes) and LVS among them. The stages before the ECO came out the same in both
builds (8_cts.odb, 10_droute.odb and 11_fill.odb byte for byte).

Flow
----

.. code-block:: text

   outline: die 3195.36 x 1081.08 um, core 3175.20 x 1058.40 um, cells 900104 um2, macros 844160 um2, utilization 51.9%
   sram pin registers: 850 cells packed beside the pin edges, 0.4 um mean offset along the edge
   sram branch at both corners: u_cancel.u_decisions.u_sram leads the registers by 1.028 ns (slow), 0.479 ns (fast)
   sram branch at both corners: u_detect.u_fingers.u_sram leads the registers by 0.993 ns (slow), 0.452 ns (fast)
   sram branch at both corners: u_ring.u_ring0_even.u_sram leads the registers by 1.002 ns (slow), 0.464 ns (fast)
   sram branch at both corners: u_ring.u_ring0_odd.u_sram leads the registers by 0.963 ns (slow), 0.432 ns (fast)
   sram branch at both corners: u_ring.u_ring1_even.u_sram leads the registers by 0.962 ns (slow), 0.438 ns (fast)
   sram branch at both corners: u_ring.u_ring1_odd.u_sram leads the registers by 1.058 ns (slow), 0.468 ns (fast)
   sram branch at both corners: u_seq.u_context.u_sram leads the registers by 1.001 ns (slow), 0.459 ns (fast)
   apb clock: 22 buffers at the root, registers at 3.694 ns (slow)
   routed slow: setup 0.128 ns (total 0.000), hold 0.119 ns
   routed fast: setup 2.320 ns (total 0.000), hold -0.013 ns
   routed: 0 SRAM read nets over 48 fF
   eco: 0 SRAM outputs buffered
   eco: shift hold -0.275 ns before its repair
   eco: shift hold 0.142 ns after its repair
   eco: 897 nets routed again
   func slow: setup 0.162 ns (total 0.000), hold 0.196 ns (total 0.000)
   func fast: setup 2.794 ns (total 0.000), hold 0.038 ns (total 0.000)

Global placement met +0.046 ns at slow with ideal clocks after legalization. The tree stage
inserted 1,434 hold buffers, global route found -0.35 ns on 12 endpoints and repaired to
-0.06 ns on estimates, and detailed routing and fill left the block at +0.128 ns on
extraction, so the ECO repaired hold only: 367 functional and 83 shift-mode hold buffers, no
SRAM read buffer, and no routing or antenna violation after its reroute.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  bench        16 of 16 items passed, 14 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  crossings    8 of 8 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   19 of 19 items passed, 115 s
   PASS  slack        42 of 42 items passed, 120 s
   PASS  corners      12 of 12 items passed, 120 s
   PASS  exceptions   3 of 3 items passed, 283 s
   PASS  constrained  19 of 19 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 284 s
   PASS  sdc          23 of 23 items passed, 284 s
   PASS  power        4 of 4 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 449 s
   PASS  macros       19 of 19 items passed, 493 s
   PASS  routing      6 of 6 items passed, 513 s
   PASS  ir           2 of 2 items passed, 516 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  rtl          7 of 7 items passed, 663 s
   PASS  lvs          13 of 13 items passed, 736 s
   PASS  drc          3 of 3 items passed, 3006 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The sign-off command passed every check. The record check wrote its 15 figures to
runs/signoff.csv, the file committed at b4602e9 from a recording run on a copy of this database,
and they are equal to it. The drop is 0.038583 % (at most 3), 0.463 mV on VDD and 0.04925 % (at most 3), 0.591 mV on VSS. The
power check gives 48.48 mW for the workload run at typical (clock 17.38 mW, macros 5.64 mW), averaged
over the whole run of 1.07 ms with its configuration, from zero-delay activity.

=======================================  ==============================
figure (sign-off command)                run signoff_closure
=======================================  ==============================
setup slack, func (slow, typ, fast)      +0.162, +1.962, +2.789 ns
hold slack, func (slow, typ, fast)       +0.201, +0.104, +0.042 ns
setup slack, shift (slow, typ, fast)     +17.208, +18.111, +18.667 ns
hold slack, shift (slow, typ, fast)      +0.201, +0.104, +0.042 ns
clock slew (worst)                       67.4 ps
clock skew, clk (SRAM branch included)   1.050 ns
placed cells (sign-off's count)          59,261
cell area                                1,282,792 um2
utilization (sign-off's basis)           63.3%
wire length                              3,658,522 um
power, workload, typical                 48.48 mW (clock 17.38, macros 5.64)
static drop                              0.049% (0.59 mV)
DRC markers, router violations           0, 0
=======================================  ==============================

The drc check ran the kit's main and extra rule decks on the block's GDS. It did not check
density, since fill and density belong to the chip, and it read the SRAMs as black boxes. The
ir check took the supplies as ideal at all 42 TopMetal1 strap pins of each rail along their
length, so its figure is the block's own share of the drop (the chip's feed is described in
the Hoarfrost-PIC integration notes, section Supplies).

Endpoints
---------

scripts/endpoint_report.tcl on the final database with its extracted SPEF, one corner and one
mode per session. The SRAM inputs are listed per macro with the number of pins under 0.1 ns.

.. code-block:: text

   == func, slow corner, pic_final with 13_final_slow.spef
   worst setup 0.162 ns (total 0.000), worst hold 0.201 ns (total 0.000)
   setup, 10 worst endpoints
        0.162  u_cancel.g_engine[1].total_reg[11]$_DFF_P_/D
        0.166  u_cancel.g_engine[1].total_reg[10]$_DFF_P_/D
        0.244  u_cancel.g_engine[1].total_reg[9]$_DFF_P_/D
        0.337  rmw_wr_data[113]$_DFF_P_/D
        0.355  rmw_wr_data[115]$_DFF_P_/D
        0.355  rmw_wr_data[112]$_DFF_P_/D
        0.359  rmw_wr_data[114]$_DFF_P_/D
        0.371  u_cancel.g_engine[1].total_reg[35]$_DFF_P_/D
        0.374  u_cancel.g_engine[0].total_reg[95]$_DFF_P_/D
        0.411  rmw_wr_data[116]$_DFF_P_/D
   hold at SRAM inputs, worst 3 per macro (pins under 0.1 ns)
     u_cancel.u_decisions.u_sram           0  A_DIN[2]   0.585  A_DIN[5]   0.586  A_DIN[14]  0.590
     u_detect.u_fingers.u_sram             0  A_DIN[27]  0.360  A_DIN[26]  0.361  A_DIN[16]  0.363
     u_ring.u_ring0_even.u_sram            0  A_DIN[2]   0.283  A_DIN[41]  0.290  A_DIN[53]  0.296
     u_ring.u_ring0_odd.u_sram             0  A_DIN[14]  0.229  A_DIN[2]   0.232  A_DIN[26]  0.232
     u_ring.u_ring1_even.u_sram            0  A_DIN[37]  0.411  A_DIN[7]   0.412  A_DIN[21]  0.412
     u_ring.u_ring1_odd.u_sram             0  A_DIN[63]  0.368  A_ADDR[1]  0.399  A_ADDR[0]  0.420
     u_seq.u_context.u_sram                0  A_DIN[15]  0.437  A_DIN[22]  0.437  A_DIN[62]  0.439
   hold, 10 worst endpoints that are no SRAM input
        0.201  ing_data1[55]$_DFF_P_/D
        0.218  ing_data1[52]$_DFF_P_/D
        0.235  ing_data1[57]$_DFF_P_/D
        0.242  u_apb.bus_wdata[18]$_DFF_P_/D
        0.247  u_apb.bus_wdata[2]$_DFF_P_/D
        0.250  u_apb.bus_wdata[10]$_DFF_P_/D
        0.251  ing_data1[54]$_DFF_P_/D
        0.253  ing_data1[51]$_DFF_P_/D
        0.254  u_apb.bus_wdata[29]$_DFF_P_/D
        0.254  u_cancel.g_engine[1].g_respread[2].symbol[5]$_DFF_P_/SCD
   SRAM clock against the registers (late rising arrival, 11263 registers at 3.500 ns mean, 3.016 to 4.118)
     u_cancel.u_decisions.u_sram        A_CLK  2.405 ns  offset  1.096 ns
     u_detect.u_fingers.u_sram          A_CLK  2.455 ns  offset  1.046 ns
     u_ring.u_ring0_even.u_sram         A_CLK  2.538 ns  offset  0.962 ns
     u_ring.u_ring0_odd.u_sram          A_CLK  2.517 ns  offset  0.983 ns
     u_ring.u_ring1_even.u_sram         A_CLK  2.551 ns  offset  0.949 ns
     u_ring.u_ring1_odd.u_sram          A_CLK  2.411 ns  offset  1.090 ns
     u_seq.u_context.u_sram             A_CLK  2.479 ns  offset  1.022 ns
     offset mean 1.021 ns, 0.949 to 1.096

   == func, fast corner, pic_final with 13_final_fast.spef
   worst setup 2.789 ns (total 0.000), worst hold 0.042 ns (total 0.000)
   hold at SRAM inputs, worst 3 per macro (pins under 0.1 ns)
     u_cancel.u_decisions.u_sram           0  A_WEN      0.243  A_REN      0.248  A_DIN[2]   0.249
     u_detect.u_fingers.u_sram             0  A_DIN[16]  0.139  A_DIN[11]  0.140  A_DIN[18]  0.141
     u_ring.u_ring0_even.u_sram           16  A_DIN[2]   0.092  A_DIN[41]  0.093  A_DIN[53]  0.095
     u_ring.u_ring0_odd.u_sram             0  A_DIN[14]  0.100  A_DIN[58]  0.101  A_DIN[2]   0.101
     u_ring.u_ring1_even.u_sram            0  A_DIN[21]  0.168  A_DIN[37]  0.168  A_DIN[7]   0.169
     u_ring.u_ring1_odd.u_sram             0  A_DIN[63]  0.123  A_DIN[0]   0.145  A_ADDR[1]  0.165
     u_seq.u_context.u_sram                0  A_DIN[62]  0.170  A_DIN[22]  0.170  A_WEN      0.172
   hold, 10 worst endpoints that are no SRAM input
        0.042  ing_data0[54]$_DFF_P_/D
        0.044  ing_data1[55]$_DFF_P_/D
        0.050  ing_data1[52]$_DFF_P_/D
        0.053  ing_data1[59]$_DFF_P_/D
        0.057  ing_data1[57]$_DFF_P_/D
        0.064  ing_data1[54]$_DFF_P_/D
        0.066  ing_data1[51]$_DFF_P_/D
        0.068  ing_data1[61]$_DFF_P_/D
        0.070  ing_data1[53]$_DFF_P_/D
        0.072  ing_data0[51]$_DFF_P_/D
   SRAM clock against the registers (late rising arrival, 11263 registers at 1.493 ns mean, 1.295 to 1.727)
     u_cancel.u_decisions.u_sram        A_CLK  1.016 ns  offset  0.477 ns
     u_detect.u_fingers.u_sram          A_CLK  1.060 ns  offset  0.433 ns
     u_ring.u_ring0_even.u_sram         A_CLK  1.088 ns  offset  0.405 ns
     u_ring.u_ring0_odd.u_sram          A_CLK  1.061 ns  offset  0.432 ns
     u_ring.u_ring1_even.u_sram         A_CLK  1.069 ns  offset  0.424 ns
     u_ring.u_ring1_odd.u_sram          A_CLK  1.028 ns  offset  0.465 ns
     u_seq.u_context.u_sram             A_CLK  1.066 ns  offset  0.427 ns
     offset mean 0.438 ns, 0.405 to 0.477

   == shift, slow corner, pic_final with 13_final_slow.spef
   worst setup 17.208 ns (total 0.000), worst hold 0.201 ns (total 0.000)
   setup, 10 worst endpoints
       17.208  u_ring.g_entry[1].data0[22]$_DFF_P_/SCD
       18.731  u_apb.u_core_sync.stage[0]$_DFF_P_/SCD
       18.876  scan_lockup_4_1/D
       19.252  u_apb.apb_state[1]$_DFFE_PN0P_/SCE
       19.254  u_apb.block_history[1]$_DFF_PN0_/SCE
       19.254  u_apb.block_history[0]$_DFF_PN0_/SCE
       19.254  u_apb.lost$_DFFE_PN0P_/SCE
       19.259  u_apb.apb_state[0]$_DFFE_PN0P_/SCE
       19.382  scan_lockup_4_0/D
       19.397  u_apb.u_prdata_gate.u_cell/SCE
   hold at SRAM inputs, worst 3 per macro (pins under 0.1 ns)
     u_cancel.u_decisions.u_sram           0  A_DIN[2]   0.585  A_DIN[5]   0.586  A_DIN[14]  0.590
     u_detect.u_fingers.u_sram             0  A_DIN[27]  0.360  A_DIN[26]  0.361  A_DIN[16]  0.363
     u_ring.u_ring0_even.u_sram            0  A_DIN[2]   0.283  A_DIN[41]  0.290  A_DIN[53]  0.296
     u_ring.u_ring0_odd.u_sram             0  A_DIN[14]  0.229  A_DIN[2]   0.232  A_DIN[26]  0.232
     u_ring.u_ring1_even.u_sram            0  A_DIN[37]  0.411  A_DIN[7]   0.412  A_DIN[21]  0.412
     u_ring.u_ring1_odd.u_sram             0  A_DIN[63]  0.368  A_ADDR[1]  0.399  A_ADDR[0]  0.420
     u_seq.u_context.u_sram                0  A_DIN[15]  0.436  A_DIN[22]  0.437  A_DIN[62]  0.439
   hold, 10 worst endpoints that are no SRAM input
        0.201  ing_data1[55]$_DFF_P_/D
        0.218  ing_data1[52]$_DFF_P_/D
        0.235  ing_data1[57]$_DFF_P_/D
        0.242  u_apb.bus_wdata[18]$_DFF_P_/D
        0.247  u_apb.bus_wdata[2]$_DFF_P_/D
        0.250  u_apb.bus_wdata[10]$_DFF_P_/D
        0.251  ing_data1[54]$_DFF_P_/D
        0.253  ing_data1[51]$_DFF_P_/D
        0.254  u_apb.bus_wdata[29]$_DFF_P_/D
        0.254  u_cancel.g_engine[1].g_respread[2].symbol[5]$_DFF_P_/SCD

   == shift, fast corner, pic_final with 13_final_fast.spef
   worst setup 18.667 ns (total 0.000), worst hold 0.042 ns (total 0.000)
   hold at SRAM inputs, worst 3 per macro (pins under 0.1 ns)
     u_cancel.u_decisions.u_sram           0  A_WEN      0.243  A_REN      0.248  A_DIN[2]   0.249
     u_detect.u_fingers.u_sram             0  A_DIN[16]  0.139  A_DIN[11]  0.140  A_DIN[18]  0.141
     u_ring.u_ring0_even.u_sram           16  A_DIN[2]   0.092  A_DIN[41]  0.093  A_DIN[53]  0.095
     u_ring.u_ring0_odd.u_sram             0  A_DIN[14]  0.100  A_DIN[58]  0.101  A_DIN[2]   0.101
     u_ring.u_ring1_even.u_sram            0  A_DIN[21]  0.168  A_DIN[37]  0.168  A_DIN[7]   0.169
     u_ring.u_ring1_odd.u_sram             0  A_DIN[63]  0.123  A_DIN[0]   0.145  A_ADDR[1]  0.165
     u_seq.u_context.u_sram                0  A_DIN[62]  0.170  A_DIN[22]  0.170  A_WEN      0.172
   hold, 10 worst endpoints that are no SRAM input
        0.042  ing_data0[54]$_DFF_P_/D
        0.044  ing_data1[55]$_DFF_P_/D
        0.050  ing_data1[52]$_DFF_P_/D
        0.053  ing_data1[59]$_DFF_P_/D
        0.057  ing_data1[57]$_DFF_P_/D
        0.064  ing_data1[54]$_DFF_P_/D
        0.066  ing_data1[51]$_DFF_P_/D
        0.068  ing_data1[61]$_DFF_P_/D
        0.070  ing_data1[53]$_DFF_P_/D
        0.072  ing_data0[51]$_DFF_P_/D

The project's checks
--------------------

After the sign-off command, ``make signoff`` ran the view check and the project's own checks
on the final database (netlist written from build/flow/pic_final.odb, slow-corner SPEF of the
views). Every check passed and rejected its bad inputs except the power ratios, where idle
misses its limit by 0.4 points (runs/power_ratios.rst):

.. code-block:: text

   PASS  check-gating
     GATING PASS 10941 of 11359 flip-flops behind clock gates, 96.3% (target at least 85%), build/flow/1_synth.v
     GATING PASS 10941 of 11359 flip-flops behind clock gates, 96.3% (target at least 85%), build/checks/pic_final.v
   PASS  check-gating-bad
     GATING FAIL 8 of 10 flip-flops behind clock gates, 80.0% (target at least 85%), tests/cases/gating_bad/netlist.v
   PASS  check-xprop-netlist
     XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, netlist build/flow/1_synth.v
     XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, netlist build/checks/pic_final.v
   PASS  check-xprop-bad
     XCHECK FAIL 318 of 933 samples of soft_valid, apb_pready, apb_pslverr, irq unknown after reset, netlist build/checks/xprop/bad/dropped_reset.v
   PASS  check-xprop-rtl
     XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, RTL of rtl/files.f
   PASS  check-scan
     SCAN PASS 6 chains, 11359 flops, lengths 1893 to 1894, 2 lockup latches, apb_pclk skews 0,10,-10 ns
   PASS  check-scan-bad
     SCAN FAIL 1 problem in 6 chains of build/checks/scan/skip_flop/skip-flop.v
     SCAN FAIL 1 problem in 6 chains of build/checks/scan/bypass_lockup/bypass-lockup.v
   FAIL  check-power
     POWER FAIL idle 15.4% of workload at slow (8.25 of 53.54 mW, limit 15%), typical 15.8%
     POWER PASS users10 37.4% of workload at slow (20.04 of 53.54 mW, limit 40%), typical 37.6%
   PASS  check-power-bad
     POWER FAIL idle 100.0% of workload at slow (53.54 of 53.54 mW, limit 15%)
     POWER FAIL too few pins annotated from the simulation (idle 50.3%, workload 50.3%, need 95%); does build/checks/pic_final.v come from build/flow/pic_final.odb?
   VIEWS PASS (0 failed)
   PASS every bad view was rejected
   check_floorplan: floorplan and scan targets met
   check_sram_pins: PASS, 1778 input pins on 7 macros come from flops without asynchronous reset or from ties

Views
-----

The views that ``make signoff`` built in this run came from the view scripts of 3c64e22. The
hand-off set under views/ was built by ``make views`` with the scripts of 1cf9201, which leave
the clock ports without a driving cell in the hand-off SDC and state the shift skew in the
scan chain list, from a final database that is byte-identical to this run's (the same
pic_final.odb, .def and .v, built from the same 11_fill.odb by the ECO of 3c64e22 on 8
threads). ``make check-views`` and ``make check-views-bad`` passed on them. The figures of
runs/sram_pin_registers.rst, runs/apb_chain.rst, runs/cell_breakdown.rst and the endpoint
tables above were measured on that identical database.

Not run
-------

The power ratios of runs/power_ratios.rst rest on zero-delay activity. No simulation with
delays was run for them.
