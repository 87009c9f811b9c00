Undecided points of the RTL comparison (equiv_points)
=====================================================

The sign-off command's ``rtl`` check of run signoff_release (commit c576473) proved the final
netlist equal to the RTL at all but 20 compare points. Its report.json and points.txt read:

.. code-block:: text

   registers: 11387 of 11407 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 20 of 36103 compare points rest on 20000 random cycles
         (u_fht.g_stage[0].in_i[10], u_fht.g_stage[0].in_i[11], u_fht.g_stage[0].in_i[2] and 17 more)
   undecided registers u_fht.g_stage[0].in_i[2]
   ...
   undecided registers u_fht.g_stage[0].in_q[11]

The 20 points are bits 2 to 11 of ``wc_i`` and ``wc_q``, the lane's Walsh-chip register
(rtl/pic_lane.sv). Synthesis names each flop after the net that it drives, which here is the
transform's first-stage input, so the netlist calls them ``u_fht.g_stage[0].in_i`` and
``in_q``. Their next state is ``chip_i`` (or ``chip_q``), the sum of eight 9-bit terms and the
4-bit count of negated terms. Each cone reads the 64 bits of ``held_i`` and ``held_q`` and the
eight sign bits ``held_sign_i`` and ``held_sign_q``. It holds no multiplier and no undefined
value, and the registers are neither retimed nor merged. Bits 0 and 1 of both registers prove.

Cause
-----

Both the flow's synthesis and the check's own reading of the RTL merge each sum into one
multi-operand adder (Yosys ``alumacc``, a ``$macc_v2`` with nine addends and the same widths)
and map it to a carry-save tree. How the tree packs a column's bits into full adders follows the
order in which the nets' names were created in that Yosys session. The flow's reader, which
flattens on elaboration, and the check's reader, which keeps the hierarchy, leave
``term_list_i`` and ``negate_count_i`` in opposite orders. The two trees then group the bits
differently, and from bit 2 up the outputs are built from different intermediate sums. They
compute the same sum, but the check's SAT calls stop at 3,000 conflicts before they close.

The cause was found on the cone alone. ``make equiv-points`` (scripts/equiv_points.py, outside
CI) cuts it from both sides. It elaborates rtl/files.f with ``read_slang --keep-hierarchy``, as
the check's reader does, and flattens and synthesizes it without ABC. The netlist is read with the
slow Liberty's cell functions. The netlist flops of ``u_lane.wc_i`` and ``u_lane.wc_q`` are found
through the names that the RTL gives to the registers' outputs, which include
``u_fht.g_stage[0].in_i``. Both cones are cut at registers, and a miter with one output per
register bit takes the 136 register outputs that both cones read as shared inputs. Each output is
then passed on its own to the first steps of the check's ABC command, with a SAT limit set by
``EQUIV_POINTS_CONFLICTS`` (10,000,000 unless given):

.. code-block:: text

   yosys-abc -q '&r miter.aig; &cone -O BIT; &st; &fraig -x -C 3000; &sat -v -z -C LIMIT; &w rest.aig'

At the check's limit (``make equiv-points EQUIV_POINTS_CONFLICTS=3000``) the target leaves open
exactly the 20 points of the check. The other netlists in the table were built by copies of
flow/synth.tcl, with the settings that flow/flow.mk exports, into build/equiv_points, and passed
to the same target as ``SYNTH_NETLIST``. The unchanged copy rebuilt 1_synth.v byte for byte.

==============================================================================  ====================
netlist compared with the RTL at 3,000 conflicts                                undecided of 24 bits
==============================================================================  ====================
1_synth.v of signoff_release and release 1.2 (SHA-256 a7ce055e...)              20 (the same 20)
synthesis of the RTL with ``negate_count_*`` declared ahead of ``term_list_*``  0
synthesis with ``synth -noalumacc``                                             20
synthesis with ``read_slang --keep-hierarchy``                                  0
==============================================================================  ====================

