==================================
Hoarfrost-PIC integration notes
==================================

Hoarfrost-PIC (block ``pic``, top module ``pic_top``) is a two-stage parallel
interference canceller for the IS-95 reverse link. The chip holds one instance
per sector, each between the sample distributor to its north and the symbol
decoder to its south. It takes chip x2 samples of two antennas, cancels the
regenerated signal of every finger and sends six soft metrics per user and
symbol to the decoder. It is a flat hardened block on IHP SG13G2 with seven
single-port SRAM macros inside, timed at 122.88 MHz. The function and the
register map are given in the Hoarfrost-PIC specification and the Hoarfrost-PIC
interface specification.

The figures below come from the routed and extracted final database of the whole
run ``signoff_clean`` (runs/signoff_clean.rst), built by ``make signoff`` from a
clean checkout, unless a paragraph names another run. Later commits change the
ECO and the scan order, not the pins, the clocks or the outline.

Pins
====

Every input is timed as driven by sg13g2_buf_4 and every output as loading
10 fF. Every data port has its own buffer inside the block, and every
functional output is driven from a flop. The budget is the largest input or
output delay of the port in functional mode, and its smallest delay is 0 in
every mode. In the shift mode every port has 16 ns against its 40 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 11 11 34

   * - Name
     - Dir
     - Width
     - Edge
     - Layer
     - Clock
     - Budget (``func``)
   * - ``clk``
     - in
     - 1
     - west
     - Metal3
     -
     - clock, 8.138 ns
   * - ``apb_pclk``
     - in
     - 1
     - west
     - Metal3
     -
     - clock, 20 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - Metal3
     - ``clk``
     - input 4.069 ns (half the period)
   * - ``apb_presetn``
     - in
     - 1
     - west
     - Metal3
     - ``apb_pclk``
     - input 10 ns
   * - ``smp_valid``, ``smp_pnroll``
     - in
     - 1
     - north
     - Metal2
     - ``clk``
     - input 3.3 ns
   * - ``smp_data``
     - in
     - 32
     - north
     - Metal2
     - ``clk``
     - input 3.3 ns
   * - ``soft_valid``
     - out
     - 1
     - south
     - Metal2
     - ``clk``
     - output 3.7 ns
   * - ``soft_data``
     - out
     - 64
     - south
     - Metal2
     - ``clk``
     - output 3.7 ns
   * - ``soft_ready``
     - in
     - 1
     - south
     - Metal2
     - ``clk``
     - input 3.7 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - west
     - Metal3
     - ``apb_pclk``
     - input 10 ns
   * - ``apb_paddr``
     - in
     - 13
     - west
     - Metal3
     - ``apb_pclk``
     - input 10 ns
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - Metal3
     - ``apb_pclk``
     - input 10 ns
   * - ``apb_prdata``
     - out
     - 32
     - west
     - Metal3
     - ``apb_pclk``
     - output 10 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - west
     - Metal3
     - ``apb_pclk``
     - output 10 ns
   * - ``irq``
     - out
     - 1
     - west
     - Metal3
     - ``apb_pclk``
     - output 10 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - west
     - Metal3
     - ``clk``
     - held at 0, not timed
   * - ``scan_in``
     - in
     - 6
     - west
     - Metal3
     - ``clk``
     - input 4.069 ns
   * - ``scan_out``
     - out
     - 6
     - west
     - Metal3
     - ``clk``
     - output 4.069 ns
   * - ``VDD``, ``VSS``
     - inout
     -
     -
     - TopMetal1
     -
     - supply straps (section Supplies)

