Repair margins, scan-enable tree and endpoint slack
===================================================

The databases are those of commit 2751092's flow (7_placed to pic_final, the back end of
runs/signoff_fixes.rst). Every figure below, up to the section on the final run
signoff_release, was measured on a copy of them with scripts/slack_compare.tcl and
scripts/endpoint_report.tcl (4 threads), which take the build folder from ``FLOW_BUILD``. Setup is timed at the slow corner with constraints/pic_func.sdc as
flow/final.tcl reads it (``scan_en`` held), so the columns differ only in netlist and parasitics.
The placed column has ideal clocks. Fill and final are extracted, with the slow corner's 1.12
capacitance scale.

Estimate against extraction
---------------------------

For the twenty worst endpoints of the final database the tree stage's placement estimate
reads 0.391 ns more slack than extraction on average (0.163 to 0.489 ns), after the repairs of
global route and the ECO. The global route's estimate reads 0.284 ns less than the tree stage on
average and up to 0.672 ns less, but it is not closer to extraction, because it is wrong in both
directions:

* Short nets (up to 200 um) get 1.70 times their half-perimeter from the global route, where
  the detailed route needs 1.14 times. The router's lengths are whole GCells of the Metal2 and
  Metal3 capacity left by ``GROUTE_ADJUST_METAL2`` 0.65 and ``GROUTE_ADJUST_METAL3`` 0.5, so
  the cuts cost at most the 14% that survives detailed routing, and the rest is quantization.
  The estimate puts 38% more capacitance on these nets than placement and 21% more than
  extraction. The data paths are chains of such nets, so their arrival grows by 0.386 ns.
* Long nets run 55% on Metal5, where set_layer_rc gives 0.086 fF/um against 0.206 fF/um
  extracted. The estimate puts half the extracted capacitance on them, so paths through them
  (``u_lane.held_q[*]``) read 0.4 ns too good at global route.

The placement estimate is short on capacitance and resistance per um alike. Extraction at
slow gives 0.198 fF/um and 2.30 ohm/um per routed um (4.7 ohm/um on short nets, where pin vias
dominate, and 0.89 ohm/um on long ones) against set_wire_rc's 0.173 fF/um and 2.07 ohm/um.
Routed length is 1.03 times the placement estimate's length.

==========================================  ===========  ==============  ==============
sums over the 138 data-path nets            placement    global route    extracted, slow
==========================================  ===========  ==============  ==============
length (HPWL 10,996 um)                     11,294 um    14,134 um       11,661 um
wire capacitance                            1,954.6 fF   1,736.1 fF      2,302.9 fF
capacitance per um                          0.173 fF     0.123 fF        0.198 fF
resistance per um                           2.07 ohm     1.24 ohm        2.30 ohm
==========================================  ===========  ==============  ==============

==========================================  ========  ========  ========  ========  ========  ========
endpoint (slack in ns)                      placed    cts       cts, new  groute    fill      final
==========================================  ========  ========  ========  ========  ========  ========
u_fht.g_stage[0].in_q[10]                   0.871     0.424     0.024     0.055     0.100     0.093
u_lane.held_q[58]                           0.299     0.616     0.015     0.570     0.159     0.159
soft_data[10]                               0.485     0.380     0.078     0.467     0.164     0.166
u_cancel.g_engine[0].total_reg[23]          0.940     0.717     0.303     0.057     0.278     0.269
u_lane.sign_i[2]                            0.135     0.441     -0.117    0.797     0.267     0.278
u_cancel.g_engine[0].total_reg[22]          0.993     0.772     0.368     0.100     0.353     0.343
mean of 20, final minus this column         -0.450    -0.391    +0.067    -0.107    -0.005
==========================================  ========  ========  ========  ========  ========  ========

The column "cts, new" is 8_cts.odb on placement estimates with
``set_wire_rc -signal -resistance 2.4e-3 -capacitance 2.04e-4`` (extraction at slow, per
estimated um). Against it, final slack differs by -0.081 to +0.395 ns, mean +0.067 ns.

