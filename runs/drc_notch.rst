Metal2 notch in the clean build of release 1.2's first candidate (drc_notch)
============================================================================

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a fresh clone of commit e25f206 (flow of
commit c7ebc2d, the views of run signoff_1_2) repeated the flow of run signoff_1_2: its stage
logs gave the same tree-stage, routing and ECO lines (runs/port_skew_tree.rst, section Routed
result), and its views passed the rebuilt check against the committed ones. Its sign-off ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3211 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (984.48, 790.69) in pic_top
   SIGNOFF FAIL pic (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

Every other check passed, among them lvs, antenna, routing (0 router violations), slack, clocks,
equiv and rtl, and so did every project, view and floorplan check that ``make signoff`` runs
after it (gating 96.3%, idle 11.4% and 10 users 34.6% at slow, scan shift of the six chains,
four-state, the views against flat timing). make exited with status 2. The first sign-off run
on the same database (run signoff_1_2, in the previous build of this commit's flow) had been
stopped before its DRC ended, so this was the first DRC of that database.

Cause
-----

The marker lies in the kit's main deck (back.lyrdb), as an edge pair between the points
(984.375, 790.67) and (984.58, 790.715) um, 0.2099 um apart. The Metal2 shapes there, read from
pic_final.odb by OpenROAD's Python interface, all belong to one net, ``_18249_``:

.. code-block:: text

   Metal2        983.900 789.080  984.100 790.670
   Metal2        983.900 790.470  984.575 790.670
   Metal2        984.375 790.470  984.575 790.960
   Metal2        984.375 790.760  984.580 790.960
   Metal2        984.380 790.740  984.580 790.960
   Via1_YY       984.375 790.695  984.585 790.985

The router's jog is 5 nm narrower than the Via1 pad above it, so the outline steps by 5 nm at
y = 790.715 um, and that step faces the inner corner of the jog 0.2099 um away: a notch of the
net with itself. The router's own checker reported 0 violations on this database, as it did
for release 1.1, whose DRC was clean; the sign-off command notes that the checker skips some
rules (README, section What the checks left out). The nearest other net on Metal2, the clock
leaf ``clknet_5_28__leaf_u_ring.g_entry[1].u_icg_entry.gated_clk``, lies 0.35 um below.

Change
------

The ECO takes up the wires of the nets listed in ``ECO_REROUTE_NETS`` (flow/backend.mk, here
``_18249_``) with those of the cells that it changes, and routes them again in its own detailed
route (flow/eco.tcl). The ECO stage stops if a listed net does not exist. The stage rerun on the
same 11_fill.odb at 8 threads gave the same ECO lines as before, with one more net routed again:

.. code-block:: text

   port skew: 0 clock pins moved, 0 of them behind new buffers
   [INFO RSZ-0032] Inserted 378 hold buffers.
   [INFO RSZ-0032] Inserted 117 hold buffers.
   eco: 991 nets routed again
   eco: 0 routing violations
   func slow: setup 0.421 ns (total 0.000), hold 0.163 ns (total 0.000)
   func fast: setup 2.821 ns (total 0.000), hold 0.051 ns (total 0.000)

The netlist (pic_final.v) is the same file as before. The net now leaves its Via1 pad
(984.375 to 984.585, 790.505 to 790.795 um) on a jog at y = 790.34 to 790.54 um, 0.22 um above
the clock leaf. Of the views, only the four timing models changed; the LEF, the scan DEF and the
constraints are the same files. This database is that of run release_1_2 (runs/release_1_2.rst),
whose DRC is the judge of the change.

The listed net is named by synthesis, so the setting holds only for this netlist and routing. A
change upstream of the ECO gives other routing, and a marker of the same kind, if any, at
another net; the setting then has to name that net, or be emptied.
