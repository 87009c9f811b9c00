===============================
Hoarfrost-PIC integration notes
===============================

Hoarfrost-PIC (block ``pic``, top module ``pic_top``) is a two-stage parallel
interference canceller for the IS-95 reverse link, hardened flat on IHP SG13G2
at 122.88 MHz with seven single-port SRAM macros inside. The chip holds three
instances, one per sector, each between the sample distributor to its north and
the symbol decoder to its south. The chip team receives the block's layout,
abstract, netlists, parasitics, timing models, constraints and scan description.
The decoder team receives the soft stream, which carries six soft metrics per
user and symbol. The function and the register map are given in the
Hoarfrost-PIC specification and the Hoarfrost-PIC interface specification.

The hand-off of release 2.1 comes from its final database, which the flow of
commit 8f89cfc built from the RTL in the work tree (run ``release_2_1``,
runs/release_2_1.rst). Every view is rebuilt from that database by ``make
views``, and the LEF, timing models, SDC files and scan DEF are those committed
under views/ at commit c402af8. The figures below that come from views are
marked "views of release_2_1". The sign-off command's run on the same database
in the work tree (``signoff run signoff/pic.toml --record``) gave SIGNOFF PASS,
and the slack, clock-spread, static-drop and power figures of sections Clocks
and Supplies are its figures. The project's power-ratio check on this database gave idle
11.7% and 10 users 34.8% of full load at the slow corner, estimates from
zero-delay activity. Pins, outline and obstructions are those of releases 1.2,
1.3 and 2.0 and stay as given here.

Release 2.1
===========

Release 2.1 is release 2.0 with one change of function, in the first window
after a PN realignment. It is a new layout built from the RTL by the flow, not a
change made on release 2.0's layout. The chip can take it in place of release
2.0, 1.3 or 1.2 without a change of its floorplan.

What does not change:

