Release 1.3 ECO in the work tree (eco_1_3)
==========================================

The ECO of release 1.3 ran on release 1.2's final database, rebuilt in this work tree by
``make flow-final NUM_THREADS=8`` of commit 46850ab's flow. That build repeated release 1.2's
pic_final.odb (SHA-256 123cdf21...) and GDS (f90af594...) byte for byte. The patched RTL was
synthesized by release 1.2's synthesis script into build/eco/flow/1_synth.v (46,073 cells against
45,851), and the stage scripts of eco/ ran at 8 threads.

Changed cones
-------------

eco/cones.py compared the fan-in cones of every register, clock-gate enable, SRAM pin and port
in the two netlists:

.. code-block:: text

   endpoints: 36413 in the old netlist, 36428 in the new
   structurally different: 2806, proved equal: 2784, changed: 22, new: 15
   changed by module: top 2, u_apb 2, u_out 26, u_ring 4, u_seq 3
   new cone: 298 gates, 204 not found in the old netlist, 376 to add after the cofactors of late ports

The 22 changed endpoints are the queue's count and tail, its seven slot-gate enables and the
output gate's enable, ``soft_valid`` and ``ev_dropped``, the four ring write-enable pin
registers and bits 0 and 1 of ``u_apb.core_rdata`` (the ID). The new registers are
``u_out.older[3:0]`` and ``u_seq.discard``. The first build of the plain cone reached the
``soft_ready`` input through 19 gates to the queue pointers and missed setup by 0.40 ns after
routing, so each cone that reads a data port is built twice, with the port at 0 and at 1, and
joined by a mux on the port. That takes the cone from 208 to 381 cells (376 gates and 5
registers), and the sign-off equiv check proves the result against the patched netlist.

Stage
-----

=====================================  ===========================================================
figure (sign-off frozen check)         value
=====================================  ===========================================================
cells added                            421 (376 patch gates, 5 registers, 40 repair buffers);
                                       the route's antenna repair adds 6 diodes, which the
                                       frozen check does not count
cells removed                          78 (gates that drove only the old cones, and 2 hold and
                                       7 placement buffers on them)
