Scan inputs left open until stitching
=====================================

Scan replacement first left the SCD pin of every scan flop open until the chains are stitched
after global placement. The flow's timing gate at global placement then stopped on them.

.. code-block:: text

   Warning: There are 11578 unconstrained endpoints.
   Error: timing setup has 1 kinds of problem

Each open SCD pin is an endpoint without an arrival, so the gate cannot tell them from a real
unconstrained endpoint. Scan replacement now connects SCD to the flop's own Q until stitching.
No pin is open, every endpoint is constrained, and the placer sees no chain order that would
pull flops together before the chains are built by location.

=========================  ===============  ================
figure                     SCD open         SCD on own Q
=========================  ===============  ================
unconstrained endpoints    11,578           0
global placement gate      stopped          passed
=========================  ===============  ================