Moving only the two declarations in a copy of rtl/pic_lane.sv, with no change of logic, makes
every point prove against the unchanged RTL. Three comparisons first listed here (the flow
netlist before ``dfflibmap`` and ABC, the two sums cut at their terms and count, and the check's
design with its addends in the flow's order) rested on a cut of the cone that the repository
does not hold, and they are withdrawn.

``make equiv-points-bad`` runs the same proof on a copy of the netlist cone in which the first XOR
gate by name (``_38398_``, an sg13g2_xnor2_1) is made an sg13g2_xor2_1, and passes only when a bit
fails. It fails on ``wc_i[1]``, so the cut and the miter do detect a difference. The first cut had
given counterexamples on seven bits with another gate inverted.

The 20 points are equal. ``make equiv-points`` on 1_synth.v of release 1.2 ended as below in
82 s on one core, 27 s of it for reading both sides and building the miter:

.. code-block:: text

   RTL cone: 855 gates, 136 inputs
   netlist cone: 917 cells, 136 inputs, 0 of them outside the RTL cone
   miter of 24 register bits, 136 shared inputs, built in 27 s
     u_lane.wc_i[8]       proved          142,710 conflicts      5.9 s
   EQUIV-POINTS PASS 24 of 24 bits proved at a limit of 10,000,000 conflicts

=================================  ======  ===================================  ===============
bits of ``wc_i`` and ``wc_q``      proved  conflicts of the SAT call            time per bit
=================================  ======  ===================================  ===============
0 and 1                            4       0 (closed by ``&fraig``)             0.1 s
2 to 11                            20      8,318 to 142,710, 79,897 on average  0.4 to 5.9 s
=================================  ======  ===================================  ===============

The conflict counts repeat exactly from run to run, and the times vary with the machine's load.
These figures differ from the ones first given here, which came from another miter (18 of the 20
within 100,000 conflicts, 14,128 conflicts on average, 10 to 15 s each). In this miter 14 of the
20 prove within 100,000 conflicts. The target compares the synthesized netlist only. The sign-off
command's ``equiv`` check, in which an undecided point fails, proved the final netlist of
signoff_release equal to this 1_synth.v with ``scan_en`` at 0, so the two proofs together carry
the 20 points from the RTL to the final netlist.

Change tested
-------------

The smallest flow change found that makes them prove is to elaborate with the hierarchy kept,
as the check does. ``synth -flatten`` still flattens the design. The diff is one option on the
``read_slang`` line of flow/synth.tcl. It was first tested outside the flow, as below, and then
in the flow (section Tested in the flow). It is not applied. It was tested by
``yosys -c`` on a copy of flow/synth.tcl with the diff applied, with the settings that
flow/flow.mk exports, into a separate build folder. Without the diff the same command rebuilt
1_synth.v of signoff_release byte for byte (SHA-256 a7ce055e...).

==========================================================  ====================  ======================
figure (1_synth_stat.txt)                                   signoff_release       ``--keep-hierarchy``
==========================================================  ====================  ======================
cells                                                       45,858                47,129 (+1,271)
cell area                                                   889,501 um2           894,578 um2 (+0.57%)
flops                                                       11,359                11,359
undecided bits of the 24 (``make equiv-points``, 3,000)     20                    0
==========================================================  ====================  ======================

Flop, clock-gate and macro names and the ports are unchanged, and only the generated names of
the tie and port buffer cells differ. The option only changes how the RTL is elaborated before
it is flattened, but the names then come in another order everywhere, and other logic is built
differently too. Before ``dfflibmap`` and ABC, Yosys ``stat`` already counts 363 more generic
cells (48,139 against 47,776), and mapping turns that into the 1,271 extra cells. The change
works only while the two readers create the names in the same order, which an edit of the RTL or
a new Yosys can undo. ``synth -noalumacc`` does not help and comes to 928,834 um2 (+4.4%).

Not run
-------

The flow past synthesis was not run on the changed netlist, so its placement, timing and power
are not known, and the area figures are synthesis figures only. The sign-off command's ``rtl``
and ``equiv`` checks were not run on it, so whether every other compare point still proves has
not been checked. Only the 24 bits of ``wc_i`` and ``wc_q`` were compared here. The bench was not
run on the changed netlist.

Tested in the flow
------------------

The option was added to flow/synth.tcl in a separate checkout, on top
of the flow of release 1.2's candidate (commit c7ebc2d, whose tree stage places the registers
on clocked ports, runs/port_skew_tree.rst). ``make build/flow/2_floorplan.odb NUM_THREADS=8``
in a separate build folder gave 47,129 cells and 894,578 um2 in 1_synth_stat.txt, the figures
above. The sign-off command's RTL comparison was then run alone on that floorplan database,
whose netlist is the synthesized one, and, as the control, on the floorplan database of release
1.1 (flat elaboration, 1_synth.v of release 1.0):

.. code-block:: text

   signoff run signoff/pic.toml --only rtl -D final_odb=FLOORPLAN.odb -j 6 --out DIR

=====================================  ==========================================================
floorplan database                     ``rtl`` check
=====================================  ==========================================================
release 1.1 (flat elaboration)         PASS, 7 of 7 items, 244 s; note: not a full proof: 20 of
                                       36103 compare points rest on 20000 random cycles
                                       (``u_fht.g_stage[0].in_i[10]``, ...)
``--keep-hierarchy``                   PASS, 6 of 6 items, 103 s; registers: 11407 of 11407
                                       registers' next states proved equal to the RTL; no
                                       random-cycle item and no such note
=====================================  ==========================================================