* the ports, their directions, widths, clocks and budgets,
* the pins with their layers, shapes, positions and order, the outline, the
  obstructions and the places and orientations of the seven macros (the LEF is
  the same file as release 2.0's, and ``make check-lef-release`` compares it
  with release 1.3's),
* the pins and timing arcs of the four timing models,
* ID (0x50494333), the register map and the soft stream's record format.

Each timing model of release 2.1 (views at commit c402af8) was compared with the
model of the same mode and corner of release 2.0 (views at commit 126db6f). Both
have the same pins, buses and supply pins with the same directions, and the same
timing arcs, taken as pin, related pin, timing type and sense: 288 arcs in each
``func`` model and 292 in each ``shift`` model. Only the values of the arcs
differ. Release 2.0's models were compared in the same way with those of
release 1.2 (views at commit 740d5d6) and release 1.3 (views/eco/ at commit
5408cba), with the same result.

What changes:

* The first window after a PN realignment reads only samples taken after the
  roll. Its start event waits until ingest has written a ring word of the new
  numbering. From the roll until that event, a commit slot lowers the window
  delay D no further than D[11:9] x 512, and a finger whose delay lies below the
  held D is out of range in that window, so it is skipped and sets STATUS.RANGE
  (section Stream at a PN realignment).
* Every view is rebuilt from the new database, and the LEF comes out byte for
  byte as release 2.0's. The clock insertion, the port delays of the hand-off
  SDC files, the values of the timing models, the scan description, the
  parasitics and the sums of the GDS, SPEF files and netlists are new.
* The final stage of the flow repairs setup a second time after its hold
  repair. The second repair keeps every hold cell and sizes the paths that the
  hold repair slowed, such as the output queue's slot gates, back to the
  stage's 0.35 ns setup margin (flow/eco.tcl).
* Chains 0 to 4 hold 1,895 flops and chain 5 holds 1,894. The two lockup
  latches are on chain 4, in place of chain 5 (section Test and scan).

As in release 2.0, the revision byte of ID is taken from eight pairs of tie
cells placed side by side, one tie-high and one tie-low cell for each bit. A
later revision made in metal alone moves the bits that change to the other cell
of their pair, at Via1 and Metal2 next to the pairs, so that software reads the
new revision (Hoarfrost-PIC specification, section Metal-programmable ID).

The base layers hold 867 spare cells in 29 clusters: gates of drive 1, buffers,
delay cells, clock gates, antenna diodes and 18 scan flip-flops with reset (15 on
``clk``, 3 on ``apb_pclk``), with every input tied and every output open. A later
change of the function of release 1.3's size can use them by changes to the
metal and via layers alone, so that the chip's base masks stay as they are and
the pins and outline hold. The spare flip-flops hang on the ``clk`` and
``apb_pclk`` trees without a clock gate and are on no scan chain, so the scan
description does not list them (Hoarfrost-PIC specification, section Spare
cells). The spares and their 258 tie cells take 10,434.6 um2 of the
1,205,298.7 um2 of cell area in the 60,046 placed cells of the final database
(scripts/cell_breakdown.py and ``make check-spares``).

Pins
====

Every signal pin lies on the die edge, in the gap that the macro rows leave on
its edge. The north and south pins are on Metal2, the west pins on Metal3, and
the east edge has no pins. The supply pins are TopMetal1 straps (section
Supplies).

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 10 26

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
   * - north
     - Metal2
     - ``smp_valid``, ``smp_data``, ``smp_pnroll``
     - 34
     - x = 1,596.96 to 1,628.64
   * - south
     - Metal2
     - ``soft_valid``, ``soft_data``, ``soft_ready``
     - 66
     - x = 2,620.32 to 2,682.72
   * - west
     - Metal3
     - APB, ``irq``, clocks, resets, test and scan
     - 101
     - y = 571.62 to 865.62
   * - east
     -
     - none
     - 0
     -
   * - core
     - TopMetal1
     - ``VDD``, ``VSS``
     - 42 straps each
     - the height of the core

The positions are those of the LEF of the views of release_2_1, which is the
same file as the LEF of release 1.0 (run ``signoff_release``) and of releases
1.2, 1.3 and 2.0. The flow places every signal pin where release 1.3's abstract
has it and stops if a pin lies elsewhere, and ``make check-lef-release`` holds
the abstract of each build to release 1.3's. It passed on the release 2.1 database.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 9 13 40

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget in ``func``
   * - ``clk``
     - in
     - 1
     - west
     -
     - clock, 8.138 ns
   * - ``apb_pclk``
     - in
     - 1
     - west
     -
     - clock, 20 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - ``clk``
     - input 4.069 ns (half the period)
   * - ``apb_presetn``
     - in
     - 1
     - west
     - ``apb_pclk``
     - input 10 ns
   * - ``smp_valid``, ``smp_pnroll``
     - in
     - 1
     - north
     - ``clk``
     - input 3.3 ns
   * - ``smp_data``
     - in
     - 32
     - north
     - ``clk``
     - input 3.3 ns
   * - ``soft_valid``
     - out
     - 1
     - south
     - ``clk``
     - output 3.7 ns
   * - ``soft_data``
     - out
     - 64
     - south
     - ``clk``
     - output 3.7 ns
   * - ``soft_ready``
     - in
     - 1
     - south
     - ``clk``
     - input 3.7 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - ``apb_pclk``
     - input 10 ns
   * - ``apb_paddr``
     - in
     - 13
     - west
     - ``apb_pclk``
     - input 10 ns, bits [1:0] unused
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - ``apb_pclk``
     - input 10 ns
   * - ``apb_prdata``
     - out
     - 32
     - west
     - ``apb_pclk``
     - output 10 ns
   * - ``apb_pready``, ``apb_pslverr``, ``irq``
     - out
     - 1
     - west
     - ``apb_pclk``
     - output 10 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     -
     - held at 0, not timed
   * - ``scan_in``
     - in
     - 6
     - west
     - ``clk``
     - input 4.069 ns
   * - ``scan_out``
     - out
     - 6
     - west
     - ``clk``
     - output 4.069 ns

Every input is timed as driven by sg13g2_buf_4 and every output as loading
10 fF. Every data input has its own buffer inside the block, and every
functional output is driven from a flop. The smallest input and output delay of
every port is 0 in both modes, and in ``shift`` every port has 16 ns of its
40 ns period. Each budget counts from the mean arrival of the clock at the
block's registers, not from the edge at the clock pin. The hand-off constraints
give the same budgets against the clock pins (section Constraints).
``apb_paddr[1:0]`` is unused inside the block and has no timing arc.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value (views of release_2_1)
   * - die
     - 3,195.36 x 1,081.08 um, origin at the south-west corner
   * - core
     - 3,175.20 x 1,058.40 um from (10.08, 11.34) um
   * - orientation
     - R0, with the sample pins to the north
   * - obstructions
     - Metal1 to Metal5 over the whole die
   * - TopMetal1
     - the block's supply straps and nothing else
   * - TopMetal2
     - empty, left to the chip

The macros stand in two rows flush with the long core edges. The north row holds
``u_ring0_even``, ``u_ring0_odd`` and ``u_context``, and the south row
``u_ring1_even``, ``u_ring1_odd``, ``u_decisions`` and ``u_fingers``. The chip
routes no signal across the block and reaches every pin from outside the die
edge, so it must leave room for the pin escapes along the north, south and west
edges.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 8.138 ns (122.88 MHz)
     - 40 ns (25 MHz)
     - everything except the APB side of the bridge
   * - ``apb_pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - APB slave, its half of the crossing, BRIDGE register, ``irq``

In ``func`` the two clocks are asynchronous. Every signal between them passes a
two-flop synchronizer or is held stable by a synchronized handshake, so the only
timing exceptions are on that crossing, a ``set_max_delay
-ignore_clock_latency`` of 8.0 ns with ``set_false_path -hold`` in each
direction. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns for each
clock in both modes, and the constraints apply 5% on-chip variation to cells and
wires, early and late. Sign-off timed both modes at the slow, typical and fast
corners with extracted parasitics. The worst slacks below are the sign-off
command's figures from its run on the release 2.1 database (run
``release_2_1``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack, sign-off of release_2_1
     - Setup (ns)
     - Hold (ns)
   * - ``func``, slow
     - 0.363
     - 0.227
   * - ``func``, fast
     - 2.678
     - 0.083
   * - ``shift``, slow
     - 14.252
     - 0.227
   * - ``shift``, fast
     - 18.766
     - 0.083

The sign-off clocks check of the same run bounds the spread of clock arrival
over the registers that face the ports. In ``func`` at the slow corner the worst
of the 125 ``clk`` port registers, ``ing_data0[61]``, lies 0.171 ns from their
mean arrival (limit 0.5 ns), and the worst of the 84 ``apb_pclk`` port
registers, ``u_apb.lost``, 0.107 ns (limit 0.6 ns).

Insertion delay
---------------

The clock trees are inside the block. Each ``clk`` and ``apb_pclk`` register
sees its clock some nanoseconds after the edge at the clock pin, and the SRAM
clock pins hang on an early branch of the ``clk`` tree that reaches them about
1.0 ns ahead of the registers at the slow corner. The branch covers the SRAMs'
hold requirement at their data and address pins and gives the read path to the
capture registers its margin (Hoarfrost-PIC specification, section Clock tree).
It is invisible at the block's pins.

The Liberty session of each corner reports these arrivals with extracted
parasitics and no driving cell at the clock pins. A register's arrival is taken
midway between its early and late arrival under the 5% derates, and the mean is
over every register of the clock:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arrival after the clock pin (views of release_2_1)
     - Slow (ns)
     - Fast (ns)
   * - ``clk`` registers, mean
     - 3.532
     - 1.449
   * - ``apb_pclk`` registers, mean
     - 3.669
     - 1.525
   * - SRAM clock pins (``A_CLK`` of the seven macros)
     - 2.310 to 2.818
     - 0.963 to 1.140
   * - SRAM lead on the ``clk`` register mean
     - 0.849 to 1.101
     - 0.363 to 0.435
   * - Liberty ``clk`` arcs, min and max (rise)
     - 2.431 and 4.012
     - 1.014 and 1.641
   * - Liberty ``apb_pclk`` arcs, min and max (rise)
     - 3.562 and 4.071
     - 1.481 and 1.682

The Liberty models carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``apb_pclk``, nominal like every
delay arc of the models. On ``clk`` the minimum is the earliest SRAM clock pin
and the maximum the latest register. The port budgets count from the mean
register arrival, so the chip should balance its tree to the block's clock pins
such that that mean lines up with the clock of the chip registers that exchange
data with the block.

Skew between the clocks in shift
--------------------------------

In the shift mode both clock pins carry the chip's one test clock, because scan
chain 4 passes from ``clk`` flops to ``apb_pclk`` flops and back. The chip may
deliver ``clk`` and ``apb_pclk`` up to 0.20 ns apart at the block's pins, in
either order. The shift constraints model this as uncertainty between the two
clocks, 0.45 ns for setup and 0.25 ns for hold, which is 0.20 ns on top of each
clock's own 0.25 ns and 0.05 ns, and the ``shift`` slacks of section Clocks
include it. The lockup latches of chain 4 hold the shift data across the change
of clock, and the project's scan check shifts every chain with ``apb_pclk``
10 ns early and 10 ns late as well as in phase.

Resets
======

Each domain has its own active-low reset. Either may be asserted and released
alone, in any order against the other.

``rst_n`` is synchronized on assertion as well as on release. Three ``clk``
edges after it falls every SRAM write is blocked and ``soft_valid`` falls on the
next edge, and sixteen cycles later the core is cleared. The release comes three
``clk`` edges after ``rst_n`` rises. ``apb_presetn`` asserts asynchronously and
is released through a two-flop synchronizer in the ``apb_pclk`` domain. It
resets only the APB side of the bridge, BRIDGE and ``irq``, and the core keeps
running. In ``test_mode`` both resets bypass their synchronizers so that the
scan controller drives them directly.

The chip's reset controller must follow this sequence at power-up:

#. Assert ``rst_n`` and ``apb_presetn`` with the supplies.
#. Run ``clk`` and keep ``rst_n`` low for at least 24 ``clk`` cycles. Run
   ``apb_pclk`` before ``apb_presetn`` is released, since its synchronizer
   needs two edges.
#. Release both, in either order. ``rst_n`` is timed as a ``clk`` input with
   half a period of budget and ``apb_presetn`` as an ``apb_pclk`` input with
   10 ns.
#. Start APB accesses to core registers 5 ``apb_pclk`` cycles or more after
   ``rst_n`` rises. BRIDGE may be accessed from the first cycle after
   ``apb_presetn`` rises.
#. Load the context table before CTRL.EN is set (Hoarfrost-PIC interface
   specification, section Initial load). The context SRAM holds random data at
   power-up and no reset clears it.

