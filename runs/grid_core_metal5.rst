Power grid with Metal5 straps across the core
=============================================

The first grid ran Metal5 straps (2.2 um, pitch 45.36 um) across the whole core beside the
TopMetal1 straps, with the Metal1 rails joined to TopMetal1 and Metal5 joined to TopMetal1. The
grid generator could not connect the rails between the Metal5 straps and stopped.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 237.9200) - (3207.8400, 257.2600) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 283.2800) - (3207.8400, 302.6200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

It reported 27 such channels, one between each pair of Metal5 straps, over the full core width.
The Metal1 rails and the Metal5 straps run in the same direction, so the rails can only reach
the grid through the TopMetal1 via stacks, and the generator appears to treat every band between two
Metal5 straps as a channel that it has to repair.

The Metal5 straps were then kept to the SRAMs, in a macro grid that joins their Metal4 supply
pins to Metal5 and Metal5 to the TopMetal1 straps above. The rails reach TopMetal1 directly.
This also leaves Metal5 free for signals over the standard cells, and Metal5 over the SRAMs is
the only layer by which signals can cross them.

====================  =========================  =========================
figure                Metal5 across the core     Metal5 over the SRAMs
====================  =========================  =========================
grid stage            stopped at PDN-0179        passed
supply check          not reached                every shape connected
macro supply pins     not reached                all 21 on the grid
====================  =========================  =========================

Static drop was not analysed here.