So the option makes every compare point prove on the synthesized netlist. The whole flow was
then started on it from a clean checkout (``make signoff SIGNOFF_ARGS=--record
NUM_THREADS=8``). Its placement differs from release 1.1's throughout, and at the tree stage
(8_cts.log) 15 registers on clocked ports of ``clk`` and 7 of ``apb_pclk`` lay more than the
stage's 0.2 ns from their mean on placement estimates, against 7 and 0 on the netlist of
release 1.1. The stage moved 18 of them, but three ``u_out.head`` registers stayed 0.394 ns late:
they sit at the far south-east corner of the ungated subtree, at about (2770, 153) um, behind
long-wire buffers, and no net of that subtree within 400 um arrives nearer the mean. A variant
of the step that also delays an earlier net of the branch by a chain of balance buffers, with a
second pass, left the same three (tree stage only, separate build folder). On extracted
parasitics registers of ordinary leaves read up to 0.05 ns earlier than on these estimates, so
those three would still be near or over the ECO's 0.35 ns, and the release's port-skew target
would be missed again. The run was stopped during detailed routing, so the final database, its
timing and the ``rtl`` check on it are not known.

Port taps with the option
-------------------------

A third build tried to keep the option and still meet the port-skew target. Its tree stage was
the flow of release 1.2 with one more step after the port-skew moves (not committed): each port
register still later than 0.1 ns after the moves, or earlier than 0.2 ns, on placement
estimates, grouped by eight within 150 um, got a tap of its own, a chain of sg13g2_buf_2 placed
beside the registers and fed from the nearest clock net of the same branch within 200 um that
arrives early enough and has fewer than eight loads. The chain was then lengthened or shortened,
re-estimated each round, until the group's mean arrival met the clock's mean. The whole flow
ran at 8 threads in a separate build folder, from synthesis to the GDS:

.. code-block:: text

   port skew before: clk, 120 port registers, mean 4.341 ns (slow, derated), worst 0.390 ns at u_out.head\[1\]$_DFFE_PN0P_, 15 over 0.20 ns
   port skew: 18 clock pins moved, 10 of them behind new buffers
   port tap 1: 7 registers at 4.550 ns (+0.208) near (2587, 166) um, fed from net13680 (2.493 ns, 23 um away) through 17 buffers
   port tap 2: 3 registers at 4.736 ns (+0.395) near (2769, 157) um, fed from clknet_leaf_29_clk (2.724 ns, 45 um away) through 15 buffers
   port skew tree stage, re-estimated: clk, 120 port registers, mean 4.341 ns (slow, derated), worst 0.157 ns at u_lane.held_q\[57\]$_SDFF_PN1_, 0 over 0.20 ns
   [INFO RSZ-0032] Inserted 699 hold buffers.
   routed slow: setup 0.306 ns (total 0.000), hold -0.089 ns
   port skew before: clk, 120 port registers, mean 4.244 ns (slow, derated), worst 0.216 ns at u_ring.pin_wdata\[8\]$_DFF_P_, 0 over 0.35 ns
   port skew: 0 clock pins moved, 0 of them behind new buffers
   [INFO RSZ-0032] Inserted 306 hold buffers.
   [INFO RSZ-0032] Inserted 112 hold buffers.
   func slow: setup 0.299 ns (total 0.000), hold 0.241 ns (total 0.000)
   func fast: setup 2.711 ns (total 0.000), hold 0.092 ns (total 0.000)

The three taps took 37 buffers. The ECO moved no port register, and the sign-off command's
``rtl`` check alone on that final database (``--only rtl -D final_odb=...``) passed with 6 of 6
items in 63 s, with no point left to random cycles. But hold repair inserted 1,117 buffers (699
at the tree stage, 306 and 112 in the ECO), against the 1,100 that release 1.1 set and the 988
of release 1.2. The option's placement needed more latency balancing before any tap (1,216
balance buffers against 837), and a first version of the step, which tapped only registers over
0.2 ns, gave 564 hold buffers at the tree stage but left seven registers behind long-wire
buffers at +0.172 ns, within the 0.15 to 0.18 ns by which such registers read later once
extracted. The other checks of the sign-off command, scripts/cell_breakdown.py (which stops on
the tap buffers, a kind of cell that it does not know) and the bench were not run on it.

Release 1.2 is therefore built without the option. The sign-off command leaves the 20 points to
random cycles as in 1.0 and 1.1, and ``make equiv-points`` proves them on the synthesized
netlist (section Cause). The three builds show that the option makes every point prove on any
netlist tried, and that with it the port-skew and hold-cell targets were met only one at a time.
The change still works only while the two readers create the names in the same order; a later
edit of the RTL or a new Yosys can bring undecided points back, and the command's note then
shows them.