At the pins a core reset ends as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pins
     - First transfer after ``rst_n`` rises
   * - samples
     - a sample presented at the fourth rising ``clk`` edge after ``rst_n``
       rises, or later, is taken
   * - soft stream
     - no record before the first window after the first PN roll
   * - APB
     - an access whose setup phase starts 5 ``apb_pclk`` cycles or more after
       ``rst_n`` rises completes normally. Within 5 cycles of either edge of
       ``rst_n`` an access completes normally or with PSLVERR, never partly.

While the APB side is in reset ``apb_pready`` is 0, and the first access after
``apb_presetn`` rises completes normally, even one presented in the first cycle.

Test and scan
=============

The block has full scan in six chains, each from ``scan_in[i]`` to
``scan_out[i]`` on the west edge. Each chain covers a horizontal band of flops,
east along its lower half and back west along its upper half, in windows of
400 um in x, and inside a window the flops of one clock gate follow each other.
The scan views give the order. ``test_mode`` is
static and ``scan_en`` selects the scan input of every flop and opens every
clock gate through its SCE pin.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 18 20

   * - Port
     - Functional use
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - 0
     - 1
     - 1
     - static
   * - ``scan_en``
     - 0
     - 1
     - 0
     -
   * - ``rst_n``, ``apb_presetn``
     - as section Resets
     - 1
     - free
     - asynchronous in ``test_mode``
   * - ``clk``, ``apb_pclk``
     - functional clocks
     - test clock, 40 ns
     - test clock, 40 ns
     - up to 0.20 ns apart
   * - ``scan_in``
     - ignored
     - sampled at the rising edge
     -
     - 16 ns budget
   * - ``scan_out``
     -
     - changes after the rising edge
     -
     - 16 ns budget