Applied from commit 7eb46af: the signal wire RC above is set after the platform's setRC.tcl in
``set_parasitic_estimates``, and the tree stage repairs with a setup margin of 0.15 ns instead of
0.4 ns (the worst shortfall of -0.081 ns and some room for endpoints
outside this sample). With the present RC, 0.4 ns only covers the mean. The Metal5 capacitance of
set_layer_rc is raised to 0.2 fF/um in the same commit, so that the global route's repair sees
long nets as extraction does. The hold margin stays at 0.1 ns at both stages. Hold was not compared across
stages, and the final fast corner has 0.040 ns left at ``ing_data0[49]`` and 0.081 ns at an
SRAM input, so the margin is already mostly spent.

Result of the new settings
--------------------------

Two whole builds from clean checkouts ran side by side on 8 threads each, with the same RTL,
floorplan, pin-register packing and shift constraints: commit eb20990 with the platform's wire
RC and a 0.4 ns tree margin, and commit 7eb46af with the settings above. The figures are the
stage logs' (slow corner unless named):

===============================================  ================  ================
figure                                           eb20990           7eb46af
===============================================  ================  ================
global route, worst setup before its repair      -0.70 ns (45)     -0.35 ns (12)
global route, worst setup after its repair       0.00 ns           -0.06 ns
routed and extracted, before the ECO, setup      -0.013 ns         +0.128 ns
routed and extracted, before the ECO, hold fast  +0.016 ns         -0.013 ns
setup repair buffers in the ECO                  16                2
hold buffers, tree stage / ECO / ECO shift       1,255 / 270 / 80  1,434 / 367 / 82
final, setup slow / hold fast                    +0.032 / +0.061   +0.162 / +0.038
===============================================  ================  ================

With the extracted wire RC the routed block reaches extraction with setup met, and the ECO
has next to no setup repair left. The cost is 278 more hold cells, mostly at the tree stage. Their
cause was not analysed. The
signed-off run (runs/signoff_closure.rst) is built with the settings of 7eb46af and the ECO
fix of 3c64e22, whose stages before the ECO are those of 7eb46af.

Scan-enable tree
----------------

The flow times ``scan_en`` at the core clock with half a period of input budget, where the shift
mode allows 24 ns. The tree in pic_final has 2,313 buffers on 11,510 sinks, 12 levels deep,
2,115 of them sg13g2_buf_4 because the tree stage sizes every tree cell up to 4. The placement
repair built 2,252 buffers (1,855 of size 1). repair_design on 6_stitch.odb with ``scan_en``
false-pathed builds the same tree (2,252 buffers, 18,879 um2), so it is sized for slew and
fanout alone, and timing it at the core clock costs 61 buffers and 17,240 um2 (0.9% of the
cell area of 1,955,139 um2). Dynamic power is zero in function mode, since ``scan_en`` is
constant there. Power is OpenSTA's figure for those instances with each corner's extracted
parasitics. The shift
figures assume two transitions of ``scan_en`` per pattern of 1,895 cycles at 25 MHz.

