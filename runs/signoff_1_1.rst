Sign-off of release 1.1 (signoff_1_1)
=====================================

The flow of commit 54e3495 builds the clock tree balanced behind its gates, orders the scan
chains by clock gate and leaves the scan-enable tree out of timing repair (runs/tree_balance.rst).
Its flow files are unchanged through commit ec0e922, which also holds the views built from this
database. The flow was built at 8 threads in a second work tree from the synthesized netlist of
release 1.0 (the RTL and the synthesis script are unchanged, and 1_synth.v has the same 45,851
cells), and the sign-off command ran on its final database with ``-j 6 --record``:

.. code-block:: text

   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

The project's checks ran on the same database and passed, each with its bad input rejected:
``make project-checks`` (gating share, four-state on the RTL and both netlists, scan shift of the
six chains, power ratios), ``make check-views check-views-bad`` and ``make check-floorplan
check-sram-pins``, each ending with exit status 0.

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` was started at 06:49 in a fresh clone of
commit ec0e922 with an empty build folder and an empty HOME, in the environment that .ci/run
sets. By 08:51 its flow had ended, and each stage database from 7_placed.odb to 11_fill.odb and
pic_final.odb came out byte for byte as in the work tree's build (``cmp``), as did its views' netlists and
GDS, whose zero header dates now give the same sum. Its sign-off command passed, with its views
equal to the committed ones (rebuilt) and its runs/signoff.csv equal to the committed one:

.. code-block:: text

   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

The project's checks, the views' checks and the floorplan checks that ``make signoff`` runs
after it all passed (idle 11.4%, 10 users 34.6% at slow, every bad input rejected), and the run
ended with ``make exit 0 after 14860 s``. Its mutation draw caught 30 of 30 and 19 of 20 in
control logic: the mutant at ``rtl/pic_cancel.sv:258`` survived the command's own short proof
this time, where the recording run's draw had decided it equivalent; ``make mutant-proof``
proves it equivalent (runs/signoff_release.rst). Release 1.1 is this database.

``signoff run signoff/pic.toml --release -j 6`` ran on the work tree's database at commit
f5e6e60, which holds the views and the recording run's runs/signoff.csv. It passed in 1,907 s,
with the rebuilt check comparing the ten committed views with those built from the database and
the record check comparing its 17 figures with runs/signoff.csv. As in release 1.0, it left out
the kit's extra DRC rules, which the command skips for a release of over 10,000 cells:

.. code-block:: text

   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Flow
----

.. code-block:: text

   clock tree: 126 delay buffers taken out
   balance: 146 groups, means 2.772 to 4.099 ns (slow), target 4.099 ns
   balance: 837 buffers, 13 of them ahead of the ungated subtree
   apb clock: 24 buffers at the root, registers at 4.032 ns (slow)
   [INFO RSZ-0032] Inserted 428 hold buffers.
   routed slow: setup 0.176 ns (total 0.000), hold 0.055 ns
   routed fast: setup 2.496 ns (total 0.000), hold -0.044 ns
   port skew before: clk, 120 port registers, mean 3.981 ns (slow, derated), worst 0.406 ns at u_ring.read_pin\[2\]$_DFF_P_, 7 over 0.35 ns
   port skew: 7 clock pins moved, 0 of them behind new buffers
   port skew after, moved nets on estimates: clk, 120 port registers, mean 3.981 ns (slow, derated), worst 0.256 ns at ing_data1\[56\]$_DFF_P_, 0 over 0.35 ns
   eco: shift hold -0.241 ns before its repair
   eco: shift hold 0.100 ns after its repair
   eco: 951 nets routed again
   eco: 0 routing violations
   func slow: setup 0.160 ns (total 0.000), hold 0.117 ns (total 0.000)
   func fast: setup 2.833 ns (total 0.000), hold 0.034 ns (total 0.000)

The tree stage took out the 126 delay buffers that the tree builder had put ahead of the gates
and balanced the 146 subtrees behind their gates with 837 sg13g2_buf_2, 13 of them ahead of the
ungated subtree. The SRAM clock pins lead the registers by 0.963 to 1.043 ns at slow and 0.408
to 0.460 ns at fast on the tree stage's estimates. Detailed routing converged to 0 violations
with 0 antenna violations after two rounds. The ECO inserted 357 hold buffers in the functional
mode and 111 in the shift mode.

Release targets
---------------

The targets of release 1.1, slow corner, with the methods of release 1.0. Power is that of
scripts/power_ratio.py (zero-delay activity of the final netlist with extracted parasitics, an
estimate), cells and areas are those of scripts/cell_breakdown.py and of the sign-off command.

==============================================  ===================  ===================  ================
figure                                          release 1.0          signoff_1_1          target of 1.1
==============================================  ===================  ===================  ================
idle standard-cell power                        6.42 mW              5.12 mW              at most 5.4 mW
full-load standard-cell power                   47.89 mW             44.87 mW             at most 47.89 mW
hold-repair cells                               2,204                977                  at most 1,100
scan-enable tree area                           36,119 um2           13,570 um2           at most 19,000
cell area (``cell_area_um2``)                   1,235,289 um2        1,194,659 um2        at most 1,215,000
registers moved by the ECO's port-skew step     6                    7                    none
==============================================  ===================  ===================  ================

Five of the six targets are met. The scan-enable tree of release 1.0 measures 36,119 um2 by the
walk of runs/timing_margins.rst, which is not kept, and 33,889 um2 in 2,121 cells by
scripts/cell_breakdown.py, whose walk gives the 13,570 um2 in 1,864 cells of this build. The
idle and 10-user ratios are 11.4% and 34.6% at slow (limits 15% and 40%), 11.7% and 34.7% at
typical.

The port-skew target is missed. Before the ECO's move the worst register lay 0.406 ns from the
mean at slow (0.592 ns in release 1.0), within sign-off's 0.5 ns but over the ECO's 0.35 ns. Six
of the seven are ``ing_data0`` flops of the ``u_ingest.clk_port`` subtree that hang behind the
long-wire buffers which ``repair_clock_nets`` put into that subtree (``net17026``, ``net17029``),
0.38 ns late. The balancing behind the gates evens out subtree means, not the leaves inside a
subtree. The seventh, ``u_ring.read_pin[2]``, is on the ungated subtree. All seven moved to other
nets of their own branch, none behind a new buffer. A tree-stage run of the same flow on this
build's placed database (4 threads, stopped after its hold repair, scripts not committed) moved
the same seven registers at a 0.2 ns target on placement estimates, which shows that the step can
run at the tree stage, but balancing the leaves inside each subtree is the fix that the figures
point to, and it was not tried. This is one attempt of the three that the target allows.

Hold cells
----------

=====================  ===========  ===========
hold cells             release 1.0  signoff_1_1
=====================  ===========  ===========
tree stage             1,773        509
ECO, functional        344          357
ECO, shift             87           111
all                    2,204        977
scan input (SCD)       1,279        325
data input (D)         322          304
SRAM input             65           285
mixed or other         538          63
=====================  ===========  ===========

scripts/cell_breakdown.py counts 509 hold cells at the tree stage, where the repair's own line
reports 428 buffers. The scan windows took the scan-input cells from 1,279 to 325. The SRAM-input
cells rose from 65 to 285: the pin registers' subtrees now arrive at the common mean, while in
release 1.0 several of them were late, so the early SRAM branch leaves their hold checks less
room. The shift-mode cells are paths between ``clk`` and ``apb_pclk`` with the 0.20 ns of skew
between the clock pins.

Power
-----

.. code-block:: text

   run        corner    sequential  combinational     clock     cells    macros   ratio
   idle       slow         1.783mW        0.055mW   3.284mW   5.122mW   0.023mW   11.4%
   users10    slow         8.997mW        1.305mW   5.208mW  15.510mW   1.027mW   34.6%
   workload   slow        28.863mW        5.048mW  10.957mW  44.866mW  12.148mW  100.0%
   POWER PASS idle 11.4% of workload at slow (5.12 of 44.87 mW, limit 15%), typical 11.7%
   POWER PASS users10 34.6% of workload at slow (15.51 of 44.87 mW, limit 40%), typical 34.7%

==============================  ==============  ==============  ==============  ==============
group (slow, mW)                idle, 1.0       idle, 1.1       workload, 1.0   workload, 1.1
==============================  ==============  ==============  ==============  ==============
clock tree ahead of the gates   4.313           3.048           4.313           3.048
clock gates                     0.200           0.196           0.265           0.260
ingest and ring path            0.264           0.263           2.278           2.331
gated registers                 0.050           0.053           34.488          33.027
ungated registers               1.503           1.481           1.437           1.410
other logic                     0.016           0.013           5.037           4.723
leakage                         0.074           0.067           0.076           0.069
total                           6.419           5.122           47.892          44.866
==============================  ==============  ==============  ==============  ==============

The clock tree ahead of the gates draws 1.27 mW less. Its remaining 3.05 mW are the trunk, the
leaves that drive the gates and the ungated flops, the long-wire buffers and the separate tree of
the 397 ungated flops, which runs/clock_tree_cause.rst measured at 1.75 mW in release 1.0. The
full load fell by 3.0 mW. The gated registers' group, which also holds the clock buffers
behind the gates and now the 837 balance buffers, fell by 1.46 mW with the smaller leaf buffers;
how much the balance buffers add to it was not measured apart.

Sign-off figures
----------------

The sign-off command's figures of the recording run (``--record``, written to
runs/signoff.csv), with those of release 1.0 beside them:

=======================================  ==============================  ==============================
figure                                   release 1.0 (signoff_release)   signoff_1_1
=======================================  ==============================  ==============================
func setup, slow / typical / fast        +0.356 / +1.928 / +2.775 ns     +0.160 / +2.017 / +2.833 ns
func hold, slow / typical / fast         +0.181 / +0.095 / +0.060 ns     +0.117 / +0.064 / +0.034 ns
shift setup, slow / typical / fast       17.234 / 18.101 / 18.641 ns     13.869 / 17.823 / 18.738 ns
shift hold, slow / typical / fast        +0.181 / +0.095 / +0.060 ns     +0.117 / +0.064 / +0.034 ns
clock skew (``clock_skew_ns``)           1.412 ns                        0.715 ns
mean clk arrival, slow / typ / fast      3.702 / 2.289 / 1.512 ns        3.797 / 2.344 / 1.547 ns
port skew, clk at slow (limit 0.5)       0.351 ns                        0.238 ns
port skew, apb_pclk at slow (limit 0.6)  0.230 ns                        0.178 ns
clock slew at typical (limit 150)        115.8 ps                        118.7 ps
placed cells                             59,642                          58,840
cell area                                1,235,289 um2                   1,194,659 um2
utilization (sign-off's basis)           61.9%                           60.7%
wire length                              3,639,851 um                    3,598,614 um
power, workload, typical                 43.31 mW (clock 12.13)          40.46 mW (clock 9.59)
static drop on each rail                 0.42 mV (0.035%)                0.45 mV (0.037%)
DRC markers, router violations           0, 0                            0, 0
mutants caught                           30 of 30, 19 of 20              30 of 30, 20 of 20
=======================================  ==============================  ==============================

Hold at fast has less room than in release 1.0 (+0.034 against +0.060 ns), and setup at slow
0.196 ns less. The shift mode's setup at slow fell by 3.4 ns, since the scan-enable tree is now
placement repair's tree of small buffers against its 24 ns budget. The mutation draw caught 20
of 20 in control logic, and the command itself found the mutant at ``rtl/pic_cancel.sv:258``
equivalent this time (mutants.csv, verdict ``equivalent``), which ``make mutant-proof`` also
proves. The DRC took 5,671 s of the run's 5,682 s.

What the checks left out
------------------------

The command's notes are those of run signoff_release (listed in runs/signoff_release.rst,
section What the checks left out): equivalence only with ``scan_en`` at 0 and without the
``scan_out`` ports, 20 of 36,103 compare points of the RTL comparison on 20,000 random cycles
(runs/equiv_points.rst), 16 and 103 mutants set aside by rule without proof, crossings with the
scan inputs taken as 0 and ``test_mode`` listed as static, the router's checker skipping some
LEF58_ENCLOSURE rules and holding nets with a non-default rule to the LEF's spacing, power
without glitches, a static drop with ideal supplies at the 42 TopMetal1 pin shapes of each rail,
DRC and LVS with the SRAMs as black boxes and DRC without density, and extraction corners at
1.12 and 0.88 of the nominal capacitance.

Not run on this build: a simulation with back-annotated delays for power.