In functional use ``test_mode`` and ``scan_en`` must be tied or driven to 0.
The functional constraints hold both at 0. The shift constraints hold
``test_mode`` at 1 and time ``scan_en`` as a live input at the test clock, so
shift, capture and the enable's own transitions are all timed.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Chain
     - Flops
     - Lockup latches
     - Note
   * - 0 to 3
     - 1,895 each
     - 0
     -
   * - 4
     - 1,895
     - 2
     - ``scan_lockup_4_0`` (gated by ``clk``) where the chain enters the 96
       ``apb_pclk`` flops, and ``scan_lockup_4_1`` (gated by ``apb_pclk``)
       where it leaves them
   * - 5
     - 1,894
     - 0
     -

The chain lengths are those of the views of release_2_1, which trace the
chains in the final database and hold them against the stitching's report.
The six chains hold 11,369 flops. A load or unload takes as many shift cycles
as the longest chain, 1,895.
Both lockup latches are sg13g2_dllrq_1, transparent while their clock is low.
No chain ends on the first stage of a synchronizer, and no such stage feeds a
lockup latch.

The scan views describe the chains for test-pattern generation.
``pic_top_scan.def`` has a DEF SCANCHAINS section with one entry for each
stretch of a chain between lockup latches (eight entries), each with its
clock and edge as its partition, ``SCD`` and ``Q`` as scan pins, and the cells in
order from ``scan_in``. ``pic_top_scan_chains.json`` lists every chain with its
ports, length, lockup latches and cells, each cell with its clock and edge,
together with the protocol of the table above.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal (1.08 V
at the slow corner and 1.32 V at the fast corner). The SRAMs' VDD!, VDDARRAY!
and VSS! are joined to them inside the block. The supply pins are vertical
TopMetal1 straps, 3.2 um wide, which run the height of the core. There are 42
pairs at a pitch of 75.6 um, the first VSS strap at x = 20.48 um and each VDD
strap 6.4 um east of its VSS strap. Inside, the straps feed Metal1 rails along
every row and Metal5 straps over each SRAM.

The chip feeds the block from its own horizontal TopMetal2 straps across the
block, with TopVia2 at their crossings with the TopMetal1 straps of the same net,
spread along the straps' length. The block places nothing on TopMetal2 or
TopVia2.

The static drop limit is 3% of the supply on each rail. The drops of the chip
grid and of the block add, so the limit is split. The block's share is 1%
(12 mV of 1.20 V) from its TopMetal1 pins to any cell or SRAM supply pin, and the
chip grid has 2% (24 mV) up to those pins. Sign-off's static drop analysis of
the release 2.1 database (run ``release_2_1``) gives 0.403 mV (0.0336%) on VDD
and 0.439 mV (0.0366%) on VSS, and the power check of the same run gives
40.72 mW for the ``workload`` run at the typical corner, averaged over
the whole run with its configuration. The power figure is an estimate, because
its activity comes from a simulation without cell delays. The drop analysis
takes the supplies as ideal at all 42 strap pins of each rail, along their whole
length, so it measures the block's share alone and assumes the feed described
above. Fed only at the north and south ends, each strap would add about 1.2 mV
(Hoarfrost-PIC specification, section Power grid).

Density and fill are the chip's. The block holds filler cells in its rows but
no metal fill. Sign-off's DRC of the block did not check density, and the SRAMs
were black boxes in it, so the chip's density check and fill must cover the
block and its SRAMs.

Views
=====

