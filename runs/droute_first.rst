Detailed route, fill and the first ECO
======================================

The first detailed route stopped at once, because the router no longer takes its layer range as
arguments:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the range with ``set_routing_layers`` (Metal2 to Metal5, Metal1 for pin
access). The second run converged in six passes and 25 minutes on 8 threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 17577.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

The check on the routed wires then found nine nets over the antenna ratio, which one round of
12 diodes and a second routing pass cleared. The wire length is 3.65 m, 23% of it on Metal2,
39% on Metal3, 13% on Metal4 and 25% on Metal5.

After fill the database was extracted with the kit's rules, scaled to the corners as sign-off
scales them. The slow corner missed setup by 0.50 ns on 14 endpoints, all behind the lane's
antenna select (``u_lane.held_q[56]``, the path that the placement record names), and hold
missed by 4 ps at slow and met by 2 ps at fast:

.. code-block:: text

   routed slow: setup -0.497 ns (total -5.178), hold -0.004 ns
   routed fast: setup 2.685 ns (total 0.000), hold 0.002 ns

The ECO stage resized two cells on that path and placed 59 hold buffers to a 0.05 ns margin,
then routed the 124 nets on changed cells again.
