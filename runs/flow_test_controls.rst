Rebuild with the test controls free in the flow
===============================================

The back end was rebuilt from legal placement with the fixes that the first sign-off called
for (the APB clock root delayed to the core tree's mean, clock wires over 300 um buffered,
SRAM read nets buffered at the pin in the ECO). It stalled at global route:

.. code-block:: text

   worst slack max -0.53
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    ...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.531 |      -44.1 ...
         23* |       0 |       1 |        6 |      0 |     3 |    +0.0% |   -0.069 |      -43.5 ...

After 65 minutes the setup repair had placed six buffers, and the run was stopped. The tree
stage's own report showed the cause of a second fault:

.. code-block:: text

   u_detect.user_sum[608]$_DFF_P_/SCE      2.51  351.61 -349.10 (VIOLATED)

The scan enable was one net of 11,505 pins with no buffer. Since the functional constraints
hold ``scan_en`` and ``test_mode`` at 0 (the sign-off mode's own setting), the flow, which reads
the same file, saw a constant net: placement's ``repair_design`` left it alone, and no shift path
from a flop's Q to the next flop's SCD was timed, so none could get hold repair. The first
routed database had been placed before that constraint was added, which is why it did not show.

Two changes followed:

* Every flow stage reads the constraints through ``read_flow_constraints`` (flow/load.tcl),
  which reads constraints/pic_func.sdc and undoes the case analysis on ``scan_en`` and
  ``test_mode``. The enable and the shift paths are then timed at the core clock, tighter
  than the shift mode's 40 ns, and sign-off's modes hold the controls as their files say.
* The tree stage repairs setup with a 0.4 ns margin (``SETUP_MARGIN_CTS_NS``), because the
  global route's estimate read 0.75 ns worse than the placement estimate on the same tree.

The placed database now drives ``scan_en`` through one sg13g2_buf_4 into a buffered tree. The
tree stage found 1,036 endpoints inside the setup margin and 1,095 hold misses (1,041 hold
buffers), and ended at +0.26 ns setup and +0.10 ns hold on placement estimates. Global route
then read +0.01 ns setup and -0.00 ns hold, with no overflow, and the stage took 7 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          224485        110748           49.33%             0 /  0 /  0
   Metal3          404720        205569           50.79%             0 /  0 /  0
   Metal4          548346         69788           12.73%             0 /  0 /  0
   Metal5          687019        125717           18.30%             0 /  0 /  0
   Total          1864570        511822           27.45%             0 /  0 /  0

Antenna repair on the guides found 100 violations, placed 64 diodes, and ended with none.
Figures from build/flow/8_cts.log and build/flow/9_groute.log of commit 1f32faa, 8 threads.
