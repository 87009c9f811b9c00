Clock tree with the early SRAM branch
=====================================

The first tree was built with the tree builder's defaults for buffers and clustering, sinks eight
to a leaf buffer, 100 um between trunk buffers and the SRAM clock pins taken off the clock net.
It used only sg13g2_buf_16 (3,592 of them) and grouped the 144 clock gates four to a buffer
within 1,569 um, so each gate hung on a trunk of repeaters every 100 um across the die.

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
   [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
   [INFO CTS-0036]  inserted 155 delay buffers

The registers' clock arrived between 3.27 and 3.95 ns at the slow corner (mean 3.60 ns). The
tree now takes sg13g2_buf_4 and sg13g2_buf_8 with a sg13g2_buf_16 root, clusters the gates
within 300 um and the registers within 100 um, and places trunk buffers 200 um apart. The
arrivals fell to 2.94 to 3.53 ns (mean 3.22 ns) with 2,960 buffers, 1,279 of them size 8.

The builder still left the root buffers of 14 gated subtrees with 16 or 32 branches, against
the fanout limit of 8. The script splits those loads by position into groups of eight behind new
buffers, which adds one level to the whole subtree.

The SRAM clock pins are joined after the tree is built, each through a tap buffer on the trunk
node near its macro whose arrival puts the pin 1.0 ns ahead of the registers' mean at the slow
corner. The first choice, from an estimate of the tap's delay, left the two macros in the west
corners 0.54 and 0.64 ns ahead, because no trunk node within 500 um was early enough. The script
now measures each pin, moves a late tap to an earlier node by its error with a wider search, and
delays an early one with buffers. All seven pins land within 0.02 to 0.05 ns of the target:

.. code-block:: text

   sram branch: registers at 3.295 ns, target 2.295 ns (slow)
   sram branch: u_ring.u_ring0_even.u_sram at 2.252 ns, 1.043 ns ahead of the registers
   sram branch: u_ring.u_ring1_even.u_sram at 2.276 ns, 1.020 ns ahead of the registers

Timing repair after the tree first stopped at -1.69 ns on the scan-enable pins. Placement had
buffered ``scan_en`` (11,700 pins) and the core reset (993 pins) with sg13g2_buf_1 and _2 at the
leaves, which took up to 0.7 ns a level against the half-period input budget. Every buffer and
inverter in those two trees is now made a size 4 before repair. The ties that served SRAM pins
along a 784 um macro edge gave 0.99 ns of transition at A_BIST_ADDR (limit 0.38 ns), so every
tied macro pin now has a tie cell within four pins of it, and any other tie net wider than 200 um
is split by position.

The paths from ``scan_en`` and ``test_mode`` into the apb_pclk flops remain. Their input delay
of half a core period counts from the tree's mean arrival, so they reach the 8 ns crossing bound
at 7.4 ns before any wire. The flow leaves them out of its own repair, and sign-off times them.

========================================  ============  ============
figure (slow corner, placement estimate)  first tree    final tree
========================================  ============  ============
register clock arrival                    3.27-3.95 ns  2.94-3.53 ns
SRAM clock pins ahead of the registers    not joined    0.98-1.04 ns
worst setup slack, clk group              -0.96 ns      0.00 ns
worst setup slack, all groups             -1.68 ns      -0.43 ns
total negative slack                      -712.7 ns     -15.9 ns
worst hold slack                          0.05 ns       0.05 ns
hold buffers                              462           395
worst transition                          -0.61 ns      -0.03 ns
========================================  ============  ============

The remaining -0.43 ns is the ``test_mode`` path into the APB flops, and the -0.03 ns transition
is one tie net on reset pins, which the tie split above now covers.