==========================  ===============  ================
tree                        7_placed         pic_final
==========================  ===============  ================
buffers                     2,252            2,313
area                        18,937 um2       36,119 um2
leakage, func, typical      0.37 uW          0.99 uW
leakage, func, slow         1.87 uW          5.30 uW (5% of the block's 99 uW)
total, shift, slow          3.33 uW          6.69 uW
total, shift, typical                        3.98 uW
==========================  ===============  ================

The 7_placed figures rest on placement estimates. The SRAMs use their typical views at typical.

These figures settled the question for release 1.1: the flow of commit 54e3495 gives ``scan_en``
three core periods, about its shift budget, and no longer sizes its tree up, so the tree stays
the one that placement builds for slew and fanout (13,570 um2 in run signoff_1_1,
runs/tree_balance.rst).

Endpoints and the early SRAM branch
-----------------------------------

scripts/endpoint_report.tcl loads one corner and one mode per session. Hold at fast in the
functional mode, with the three worst SRAM inputs of each macro and the number under 0.1 ns:

===========================  ========  ============================================
macro                        < 0.1 ns  worst inputs (ns)
===========================  ========  ============================================
u_cancel.u_decisions         2         A_DIN[19] 0.095, A_DIN[21] 0.098, A_DIN[25] 0.101
u_detect.u_fingers           0         A_DIN[9] 0.106, A_DIN[20] 0.109, A_DIN[25] 0.110
u_ring.u_ring0_even          1         A_DIN[26] 0.081, A_DIN[15] 0.104, A_DIN[4] 0.106
u_ring.u_ring0_odd           1         A_DIN[46] 0.099, A_DIN[39] 0.104, A_DIN[0] 0.106
u_ring.u_ring1_even          0         A_DIN[52] 0.115, A_DIN[50] 0.117, A_DIN[53] 0.117
u_ring.u_ring1_odd           0         A_DIN[1] 0.155, A_DIN[2] 0.190, A_DIN[0] 0.197
u_seq.u_context              0         A_DIN[34] 0.100, A_DIN[4] 0.101, A_DIN[33] 0.102
===========================  ========  ============================================

Other hold endpoints at fast start at ``ing_data0[49]/D`` 0.040 ns, ``u_lane.joined_data[17]/SCD``
0.074 ns and ``u_apb.bus_wdata[22]/D`` 0.083 ns. Setup at slow starts at
``u_fht.g_stage[0].in_q[10]/D`` 0.093 ns. In the shift mode at slow, setup is 17.124 ns and hold
0.144 ns (``u_apb.request/SCE``).

In the shift mode at fast this session reads hold -0.109 ns (total -2.977 ns) at
``apb_prdata[3]/D`` and ``u_apb.command_wdata[*]/D``, paths between the two clocks, where the
sign-off run of runs/signoff_fixes.rst reported +0.040 ns. The session read
constraints/pic_shift.sdc of commit eb20990, which adds 0.20 ns of skew between ``clk`` and
``apb_pclk`` (0.25 ns hold uncertainty between them, against 0.05 ns before), so these paths
lose 0.20 ns against that run. A separate session on the same database with the same
constraints read -0.101 ns from ``apb_pclk`` to ``clk`` (45 endpoints) and -0.109 ns from
``clk`` to ``apb_pclk`` (136 endpoints) at fast. The ECO's shift-mode repair reads the same
file, so a database built from that commit is repaired against the skew.

The SRAM clock pins lead the mean register clock (latest rising arrival over the 11,263
sg13g2 flops with reset, as flow/cts.tcl measures it) by:

========  ===============  =========================  ==========
corner    registers        SRAM pins                  offset
========  ===============  =========================  ==========
slow      3.511 ns mean    2.422 to 2.621 ns          0.985 ns mean (0.890 to 1.089)
fast      1.499 ns mean    1.029 to 1.114 ns          0.421 ns mean (0.384 to 0.469)
========  ===============  =========================  ==========

The offset scales with the tree's delay (0.43 of its slow value, as is the register latency), so
the 1.0 ns set at slow leaves about 0.42 ns at fast.

Final run signoff_release
-------------------------

Run signoff_release (commit c576473, runs/signoff_release.rst) keeps the wire RC and the repair
margins of 7eb46af. Its clock tree has sg13g2_buf_4 at the root and in its 131 latency-balancing delay buffers, and
its ECO moves six port registers to other clock nets of their branches, four of them behind new
buffers, before the setup and hold repair. The slack lines of its ECO (12_eco.log) and final
(13_final.log) stages:

.. code-block:: text

   routed slow: setup 0.215 ns (total 0.000), hold -0.039 ns
   routed fast: setup 2.296 ns (total 0.000), hold -0.085 ns
   eco: shift hold -0.334 ns before its repair
   eco: shift hold 0.101 ns after its repair
   after the eco, shift constraints, estimated on changed nets slow: setup 17.244 ns (total 0.000), hold 0.461 ns
   after the eco, shift constraints, estimated on changed nets fast: setup 18.644 ns (total 0.000), hold 0.101 ns
   func slow: setup 0.356 ns (total 0.000), hold 0.181 ns (total 0.000)
   func fast: setup 2.775 ns (total 0.000), hold 0.060 ns (total 0.000)

The ECO found no setup violation and inserted 344 hold buffers in the functional mode and 87 in
the shift mode. The sign-off slack check of the run reads the same worst slacks, and +1.928 ns
setup and +0.095 ns hold at the typical corner. scripts/endpoint_report.tcl on its final database (pic_final.odb with
13_final_slow.spef and 13_final_fast.spef, 4 threads) gives hold at fast in the functional mode,
with the three worst SRAM inputs of each macro and the number under 0.1 ns:

===========================  ========  ============================================
macro                        < 0.1 ns  worst inputs (ns)
===========================  ========  ============================================
u_cancel.u_decisions         0         A_REN 0.140, A_WEN 0.143, A_MEN 0.151
u_detect.u_fingers           0         A_DIN[11] 0.120, A_DIN[15] 0.120, A_DIN[5] 0.122
u_ring.u_ring0_even          0         A_DIN[49] 0.157, A_DIN[31] 0.158, A_DIN[22] 0.160
u_ring.u_ring0_odd           0         A_DIN[32] 0.102, A_DIN[37] 0.102, A_DIN[34] 0.103
u_ring.u_ring1_even          0         A_DIN[0] 0.191, A_WEN 0.234, A_REN 0.240
u_ring.u_ring1_odd           0         A_WEN 0.193, A_REN 0.197, A_MEN 0.208
u_seq.u_context              0         A_REN 0.123, A_WEN 0.132, A_MEN 0.134
===========================  ========  ============================================

Other hold endpoints at fast start at ``u_apb.overrun_count[4]/SCD`` 0.060 ns,
``u_cancel.dec_pin_wdata[25]/D`` 0.090 ns and ``dec_rd_data[23]/SCD`` 0.095 ns, and the ten
worst lie between 0.060 and 0.099 ns. At slow the worst hold is 0.181 ns at the same SCD pin, and the worst SRAM input
0.313 ns (``u_ring0_odd`` A_DIN[32]). Setup at slow starts at ``rmw_wr_data[72]/D`` 0.356 ns,
``u_out.u_output_gate.u_cell/GATE`` 0.409 ns and ``u_cancel.g_engine[0].total_reg[59]/D``
0.458 ns. In the shift mode setup is 17.234 ns at slow (``u_ring.g_entry[1].data0[22]/SCD``) and
18.641 ns at fast, and hold is the same as in the functional mode at both corners, 0.181 ns at
slow and 0.060 ns at fast.

The SRAM clock pins lead the mean register clock (latest rising arrival over the 11,263 sg13g2
flops with reset) by:

========  ===============================  =========================  ===============================
corner    registers                        SRAM pins                  offset
========  ===============================  =========================  ===============================
slow      3.887 ns mean (3.249 to 4.731)   2.733 to 2.979 ns          1.049 ns mean (0.909 to 1.154)
fast      1.588 ns mean (1.338 to 1.907)   1.122 to 1.209 ns          0.427 ns mean (0.379 to 0.465)
========  ===============================  =========================  ===============================

The tree stage measured 0.892 to 1.047 ns at slow on placement parasitics. On the extracted
database the register mean arrives earlier (3.887 ns against 4.011 ns) and the SRAM pins earlier
still (2.733 to 2.979 ns against 2.964 to 3.057 ns), so the offsets are wider. The cause of the
difference was not analysed. The smallest offset at fast, 0.379 ns at ``u_ring0_odd``, covers the
0.33 ns that the SRAM hold tables ask for there.
