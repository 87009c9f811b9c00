Sign-off of release 1.2 (release_1_2)
=====================================

Release 1.2 is built by the flow of release 1.1 (commit 54e3495) with two changes:

* the tree stage places the registers on clocked ports near their clock's mean arrival and
  takes out clock buffers left without loads (commit c7ebc2d, runs/port_skew_tree.rst);
* the ECO routes the net ``_18249_`` again, whose Metal2 notch failed the sign-off DRC of the
  first candidate (commit 740d5d6, runs/drc_notch.rst).

The RTL, the synthesis script and the stages up to the placed database are those of release
1.1: an earlier clean build of c7ebc2d gave stage databases 1_synth.v to 7_placed.odb that were
the same files as release 1.1's (``cmp``), and the clean build of release 1.2 below gave the same
7_placed.odb as the first candidate's.

Runs
----

``signoff_1_2``, the first candidate: ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a
fresh clone of commit e25f206 (flow of c7ebc2d), empty build folder and HOME, in the environment
that .ci/run sets. Its flow took 53 minutes, and its sign-off ended ``SIGNOFF FAIL pic (not
signed off): 29 passed; failed: drc`` on one M2.b marker. Every check after it passed, and make
exited with status 2 after about two hours (runs/drc_notch.rst).

``release_1_2``: the ECO stage of commit 740d5d6 rerun in the work tree on the first
candidate's 11_fill.odb (the stages before it have the same inputs), at 8 threads, then ``make
views``; the sign-off command ran on its final database with ``-j 6 --record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3320 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

