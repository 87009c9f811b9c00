First synthesis of the full RTL
===============================

The first synthesis of the complete RTL (``LANES`` = 1) was run with the slow Liberty, the
delay-oriented ABC script and no ABC buffering. It sets the cell count from which the lane count
is chosen and the outline that the floorplan derives.

.. code-block:: text

   48977 9.22E+05 cells
   11578 5.67E+05   sg13g2_dfrbpq_1
     138 4.26E+03   sg13g2_slgcp_1
   Chip area for module '\pic_top': 922140.109800
     of which used for sequential elements: 567192.326400 (61.51%)

The 48,977 cells include the seven macros and one tie cell of each kind. The tie-high net reaches
10,470 pins, mostly the reset pins of flops without a reset, and the floorplan splits it into
1,309 cells of eight pins. Flops make up 61% of the cell area.

========================  ============  ================
figure                    plan          first synthesis
========================  ============  ================
synthesized cells         28,500        48,977
flops                     7,550         11,578
clock gates                             138
standard-cell area        0.70 mm2      0.92 mm2
core at 52%               2,985 x 995   3,198 x 1,066
========================  ============  ================

With one lane the count is already 72% over the estimate, so it leaves only ``LANES`` = 1, and the
flop count is the first figure to bring down. By unit, the flops lie in ``u_detect`` (2,722),
``u_fht`` (2,037), ``u_cancel`` (1,852), ``u_ring`` (1,174), ``u_apb`` (841), ``u_lane`` (681)
and ``u_out`` (457), with 1,379 more at the top level. Placement was not run in this record.