Port delays count from the clock edge as it arrives, on average, at the
block's registers, not from the edge at the clock pin. An input delay of 3.3 ns
therefore means that ``smp_data`` reaches the pin 3.3 ns after the mean register
clock arrival, and an output delay of 3.7 ns is what the receiver needs before
the next such arrival. The handed-off constraints carry this as a
``-reference_pin`` on every port delay, naming the register clock pin nearest
the mean arrival. The APB pins and ``irq`` belong to the ``apb_pclk`` domain, so
the chip must time them against that clock only. ``apb_paddr[1:0]`` is unused
inside the block and has no timing arc.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 122.88 MHz (8.138 ns)
     - 25 MHz (40 ns)
     - everything except the APB side of the bridge
   * - ``apb_pclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - APB slave, its half of the crossing, BRIDGE register, ``irq``

In functional mode the two clocks are asynchronous. Every signal between them passes a two-flop
synchronizer or is held stable by a synchronized handshake. The only timing
exceptions are on that crossing, a ``set_max_delay -ignore_clock_latency`` of
8.0 ns with ``set_false_path -hold`` in each direction. Setup uncertainty is
0.25 ns and hold uncertainty 50 ps in both modes, and the constraints apply 5%
on-chip variation to cells and wires, early and late.

The SRAM clock pins hang on an early branch of the ``clk`` tree, which reaches
them about 1.0 ns ahead of the registers at the slow corner and about 0.45 ns at
the fast corner. The offset covers the SRAMs' hold requirement at their data and
address pins and gives the read path to the capture registers its margin (see
the Hoarfrost-PIC specification, section Clock tree). The branch is inside the
block and invisible at its pins. The Liberty models carry the block's own clock
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` and ``apb_pclk``, for the chip's clock tree to balance against. On the
final database of run ``signoff_clean``, with extracted parasitics, the register
clock arrives at a mean of 3.262 ns after the ``clk`` pin at the slow corner
(1.402 ns at the fast corner), the ``apb_pclk`` registers at a mean of 3.454 ns
(1.481 ns), and the SRAM clock pins at 2.135 to 2.528 ns (0.924 to 1.085 ns),
about 1.0 ns and 0.4 ns ahead of the register mean. The Liberty sessions of
``make views`` print these figures for their corner.

Resets
======

Each domain has its own active-low reset, and either may be asserted and
released alone.

``rst_n`` is synchronized on assertion as well as on release. Three ``clk``
edges after it falls every SRAM write is blocked and ``soft_valid`` falls on the
next edge. Sixteen cycles later the core is cleared. The release comes three
``clk`` edges after ``rst_n`` rises. ``rst_n`` must stay low for at least 24
``clk`` cycles with ``clk`` running, so the chip's reset controller must keep
``clk`` running through the reset. At the pins the core reset ends as follows:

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

A core reset keeps the context SRAM's contents and clears everything else of
the core, and the APB side keeps working during it.

``apb_presetn`` asserts asynchronously and is released through a two-flop
synchronizer in the ``apb_pclk`` domain. It resets only the APB side of the
bridge, BRIDGE and ``irq``, and the core keeps running. ``apb_pready`` is 0
while the APB side is in reset, and the first access after ``apb_presetn`` rises
completes normally, even one presented in the first cycle. In ``test_mode`` both
resets bypass their synchronizers so that the scan controller drives them.

The context SRAM holds random data at power-up, so software must load every
finger entry and both regeneration orders before it sets CTRL.EN (Hoarfrost-PIC
interface specification, section Initial load).

Test and scan
=============

The block has full scan in six chains, each from ``scan_in[i]`` to
``scan_out[i]``, stitched in placement order. ``test_mode`` is static, 0 in
functional use and 1 in every scan mode. ``scan_en`` selects the scan inputs of
every flop and opens every clock gate through its SCE pin. In functional use
``test_mode`` and ``scan_en`` must be tied or driven to 0, and ``scan_in`` is
ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Chain
     - Flops
     - Lockup latches
     - Note
   * - 0
     - 1,894
     - 0
     -
   * - 1, 2, 3
     - 1,893 each
     - 0
     -
   * - 4
     - 1,893
     - 2
     - sg13g2_dllrq_1 where the chain enters and leaves the ``apb_pclk`` flops
   * - 5
     - 1,893
     - 0
     -

The lengths are those of the stitched database (build/flow/6_scan_chains.json).
No chain ends on the first stage of a synchronizer, and from commit 7388b7d no
such stage feeds a lockup latch either (the final database of run
``signoff_clean`` still had one, see runs/signoff_clean.rst). The functional constraints hold ``test_mode`` and ``scan_en`` at
0. The shift constraints hold ``test_mode`` at 1 and time ``scan_en`` as a live
input, so shift, capture and the enable's own transitions are all timed. Both
clock pins must carry the same 25 MHz test clock, in phase, because chain 4
passes from ``clk`` flops to ``apb_pclk`` flops and back. Every port, the scan
pins and ``scan_en`` among them, has an input or output budget of 16 ns against
that clock.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal (1.08 V
at the slow corner and 1.32 V at the fast corner). The SRAMs' VDD!, VDDARRAY!
and VSS! are joined to them inside the block. The supply pins are vertical
TopMetal1 straps, 3.2 um wide, which run the height of the core (y = 11.12 to
1,069.96 um). There are 42 pairs at a pitch of 75.6 um, the first VSS strap at
x = 20.48 um and each VDD strap 6.4 um east of its VSS strap. Inside, the straps
feed Metal1 rails along every row and Metal5 straps over each SRAM.

The chip grid must connect on TopMetal2, with horizontal straps across the
block and TopVia2 at their crossings with the TopMetal1 straps of the same net,
spread along the straps' length. The block places nothing on TopMetal2.

The static drop limit is 3% of the supply on each rail. Because the drop of the
chip grid and that of the block add, the limit is split: at most 1% (12 mV at
1.20 V) from the block's TopMetal1 pins to any cell or SRAM supply pin, and at
most 2% (24 mV) in the chip grid up to those pins. The block's own drop is
estimated at about 0.04% per rail at full load when its straps are fed along
their length (Hoarfrost-PIC specification, section Power grid). Fed only at the
north and south ends, each strap adds about 1.2 mV. The sign-off analysis of run
``signoff_clean`` on the routed design, with the straps fed as the sign-off
configuration gives, is quoted in runs/signoff_clean.rst.

Views
=====

``make views`` builds every view from the final database into ``build/views/``.
The make variable ``VIEWS_DB`` names the database (default
``build/flow/pic_final.odb``), ``VIEWS_GDS`` the stream and ``VIEWS_STAGE``
whether it is the final or the placed database. Each Liberty model is written
in an OpenROAD session of its own with only its corner's libraries and
parasitics loaded, and from the constraints without the port driving cell,
because the model would otherwise count the driver's delay into every arc.
Every model is read back in OpenSTA through a shell module that instantiates it
and times each port, and in Yosys. A view that cannot be built fails the target.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - File
     - Corner
     - Written by
     - Make target
   * - ``pic_top.gds``
     - all
     - KLayout, streamed by the back end
     - ``views``, ``build/views/pic_top.gds``
   * - ``pic_top.lef``
     - all
     - OpenROAD ``write_abstract_lef``
     - ``views``, ``build/views/pic_top.lef``
   * - ``pic_top.v``
     - all
     - OpenROAD ``write_verilog``
     - ``views``, ``build/views/pic_top.v``
   * - ``pic_top_pg.v``
     - all
     - OpenROAD ``write_verilog -include_pwr_gnd``
     - ``views``, ``build/views/pic_top_pg.v``
   * - ``pic_top_slow.spef``
     - slow, max RC
     - OpenRCX ``extract_parasitics``
     - ``views``, ``build/views/pic_top_slow.spef``
   * - ``pic_top_fast.spef``
     - fast, min RC
     - OpenRCX ``extract_parasitics``
     - ``views``, ``build/views/pic_top_fast.spef``
   * - ``pic_top_func_slow.lib``
     - slow
     - OpenSTA ``write_timing_model``
     - ``views``, ``build/views/pic_top_func_slow.lib``
   * - ``pic_top_func_fast.lib``
     - fast
     - OpenSTA ``write_timing_model``
     - ``views``, ``build/views/pic_top_func_fast.lib``
   * - ``pic_top_shift_slow.lib``
     - slow
     - OpenSTA ``write_timing_model``
     - ``views``, ``build/views/pic_top_shift_slow.lib``
   * - ``pic_top_shift_fast.lib``
     - fast
     - OpenSTA ``write_timing_model``
     - ``views``, ``build/views/pic_top_shift_fast.lib``
   * - ``pic_func.sdc``
     - slow
     - OpenSTA ``write_sdc``
     - ``views``, ``build/views/pic_func.sdc``
   * - ``pic_shift.sdc``
     - slow
     - OpenSTA ``write_sdc``
     - ``views``, ``build/views/pic_shift.sdc``

The slow corner is 1.08 V and 125 C (SRAMs at their slow view) and the fast
corner 1.32 V and -40 C (SRAMs at their fast view, -55 C). The platform's
extraction rules are nominal, so max and min RC scale the extracted capacitance
by 1.12 and 0.88, the spread of the kit's corner rule sets. The plain netlist
leaves out cells without signal pins, and the netlist with supply pins keeps
every cell for LVS. The SDC files are the block's constraints for each mode as
written after the clock tree, so their port delays carry the reference pins
described in section Pins. The ``func`` models hold ``test_mode`` and
``scan_en`` at 0, and the ``shift`` models hold ``test_mode`` at 1 and time
``scan_en``, so ``test_mode`` has no arcs in any model and ``scan_en`` has arcs
only in the ``shift`` models.

Outline
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (final database, run ``signoff_clean``)
   * - die
     - 3,195.36 x 1,081.08 um, origin at the south-west corner
   * - core
     - 3,175.20 x 1,058.40 um, inset 10.08 um on the west and east edges and
       11.34 um on the north and south edges
   * - north pins
     - ``smp_*`` (34) on Metal2, x = 1,597 to 1,629 um
   * - south pins
     - ``soft_*`` (66) on Metal2, x = 2,620 to 2,683 um
   * - west pins
     - APB, ``irq``, clocks, resets, test and scan (101) on Metal3, y = 344 to
       866 um
   * - east edge
     - no pins

The macros stand in two rows along the long edges, flush with the core. The
north row holds ``u_ring0_even``, ``u_ring0_odd`` and ``u_context``, and the
south row ``u_ring1_even``, ``u_ring1_odd``, ``u_decisions`` and
``u_fingers``. The pin positions follow the gaps between the macro rows and are
set again by the flow at every run, so the LEF of the final database is the
reference.

The abstract obstructs Metal1 to Metal5 over the whole die, so the chip must
route no signal across the block and reach every pin from outside the die
edge, with room for the pin escapes along the north, south and west edges.
TopMetal1 carries only the block's supply straps, and TopMetal2 is left to the
chip. The block is delivered in R0, with the sample pins facing the
distributor to the north.

Status
======

The views of run ``signoff_clean`` were built by ``make views`` on the final
database (commit ee0fff2, whose flow is that of 1f32faa): the GDS, the LEF, both
netlists, the SPEF files of both corners (the kit's nominal extraction rules,
capacitance scaled by 1.12 for slow and 0.88 for fast), the four Liberty models,
each written in a session of its own with one corner loaded, and both SDC
files. Each model was read back in OpenSTA through a shell that instantiates it
and in Yosys; every port but ``scan_en``, ``test_mode`` and the two unread
address bits has timing arcs in the ``func`` models. In that read-back the clock
ports are ideal, so the hold checks at the model's inputs show the block's
insertion delay (-2.92 ns at slow, -1.23 ns at fast in ``func``) until the chip's
tree, balanced to the ``min_clock_tree_path`` arcs, is in. The views are not
committed; ``make views`` rebuilds them from the committed files.