``make views`` builds every view from the final database into
``build/views/``. ``make -f flow/views.mk views`` builds them without reading
the flow's rules, so that a database that must not be rebuilt can be named with
``FLOW_BUILD`` and the output folder with ``VIEWS_BUILD``. Each Liberty model,
each SDC and each SPEF is written in an OpenROAD session of its own with only
its corner's libraries loaded. A view that cannot be built fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - File
     - Written by
     - Corner
     - Make target
   * - ``pic_top.gds``
     - KLayout (flow/gds.py) in the back end, copied
     - all
     - ``views``
   * - ``pic_top.lef``
     - OpenROAD ``write_abstract_lef``, obstructions widened to the die
     - all
     - ``views``
   * - ``pic_top.v``
     - OpenROAD ``write_verilog``, without cells that have no signal pin
     - all
     - ``views``
   * - ``pic_top_pg.v``
     - OpenROAD ``write_verilog -include_pwr_gnd``, every cell, for LVS
     - all
     - ``views``
   * - ``pic_top_slow.spef``, ``pic_top_fast.spef``
     - OpenRCX ``extract_parasitics`` and ``adjust_rc``
     - slow, fast
     - ``views``
   * - ``pic_top_func_slow.lib``, ``pic_top_func_fast.lib``,
       ``pic_top_shift_slow.lib``, ``pic_top_shift_fast.lib``
     - OpenSTA ``write_timing_model``, input checks by scripts/liberty_ocv.py
     - slow, fast
     - ``views``
   * - ``pic_func_slow.sdc``, ``pic_func_fast.sdc``, ``pic_shift_slow.sdc``,
       ``pic_shift_fast.sdc``
     - OpenSTA ``write_sdc`` from constraints/pic_func.sdc and pic_shift.sdc
     - slow, fast
     - ``views``
   * - ``pic_top_scan.def``, ``pic_top_scan_chains.json``
     - scripts/scan_description.py from the chains that flow/views.tcl traces
     - all
     - ``views``

Each file is also a target of its own under the views folder (for example
``make build/views/pic_top_func_slow.lib``). The slow corner is 1.08 V and 125 C
with the SRAMs at their slow view, and the fast corner 1.32 V and -40 C with the
SRAMs at their fast view (-55 C). ``make check-views`` checks the views against
the final database and ``make check-views-bad`` shows that the check rejects a
bad view of each kind (section Checks).

Constraints
-----------

