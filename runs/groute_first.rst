Global route after the clock tree
=================================

Global routing ran on Metal2 to Metal5 with the capacity of Metal2 cut by 0.65, Metal3 by 0.5
and Metal4 and Metal5 by 0.15, so that pin access and short hops do not crowd the lower layers
in detailed routing. It finished without overflow after five extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          224485        110219           49.10%             0 /  0 /  0
   Metal3          404720        204715           50.58%             0 /  0 /  0
   Metal4          548346         70020           12.77%             0 /  0 /  0
   Metal5          687019        125299           18.24%             0 /  0 /  0
   Total          1864570        510253           27.37%             0 /  0 /  0

Metal4 and Metal5 keep most of their capacity, so the design has room for the ECO's reroutes.
On the routed estimate the worst setup slack was -0.21 ns on 11 endpoints (the worst at
``rmw_wr_data[68]``), which repair brought to +0.08 ns with one buffer and one resized cell.
Hold read -0.01 ns.

The first attempt also repaired hold here, to a 0.05 ns margin. Each hold buffer reroutes its
nets, and the repair placed 30 buffers in about 20 minutes with 136 endpoints to go, so it was
stopped. The tree stage now repairs hold to 0.1 ns on placement estimates (1,065 buffers in
seconds), global routing repairs only setup, and the ECO stage repairs hold on extracted
parasitics.

Antenna repair on the guides found 88 violations, then 54, and placed 56 diodes
(sg13g2_antennanp), after which the guides showed none.

Pin access reports 275 SRAM pins as off the Metal2 tracks (DRT-0418), because the macros do not
stand on a multiple of the 0.48 um track pitch. The pins are still reached off grid.

=========================  ==================  ==================
figure                     before repair       after repair
=========================  ==================  ==================
worst setup slack (slow)   -0.21 ns            +0.08 ns
total negative slack       -1.5 ns             0.00 ns
worst hold slack           -0.01 ns            -0.01 ns
overflow                   0                   0
antenna violations         88                  0
=========================  ==================  ==================

The stage took 8 minutes on 8 threads.