Its DRC found no marker, at the first candidate's notch or elsewhere, and every figure that it
shares with the first candidate's run agrees to the third decimal but setup at slow (+0.4206
against +0.4207 ns) and the DRC count (0 against 1). Its runs/signoff.csv is the committed one.

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` was started at 17:57 in a fresh clone of
commit 740d5d6 with an empty build folder and an empty HOME, in the environment that .ci/run
sets, beside the recording run. Its pic_final.odb and GDS came out byte for byte as the work
tree's (``cmp``), as did 7_placed.odb, 8_cts.odb, 10_droute.odb, 11_fill.odb and both views'
netlists; its 9_groute.odb differs from the first candidate's in bytes that did not carry into
the detailed route. Its sign-off passed, with its views equal to the committed ones (rebuilt)
and its runs/signoff.csv equal to the committed one:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3074 s
   SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

The project's checks, the views' checks and the floorplan checks that ``make signoff`` runs
after it all passed, each bad input rejected (gating 96.3%, four-state on the RTL and both
netlists, scan shift of the six chains, idle 11.4% and 10 users 34.6% at slow, ``VIEWS PASS (0
failed)``, every bad view rejected, floorplan and scan targets met, SRAM pin drivers), and make
exited with status 0 at 20:08, after about 131 minutes. Release 1.2 is this database.

``signoff run signoff/pic.toml --release -j 6`` ran on the work tree's database at commit
1a7a135, which holds the views and the recording run's runs/signoff.csv (later commits change
documents only). It passed in about 17 minutes, with the rebuilt check comparing the ten
committed views with those built from the database and the record check comparing its 17
figures with runs/signoff.csv. As in releases 1.0 and 1.1 it left out the kit's extra DRC rules,
which the command skips for a release of over 10,000 cells:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  drc          3 of 3 items passed, 891 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Flow
----

.. code-block:: text

   clock tree: 126 delay buffers taken out
   balance: 146 groups, means 2.772 to 4.099 ns (slow), target 4.099 ns
   balance: 837 buffers, 13 of them ahead of the ungated subtree
   port skew before: clk, 120 port registers, mean 4.108 ns (slow, derated), worst 0.260 ns at u_ring.read_pin\[2\]$_DFF_P_, 7 over 0.20 ns
   port skew: 7 clock pins moved, 0 of them behind new buffers
   port skew: 4 clock buffers left without loads taken out
   port skew tree stage, re-estimated: clk, 120 port registers, mean 4.108 ns (slow, derated), worst 0.198 ns at u_out.count\[1\]$_DFFE_PN0P_, 0 over 0.20 ns
   port skew tree stage, re-estimated: apb_pclk, 82 port registers, mean 4.032 ns (slow, derated), worst 0.197 ns at u_apb.apb_state\[0\]$_DFFE_PN0P_, 0 over 0.20 ns
   [INFO RSZ-0032] Inserted 493 hold buffers.
   routed slow: setup 0.273 ns (total 0.000), hold 0.068 ns
   routed fast: setup 2.504 ns (total 0.000), hold 0.002 ns
   port skew before: clk, 120 port registers, mean 3.981 ns (slow, derated), worst 0.244 ns at u_ring.read_pin\[2\]$_DFF_P_, 0 over 0.35 ns
   port skew before: apb_pclk, 82 port registers, mean 4.189 ns (slow, derated), worst 0.188 ns at u_apb.apb_state\[0\]$_DFFE_PN0P_, 0 over 0.35 ns
   port skew: 0 clock pins moved, 0 of them behind new buffers
   [INFO RSZ-0032] Inserted 378 hold buffers.
   eco: shift hold -0.234 ns before its repair
   [INFO RSZ-0032] Inserted 117 hold buffers.
   eco: shift hold 0.103 ns after its repair
   eco: 991 nets routed again
   eco: 0 routing violations
   func slow: setup 0.421 ns (total 0.000), hold 0.163 ns (total 0.000)
   func fast: setup 2.821 ns (total 0.000), hold 0.051 ns (total 0.000)

The tree stage moved the seven registers that the ECO of release 1.1 had moved; the ECO then
found no port register over its 0.35 ns. The ECO's hold repair inserted 378 buffers in the
functional mode and 117 in the shift mode (357 and 111 in release 1.1).

Release targets
---------------

The targets of release 1.1, slow corner, with the methods of release 1.0. Power is that of
scripts/power_ratio.py (zero-delay activity of the final netlist with extracted parasitics, an
estimate), cells and areas are those of scripts/cell_breakdown.py and of the sign-off command.
The cell figures were taken by scripts/cell_breakdown.py from the first candidate's stage
databases, whose netlist is the same file as this database's.

==============================================  ===================  ===================  ===================  ================
figure                                          release 1.0          release 1.1          release 1.2          target of 1.1
==============================================  ===================  ===================  ===================  ================
idle standard-cell power                        6.42 mW              5.12 mW              5.12 mW              at most 5.4 mW
full-load standard-cell power                   47.89 mW             44.87 mW             44.86 mW             at most 47.89 mW
hold-repair cells                               2,204                977                  988                  at most 1,100
scan-enable tree area                           36,119 um2           13,570 um2           13,563 um2           at most 19,000
cell area (``cell_area_um2``)                   1,235,289 um2        1,194,659 um2        1,194,686 um2        at most 1,215,000
registers moved by the ECO's port-skew step     6                    7                    0                    none
==============================================  ===================  ===================  ===================  ================

All six targets are met. The idle and 10-user ratios are 11.4% and 34.6% at slow (limits 15%
and 40%), 11.7% and 34.7% at typical. The scan-enable tree counts 1,863 cells.

Hold cells
----------

=====================  ===========  ===========
hold cells             release 1.1  release 1.2
=====================  ===========  ===========
tree stage             509          493
ECO, functional        357          378
ECO, shift             111          117
all                    977          988
scan input (SCD)       325          315
data input (D)         304          309
SRAM input             285          298
mixed or other         63           66
=====================  ===========  ===========

Power
-----

``make check-power`` on the first candidate's final database (the netlist of this one, and
extracted parasitics that differ on one net):

.. code-block:: text

   run        corner    sequential  combinational     clock     cells    macros   ratio
   idle       slow         1.783mW        0.055mW   3.282mW   5.120mW   0.023mW   11.4%
   users10    slow         8.997mW        1.306mW   5.205mW  15.508mW   1.027mW   34.6%
   workload   slow        28.863mW        5.053mW  10.950mW  44.864mW  12.148mW  100.0%
   POWER PASS idle 11.4% of workload at slow (5.12 of 44.86 mW, limit 15%), typical 11.7%
   POWER PASS users10 34.6% of workload at slow (15.51 of 44.86 mW, limit 40%), typical 34.7%

The clean-checkout run's ``make check-power`` on the release database gave the same table and
the same groups to the last digit.

==============================  ==============  ==============  ==============  ==============
group (slow, mW)                idle, 1.1       idle, 1.2       workload, 1.1   workload, 1.2
==============================  ==============  ==============  ==============  ==============
clock tree ahead of the gates   3.048           3.048           3.048           3.048
clock gates                     0.196           0.196           0.260           0.260
ingest and ring path            0.263           0.262           2.331           2.330
gated registers                 0.053           0.052           33.027          33.020
ungated registers               1.481           1.481           1.410           1.410
other logic                     0.013           0.013           4.723           4.728
leakage                         0.067           0.067           0.069           0.069
total                           5.122           5.120           44.866          44.864
==============================  ==============  ==============  ==============  ==============

Sign-off figures
----------------

The sign-off command's figures of run release_1_2, with those of release 1.1 beside them:

=======================================  ==============================  ==============================
figure                                   release 1.1 (signoff_1_1)       release 1.2 (release_1_2)
=======================================  ==============================  ==============================
func setup, slow / typical / fast        +0.160 / +2.017 / +2.833 ns     +0.421 / +2.023 / +2.821 ns
func hold, slow / typical / fast         +0.117 / +0.064 / +0.034 ns     +0.163 / +0.091 / +0.052 ns
shift setup, slow / typical / fast       13.869 / 17.823 / 18.738 ns     14.123 / 17.973 / 18.685 ns
shift hold, slow / typical / fast        +0.117 / +0.064 / +0.034 ns     +0.163 / +0.091 / +0.052 ns
clock skew (``clock_skew_ns``)           0.715 ns                        0.703 ns
mean clk arrival, slow / typ / fast      3.797 / 2.344 / 1.547 ns        3.793 / 2.342 / 1.546 ns
port skew, clk at slow (limit 0.5)       0.238 ns                        0.231 ns
port skew, apb_pclk at slow (limit 0.6)  0.178 ns                        0.175 ns
clock slew at typical (limit 150)        118.7 ps                        119.9 ps
placed cells                             58,840                          58,837
cell area                                1,194,659 um2                   1,194,686 um2
utilization (sign-off's basis)           60.7%                           60.7%
wire length                              3,598,614 um                    3,598,292 um
power, workload, typical                 40.46 mW (clock 9.59)           40.45 mW (clock 9.58)
static drop, VSS / VDD                   0.447 / 0.393 mV                0.450 / 0.395 mV
DRC markers, router violations           0, 0                            0, 0
mutants caught                           30 of 30, 20 of 20              30 of 30, 20 of 20
=======================================  ==============================  ==============================

Setup at slow has 0.261 ns more room than in release 1.1 and hold at fast 0.018 ns more. The
clk port register furthest from the mean is ``u_ring.read_pin[2]``, 4.024 ns against a mean of
3.793 ns over 121 port registers. The mutation draw caught 20 of 20 in control logic, and the
command found mutant 93 (``rtl/pic_cancel.sv:258``) equivalent, as in release 1.1. The DRC took
3,320 s of the run.

What the checks left out
------------------------

The command's notes are those listed in runs/signoff_release.rst (section What the checks left
out) and the README, among them: equivalence only with ``scan_en`` at 0 and without the
``scan_out`` ports; 20 of 36,103 compare points of the RTL comparison on 20,000 random cycles
(runs/equiv_points.rst); mutants set aside by rule without proof (number 16 of the draw over all
modules and 103 in control logic this time); power without glitches; a static drop with ideal
supplies at the 42 TopMetal1 pin shapes of each rail; DRC and LVS with the SRAMs as black boxes
and DRC without density; extraction corners at 1.12 and 0.88 of the nominal capacitance.

Not run on this build: a simulation with back-annotated delays for power, and
scripts/endpoint_report.tcl.
