Placement repair in two rounds
==============================

The full RTL (``LANES`` = 1) was taken through every stage up to legal placement with 8 threads.
Timing is at the slow corner with ideal clocks, scan flops and clock gates in place, 5% derates
and 0.25 ns of setup uncertainty. The RTL had changed since the first synthesis, and this run
synthesized 45,697 cells (887,961 um2, 11,361 flops, 146 clock gates).

.. code-block:: text

   ties: sg13g2_tiehi drives 10734 pins on 1342 cells
   outline: core 3175.20 x 1058.40 um, cells 898563 um2, macros 844160 um2, utilization 51.9%
   scan chain 4: 1893 flops, 2 lockup latches
   worst slack max -2.95
   [INFO RSZ-0094] Found 11523 endpoints with setup violations.

At global placement the worst endpoints are the SCE pins behind ``scan_en`` (-2.95 ns). Its
half-period input budget leaves 3.8 ns for a tree to 11,500 pins across the core, and the
placer's own buffering gives it nine levels of small buffers. With one round of repair before
legalization the block ended at -0.130 ns, still on those pins, because legalization spent what
the repair had won. The repair now aims 0.1 ns beyond zero and runs a second time after
legalization, which costs about 35 s.

=========================  ================  ================
figure                     one round         two rounds
=========================  ================  ================
worst slack                -0.130 ns         -0.022 ns
total negative slack       -11.508 ns        -0.177 ns
placed cells               52,908            52,913
standard-cell area         1,108,508 um2     1,108,789 um2
utilization                58.1%             58.1%
=========================  ================  ================

The 18 failing endpoints are all SCE pins of ``u_detect.user_sum``, so the remaining miss is in
the scan-enable tree and not in the RTL. The tightest functional paths are these:

=================================  ===================================  ========
endpoint                           start                                slack
=================================  ===================================  ========
``u_ring.capture[125]``            ``u_ring0_odd`` A_DOUT (6.78 ns)     +0.24 ns
``u_ring.capture[252]``            ``u_ring1_odd`` A_DOUT               +0.26 ns
``u_ring.capture[128]``            ``u_ring1_even`` A_DOUT              +0.35 ns
=================================  ===================================  ========

The ring capture registers take the SRAM's derated access, and the early branch of the SRAM
clock, which gives them their margin, comes with the clock tree. In the previous run, on an earlier
version of the RTL, the lane's antenna select ``u_ring.lane_ant_stage[2]`` (129 pins, and 128 more on its
inverted copy) came next at +0.26 ns through a chain of six buffers.

The stages took 49 s (synthesis), 7 s (floorplan), 5 s (grid), 3 s (scan replacement), 160 to
190 s (global placement), 9 s (stitching) and 121 s (repair and legalization). Hold, routing,
drop and the shift mode were not analysed. The placed count is 71% over the plan's 31,000.