cells resized                          2 (a nor3 and the ``pn_realign`` register, by the repair)
cells moved                            0
nets rerouted                          6,015 (557 taken up by the stage, the rest changed by
                                       the router's repair of the minimum-step rule)
=====================================  ===========================================================

Every added, removed and resized cell changes the base layers (Activ to Metal1) where it
stands, with the fill placed again around it. A metal-only version of the same change would
have needed these spare cells, from the patch's cone: 80 nand2, 74 nor2, 60 inv, 32 a21oi, 30
o21ai, 19 mux2, 19 nand3, 12 xnor2, 10 nor3, 8 nor4, 7 nand2b, 7 nor2b, 6 a22oi, 4 nand4, 2
a221oi, 2 nand3b, one each of and2, or2, or3 and xor2, and 5 scan flip-flops with reset (381),
with about 40 buffers and 5 antenna diodes on top. The plain cone without the port cofactors
would need 208.

runs/eco_cells_1_3.png (``make eco-pictures PICTURES_RUN=eco_1_3``, eco/eco_picture.py) marks
where the cells were added, removed and resized, found by comparing the two final databases by
instance name: the queue logic and the ``older`` registers beside ``u_out`` and the fingers
SRAM (x 2,490 to 2,540 um), the window cut and ``discard`` in ``u_seq`` in the middle of the
core, and the gating of the ring's write enables near the ring SRAMs' write-enable registers. runs/layout_1_3.png and runs/density_1_3.png are the
layout and density pictures of the same database.

The new registers hang on the ungated ``clk`` leaf nearest to them that has room under the
fanout limit. The four ``older`` bits sit 107 to 162 um from the nearest register on their
leaf, which now drives 7 of 8 loads. They were stitched into chain 0 (now 1,898 flip-flops) and
``discard`` into chain 2 (1,894).

The detailed route sources eco/route_rules.tcl, a minimum-step rule that keeps the router from
the Metal2 staircase behind release 1.2's notch (runs/minstep_rule.rst). With the rule left in
the database, the sign-off routing check read it as well and failed on four staircases of
release 1.2's wires that this stage does not route, away from any corner:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 618 s
           fail rules/Min_Step/Metal2: 2 in .../routing/violations.txt: rec_data[29] at 2812.423 129.968 um, ...
           fail rules/Min_Step/Metal3: 2 in .../routing/violations.txt: net14083 at 1536.580 624.223 um, ...

The stage now takes the rule out of the technology after its last detailed route, so that the
database keeps the platform's technology. The route run again with that change gave the same
DEF, netlist and GDS byte for byte (GDS SHA-256 55ae9665...), and its database passed the
routing check.

Sign-off
--------

``signoff run`` with signoff/pic_eco.toml's settings on the final database (a copy of the file
pointing at the work tree's build folder), all checks but drc and record:

.. code-block:: text

   SIGNOFF PARTIAL pic_eco (not signed off): 30 passed; not applicable: levels, faults; not run: drc, record

The drc check ran on the byte-identical GDS of the route before that change, in a run that
passed 29 checks and failed only routing, as above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3126 s

==============================================  ======================  ======================
figure (sign-off, slow corner unless named)     release 1.2             release 1.3 (ECO)
==============================================  ======================  ======================
func setup slow / typical / fast                +0.421 / +2.023 /       +0.048 / +1.705 /
                                                +2.821 ns               +2.642 ns
func hold slow / typical / fast                 +0.163 / +0.091 /       +0.166 / +0.093 /
                                                +0.052 ns               +0.027 ns
shift setup slow                                +14.123 ns              +14.091 ns
port skew ``clk`` / ``apb_pclk``                0.231 / 0.175 ns        0.284 / 0.176 ns
clock skew (``clock_skew_ns``)                  0.703 ns                0.706 ns
clock slew                                      119.9 ps                119.8 ps
placed cells                                    58,837                  59,186
cell area (``cell_area_um2``)                   1,194,686 um2           1,198,039 um2
power (sign-off, typical)                       40.45 mW                40.52 mW
static drop                                     0.45 mV                 0.45 mV
coverage, lines / branches                      99.4% / 98.0%           99.4% / 98.4%
mutants, all / control                          30 of 30 / 20 of 20     100% / 100%
==============================================  ======================  ======================

Coverage of release 1.3 counts the five new runs, which signoff/pic_eco.toml gives as an extra
bench because the bench check takes twelve runs at most. The design's own twelve runs alone
reach 99.1% of lines and 97.3% of branches, the figure that a release run holds to 90%.

The worst setup path at slow is an old one, ``soft_ready`` to the output register, whose input
buffer (sg13g2_buf_1) now also drives the 19 mux selects of the port cofactors. The repair's
upsizing of that buffer was undone, because the wider cell would overlap its neighbour and the
ECO moves no start cell. The worst fast hold is at ``u_out.older[2]``, whose registers were
repaired to a 0.1 ns margin through a hold uncertainty on their clock pins that restates the
SDC's 0.05 ns.

Project checks
--------------

``make eco-project-checks`` and ``make eco-check-views`` on the same netlist and views (the
bench, cases and RTL of the patched copy):

.. code-block:: text

   GATING PASS 10941 of 11364 flip-flops behind clock gates, 96.3% (target at least 85%)
   XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001
   SCAN PASS 6 chains, 11364 flops, lengths 1893 to 1898, 2 lockup latches, apb_pclk skews 0,10,-10 ns
   POWER PASS idle 11.5% of workload at slow (5.16 of 44.93 mW, limit 15%), typical 11.7%
   POWER PASS users10 34.6% of workload at slow (15.56 of 44.93 mW, limit 40%), typical 34.8%
   check_sram_pins: PASS, 1778 input pins on 7 macros come from flops without asynchronous reset or from ties
   VIEWS PASS (0 failed)

Each bad-input target rejected its input. The power ratios rest on zero-delay activity of the
patched bench and are estimates.

The ``VIEWS PASS`` above is not a check of this database: the views' make inherited VIEWS_DB
from the main make, so ``make eco-check-views`` compared the ECO's views with release 1.2's
database (its command line reads ``--db build/flow/pic_final.odb``). The same fault made a
later build of the views by make (``make eco-views`` into a separate folder at 4 threads)
trace release 1.2's chains, and its chain description stopped on chain 0 (1,894 flops traced,
1,898 stitched). Commit 45632f8 names the ECO's database and GDS on the views' command line.
With it, ``make eco-views`` and ``make eco-check-views`` from that build (whose
pic_final.odb is the same file as this run's) gave the ten committed text views byte for byte
and passed against the ECO's own database:

.. code-block:: text

   PASS scan description: 8 DEF chains in 6 scan chains of 1898, 1893, 1894, 1893, 1893, 1893 flops, 2 lockup latches, every cell in the netlist
   PASS liberty func slow clock to output max, model without derates: against flat timing without OCV; 106 ports, worst slack difference +0.8 ps at soft_data[44] (3.647 ns model, 3.646 ns flat), tolerance 20 ps
   VIEWS PASS (0 failed)
   PASS every bad view was rejected

Not done in this run
--------------------

* The database was built by the stage scripts run by hand in separate folders of the build
  (the route stage into build/eco/flow_rules2), not by one ``make signoff`` from a clean
  checkout (the clean run of release 1.3 did that, runs/release_1_3.rst). Its files were then
  copied into build/eco/flow, and
  ``signoff run signoff/pic_eco.toml --record`` with every check but drc passed 30 checks
  there and wrote runs/signoff.csv's ``pic_eco`` rows, the same figures as above. The clean
  run is release 1.3's.
* ``signoff run signoff/pic_eco.toml --release`` was not part of this run; it ran later on the
  same database and passed (runs/release_1_3.rst).
* One antenna diode of release 1.2 (``ANTENNA_31``) lost its net when the sweep removed the
  logic that it served, and stays placed with its pin on no net. LVS passed with it.
* The 20 compare points of the ``rtl`` check that rest on random cycles, the zero-delay power
  activity, and DRC and LVS with the SRAMs as black boxes and no density check stand as in
  release 1.2.