There is one SDC for each mode and corner. Each holds the block's constraints as
sign-off reads them: the clocks with their uncertainties, propagated, the
derates, the case values of the mode, the driving cell of every input but the
clocks and the load of every output, the crossing exceptions and the port
delays, and the ``shift`` files carry the 0.45 ns and 0.25 ns uncertainty
between the two clocks. The clock ports have no driving cell, because the chip's
tree drives them, so the mean register arrivals in the SDC headers are those of
section Insertion delay. The block's own constraints give each port delay
against the register clock pin nearest the mean arrival, through a
``-reference_pin``. That pin lies inside the block and moves with every build,
so the hand-off SDC drops it and adds the pin's arrival at its corner instead:
the late arrival where the reference clock launches data (input ``-max``, output
``-min``) and the early one where it captures (input ``-min``, output ``-max``).
Every port delay of the hand-off SDC therefore counts from the clock edge at the
block's clock pin, and includes that corner's insertion. The header of each file
names the reference pin and its arrivals.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port delay (ns), views of release_2_1
     - ``func`` slow
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` fast
   * - samples, input ``-max``
     - 7.008
     - 4.821
     - 19.708
     - 17.521
   * - ``soft_ready``, input ``-max``
     - 7.408
     - 5.221
     - 19.708
     - 17.521
   * - ``rst_n``, ``scan_in``, ``scan_en``, input ``-max``
     - 7.777
     - 5.590
     - 19.708
     - 17.521
   * - other ``clk`` inputs, ``-min``
     - 3.355
     - 1.376
     - 3.355
     - 1.376
   * - soft stream, output ``-max``
     - 0.345
     - 2.324
     - 12.645
     - 14.624
   * - ``scan_out``, output ``-max``
     - 0.714
     - 2.693
     - 12.645
     - 14.624
   * - ``clk`` outputs, ``-min``
     - -3.708
     - -1.521
     - -3.708
     - -1.521
   * - APB inputs and ``apb_presetn``, ``-max``
     - 13.839
     - 11.598
     - 19.839
     - 17.598
   * - APB inputs and ``apb_presetn``, ``-min``
     - 3.474
     - 1.446
     - 3.474
     - 1.446
   * - APB outputs and ``irq``, ``-max``
     - 6.526
     - 8.554
     - 12.526
     - 14.554
   * - APB outputs and ``irq``, ``-min``
     - -3.839
     - -1.598
     - -3.839
     - -1.598
   * - ``clk`` reference arrival, early and late
     - 3.355, 3.708
     - 1.376, 1.521
     - 3.355, 3.708
     - 1.376, 1.521
   * - ``apb_pclk`` reference arrival, early and late
     - 3.474, 3.839
     - 1.446, 1.598
     - 3.474, 3.839
     - 1.446, 1.598

The figures are the SDC's four-decimal values rounded to three, halves away
from zero, which agrees with the reference arrivals in the SDC headers.

The chip times its own paths to and from the block's pins against these
figures, measured from the clock edge at the block's clock pin. A chip path into
an input must bring its data to the pin no later than the input's ``-max``
figure after that edge, and must not change it before the ``-min`` figure. At an
output, the delay from the pin to the receiving registers plus their setup, less
their clock arrival after the edge, must not exceed the ``-max`` figure. The
block's output data does not change earlier than the negated ``-min`` figure
after the edge. The slow SDC applies at the slow corner and the fast SDC at the
fast corner. Each SDC also loads on the delivered netlist ``pic_top.v`` with the
SPEF of its corner, so the block can be timed alone as sign-off timed it, apart
from the driving cell that sign-off puts on the clock ports.

Timing models
-------------

There is one Liberty model for each mode and corner, written by
``write_timing_model`` from the final netlist with the corner's extracted
parasitics. The ``func`` models hold ``test_mode`` and ``scan_en`` at 0 and the
``shift`` models hold ``test_mode`` at 1 and time ``scan_en``. In every model
``test_mode`` and ``apb_paddr[1:0]`` have no arcs, and in the ``func`` models
``scan_en`` has none either. ``VDD`` and ``VSS`` are pg pins on the corner's
voltage. The models carry no clock uncertainty, so the chip's own constraints
must hold the uncertainties of section Clocks and the skew between the clocks in
``shift``.

The delay arcs (clock to output and the clock tree paths) are nominal. The chip
applies its own derates to them, as to any cell. The input setup and hold values
carry the block's own 5% on-chip variation. ``write_timing_model`` sets the
constraints' derates aside, so scripts/liberty_ocv.py adds to each setup and
hold value the slack that the input loses to the derates, measured in the same
session from a zero input delay on the related clock. Its note at the head of
each model gives the largest adders. In the views of release_2_1 they reach
0.577 ns of setup and 0.305 ns of hold at slow, and 0.226 ns and 0.123 ns at
fast, each on ``scan_en`` in a ``shift`` model. A chip derate on cell checks
(``set_timing_derate -cell_check``) would count the block's variation twice, so
the chip must not apply one to these models.

The input hold values include the block's insertion. Timed with its data
launched from the edge at the block's clock pin, as in the read-back of ``make
views``, an input shows a hold slack of about minus the insertion until the
chip's tree, balanced as in section Insertion delay, is in. The worst of each
read-back of the views of release_2_1 in ``func`` is -3.26 ns at slow and
-1.32 ns at fast.

Parasitics
----------

Both SPEF files are extracted from the final database by OpenRCX with the kit's
rules for OpenROAD (IHP_rcx_patterns.rules), which are nominal. As sign-off
defines its corners, the slow SPEF takes that capacitance times 1.12 and the
fast SPEF times 0.88, coupling and ground capacitance alike, and resistance is
not scaled. The views of release_2_1 hold 660.9 pF at slow and
519.2 pF at fast.

Checks
------

``make check-views`` (scripts/check_views.py) holds the views against the final
database, its nominal extraction and its stitching report. It compares each
Liberty model with flat timing of ``pic_top.v`` and the SPEF of its corner,
port by port, within 20 ps: the input checks against flat timing with the 5%
derates, and the delay arcs against flat timing without derates and with them
applied to model and netlist alike. Every port without an arc must have no
constrained path in flat timing. It loads each SDC on ``pic_top.v`` with no
unmatched object and no object inside the block, compares the SPEF corners with
the flow's nominal extraction, the LEF with the database's outline, pins and
layers, the GDS with the LEF, and the scan DEF and chain list with the netlist
and the stitching. ``make check-views-bad`` gives it seven bad views, each of
which must fail its own item.

Running ``check-views`` on the views of release_2_1 in the work tree gave
``VIEWS PASS (0 failed)``:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Item
     - Result
     - Figure
   * - lef
     - pass
     - 3,195.36 x 1,081.08 um as the die, 203 pins as in the database (34 north
       and 66 south on Metal2, 101 west on Metal3), Metal1 to Metal5 obstructed
       over the die, nothing on TopMetal2 or TopVia2
   * - gds
     - pass
     - top cell 0,0 to 3,195.36,1,081.08 um, nothing on TopMetal2 or TopVia2 in
       the whole hierarchy, 285 LEF pin shapes drawn on their pin layers, 203
       labels
   * - spef
     - pass
     - 660.9 pF at slow and 519.2 pF at fast, 1.1200 and 0.8800 times the
       590.0 pF of the flow's nominal extraction, resistance 10.779 Mohm at both
   * - scan
     - pass
     - 8 DEF chains in 6 scan chains of 1,895 flops (chains 0 to 4) and
       1,894 flops (chain 5), 2 lockup latches, every cell in the netlist
   * - sdc
     - pass
     - each of the four files loads on ``pic_top.v`` with no unmatched object,
       601 port queries in ``func`` and 600 in ``shift``
   * - liberty
     - pass
     - 32 comparisons (eight per model), worst difference 0.6 ps against 20 ps,
       and no constrained flat path at a port without arcs

``check-views-bad`` on the same views rejected each of the seven bad views
(``PASS every bad view was rejected``).

Checksums
---------

The SHA-256 sums of the GDS and of the SPEF files are given in the
Hoarfrost-PIC release notes.

Soft stream
===========

The soft stream carries the result records to the decoder on a 64-bit
valid/ready interface in the ``clk`` domain, at the south edge. A record is
transferred on every rising ``clk`` edge at which ``soft_valid`` and
``soft_ready`` are both 1. While ``soft_valid`` is 1 and ``soft_ready`` is 0,
``soft_valid`` and ``soft_data`` hold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``soft_data`` bits
     - Field
   * - [7:0]
     - m_0, metric of symbol bit 0, signed
   * - [15:8] to [47:40]
     - m_1 to m_5, metric m_i at [8i+7:8i]
   * - [56:48]
     - symbol number k mod 512
   * - [62:57]
     - user, 0 to 39
   * - [63]
     - 1 for a stage-2 record, 0 for a stage-1 record

A window sends one record for each user with at least one active finger, in
user order. With the stage count at 2 the records are stage-2 records and leave
in S2, and with the stage count at 1 they are stage-1 records and leave in S1. A
skipped window sends none. At full load records leave about 264 cycles apart.
The metrics and their arithmetic are given in the Hoarfrost-PIC specification,
section Arithmetic.

Backpressure
------------

The block holds up to 8 records, counting the one presented on ``soft_data``.
The window never waits for the decoder. A record that finds the queue full is
dropped, STATUS.DROPPED is set and the drop count in COUNT rises by one, so a
decoder that stalls through a whole window receives exactly the first 8 records.
A stall of up to about 2,000 cycles at full load loses no record.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Port
     - Dir
     - Budget in ``func``, against ``clk``
   * - ``soft_valid``, ``soft_data``
     - out
     - output delay 3.7 ns, leaving 4.19 ns from the registers
   * - ``soft_ready``
     - in
     - input delay 3.7 ns

``soft_valid`` and every ``soft_data`` bit are driven from flops, so they
change once per cycle after the ``clk`` edge and carry no glitch. The budgets
count from the mean arrival of ``clk`` at the block's registers, and the
smallest delay of each is 0 against that arrival. Against the edge at the
block's ``clk`` pin they become those of the hand-off SDC (section
Constraints):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Against the ``clk`` pin (ns), views of release_2_1
     - Slow
     - Fast
   * - ``soft_valid``, ``soft_data``, output ``-max``
     - 0.345
     - 2.324
   * - ``soft_valid``, ``soft_data``, output ``-min``
     - -3.708
     - -1.521
   * - ``soft_ready``, input ``-max``
     - 7.408
     - 5.221
   * - ``soft_ready``, input ``-min``
     - 3.355
     - 1.376

The delay from ``soft_data`` to the decoder's registers plus their setup, less
their clock arrival after the edge at the block's ``clk`` pin, must not exceed
the output ``-max`` figure, and ``soft_ready`` must reach the pin within the
input ``-max`` figure of that edge. With the decoder's registers clocked at the
block's mean register arrival, these are the 3.7 ns budgets of the table above.
Sign-off times these ports with the rest of the block (section Clocks).

Stream across resets
--------------------

A core reset (``rst_n`` low) blocks ``soft_valid`` three ``clk`` edges after
``rst_n`` falls, and ``soft_valid`` falls on the next edge. A record presented
at that edge is transferred if ``soft_ready`` is 1, and otherwise withdrawn
without a transfer. The queue is cleared with the rest of the core. While the
core is in reset ``soft_valid`` is 0 and samples are dropped. After the reset no
record leaves before the first window that starts after the first PN roll,
because the PN phase is unknown until then.

An APB reset alone (``apb_presetn`` low) resets only the APB side of the bridge.
The core keeps running, and windows and records go on unchanged.

Stream at a PN realignment
--------------------------

A PN realignment cuts the window that is running, as in releases 1.3 and 2.0. Two
``clk`` edges after the edge that takes the roll sample, the window's records that
still wait in the block are removed, and its later records are never sent. A
record of that window already on ``soft_data`` is withdrawn without a transfer
if ``soft_ready`` is 0 at that edge. Records of earlier windows stay in the queue
and leave as usual. The discarded records are not counted as drops. The decoder
therefore never receives a record computed across a realignment, and it needs
no rule of its own for them. STATUS.REALIGN still tells software that the
numbering restarted. Release 1.2 sends such records, and their contents are not
defined (Hoarfrost-PIC interface specification, section Realignment during a
window).

The first window after the realignment, k0, reads only samples that ingest
wrote after the roll. No start event fires until ingest has written a ring word
of the new numbering, and until k0's event a commit slot lowers the window delay
D no further than D[11:9] x 512. A finger whose delay lies below the held D is
out of range in k0. It is skipped and sets STATUS.RANGE, so k0's records leave
that finger out, and a user with no other active finger sends no record for k0.
A lower D is reached in the slots after k0's event (Hoarfrost-PIC
specification, section Rates and the window).

Release 2.0 breaks this rule in two cases, and the decoder sees both
(runs/realign_mend.rst):

* After two or more realignments with no ring word written between them, k0
  can start at once on samples of an earlier numbering, and the events after it
  fire on consecutive cycles as overruns until a word of the new numbering is
  written. k0's records are wrong, and the skipped windows send none.
* After a realignment in a window whose commit slot lowers D across a multiple
  of 512, k0 starts on samples taken before the roll, and its records are
  wrong.

Release 2.1 sends the correct records in both cases, and outside them it behaves
as release 2.0. The first window after the realignment can also give other
records in releases 1.3, 2.0 and 2.1 than in release 1.2, because release 1.2
lets the cut window write back into ring samples that the later window reads.
The records of the later releases are the correct ones.

ID reads 0x50494333 in releases 2.0 and 2.1, 0x50494332 in release 1.3 and
0x50494331 in release 1.2, so software can tell release 2.1 from releases 1.2
and 1.3 by ID but not from release 2.0. No port, pin, register address or field
changes between the four releases.

Release 1.3's views are under views/eco/ at its commits (run ``release_1_3``,
runs/release_1_3.rst). The LEF is the same file as release 1.2's, so pins,
outline and obstructions do not move. The five new registers sit on the ``clk`` tree, which moves the mean
register arrival from 3.711 to 3.717 ns at slow in ``func``, and the port delays
of the hand-off SDC files and timing models, which count from it, move by a few
picoseconds. The scan description lists the new registers in chain 0 (1,898
flip-flops) and chain 2 (1,894). Release 1.3 is signed off (run
``release_1_3``): the clean run built these views from the ECO's database, and
the SHA-256 sums of its GDS, SPEF files and netlists are in doc/release.rst.

Hand-off checklist
==================

Each item below is given with the run or check that shows it. The release run
is run ``release_2_1``, the sign-off command and the project's checks on the
release 2.1 database. Acceptance is for the receiving team.

Chip team
---------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Shown by
   * - GDS ``pic_top.gds``
     - sign-off drc and lvs of the release run; ``check-views`` gds
       (outline, pin shapes and labels, nothing on TopMetal2 or TopVia2)
   * - LEF ``pic_top.lef``
     - ``check-views`` lef (outline, pins against the database, obstructions,
       chip layers)
   * - Netlists ``pic_top.v``, ``pic_top_pg.v``
     - written from the final database that the release run checked
       (equiv, lvs); ``check-views`` loads every SDC and times every model
       against ``pic_top.v``
   * - SPEF at slow and fast
     - ``check-views`` spef (ratio to the flow's nominal extraction)
   * - Liberty models, two modes at two corners
     - ``check-views`` liberty (model against flat timing within 20 ps, ports
       without arcs); ``check-views-bad`` (wrong arc, missing OCV, missing arcs)
   * - SDC, two modes at two corners
     - ``check-views`` sdc; sign-off sdc, constrained and exceptions checks of
       the release run on the block's constraints
   * - Timing in both modes at slow and fast, shift skew between the clocks
     - sign-off slack of the release run
   * - Clock insertion per corner
     - the Liberty sessions of ``make views`` (section Insertion delay)
   * - Scan DEF and chain list
     - ``check-views`` scan; the project's scan check (``make check-scan``,
       shift through every chain with ``apb_pclk`` in phase and 10 ns early and
       late) in the release run
   * - Static drop within the block's 1%
     - sign-off ir of the release run
   * - Power and the idle and 10-user ratios
     - sign-off power and the project's power-ratio check (``make check-power``)
       in the release run

Decoder team
------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Shown by
   * - Record format and contents, bit-exact against the model
     - the bench's twelve runs on the RTL and the final netlist (sign-off bench
       and gatesim of the release run)
   * - South-edge budgets of ``soft_valid``, ``soft_data`` and ``soft_ready``
     - sign-off slack of the release run; ``pic_func_slow.sdc`` and
       ``pic_func_fast.sdc`` with ``check-views`` sdc
   * - Backpressure, queue depth and drops
     - bench run ``backpressure`` in the sign-off bench and gatesim of the
       release run
   * - Stream at a PN realignment
     - release 1.3's five realignment cases, played by the runs
       ``backpressure``, ``pnroll``, ``table_update`` and ``overrun`` in the same
       checks (runs/bench_2_0.rst), with the cases ``realign_burst`` in run
       ``pnroll`` and ``realign_delay`` in run ``table_update`` for the first
       window after a realignment (runs/realign_mend.rst); ``make queue-equiv``
       proves the result queue equal to release 1.3's
   * - Stream after a core reset and after an APB reset
     - bench runs ``core_reset`` and ``apb_reset`` in the same checks; the
       project's four-state check (``soft_valid`` known after reset) in the
       release run
