SRAM pin registers at the pin edges
===================================

Every SRAM pin is driven by a register or captured by one (DR-6), and the specification places
those registers just beyond each pin-edge halo. Until commit eb20990 nothing held them there.
Timing-driven global placement pulled the read-capture registers towards their loads, read
nets reached 243 um and up to 65 fF against the outputs' 64 fF, and the ECO buffered 45 to 54
of them at their pins, on the path that the SRAM access already dominates.

From eb20990, flow/global_place.tcl finds the registers by query from each macro's pins (the
driver of every input net and every flop whose D pin loads an output net) and packs them into
the rows beyond the halo of the pin edge before global placement. Each takes the free span
nearest the mean x of its pins in the row that adds the least distance from the edge, with six
free sites beside it, within 60 um of the halo. They are held through both rounds of global
placement and are legal when placement is legalized. 850 registers are packed, 0.4 um from
their aim along the edge on average.

scripts/sram_read_paths.tcl reads a final database with its slow-corner SPEF and gives, for
each macro, the worst setup path through its read data, the longest read net and its heaviest
extracted load, and the ECO buffers on those nets.

Before, final database of commit 2751092 (runs/signoff_fixes.rst):

.. code-block:: text

   macro                         slack ns    net um   load fF buffers  endpoint
   u_cancel.u_decisions.u_sram      1.178     243.4     39.99      15  dec_rd_data[30]$_DFF_P_/D
   u_detect.u_fingers.u_sram        2.640     224.8     43.60       4  u_detect.capture_q[10]$_DFF_P_/D
   u_ring.u_ring0_even.u_sram       1.120     236.1     32.32       0  u_ring.capture[0]$_DFF_P_/D
   u_ring.u_ring0_odd.u_sram        1.408     233.4     40.99       4  u_ring.capture[123]$_DFF_P_/D
   u_ring.u_ring1_even.u_sram       1.243     123.8     22.65       0  u_ring.capture[128]$_DFF_P_/D
   u_ring.u_ring1_odd.u_sram        1.305     238.7     45.32      17  u_ring.capture[251]$_DFF_P_/D
   u_seq.u_context.u_sram           2.585     243.2     46.95      14  ctx_rd_data[50]$_DFF_P_/D

Final database of run signoff_closure (commit 3c64e22), with a sg13g2_buf_16 clock tree root:

.. code-block:: text

   macro                         slack ns    net um   load fF buffers  endpoint
   u_cancel.u_decisions.u_sram      1.957      38.6      8.31       0  dec_rd_data[11]$_DFF_P_/D
   u_detect.u_fingers.u_sram        2.981      39.0      8.68       0  u_detect.capture_q[14]$_DFF_P_/D
   u_ring.u_ring0_even.u_sram       1.671      34.7      8.74       0  u_ring.capture[42]$_DFF_P_/D
   u_ring.u_ring0_odd.u_sram        1.681      34.7      8.86       0  u_ring.capture[74]$_DFF_P_/D
   u_ring.u_ring1_even.u_sram       1.780      34.7      8.85       0  u_ring.capture[168]$_DFF_P_/D
   u_ring.u_ring1_odd.u_sram        1.587      39.7      9.58       0  u_ring.capture[255]$_DFF_P_/D
   u_seq.u_context.u_sram           3.192      35.8      9.15       0  ctx_rd_data[46]$_DFF_P_/D

After, final database of run signoff_release (commit c576473):

.. code-block:: text

   macro                         slack ns    net um   load fF buffers  endpoint
   u_cancel.u_decisions.u_sram      2.093      38.6      9.40       0  dec_rd_data[11]$_DFF_P_/D
   u_detect.u_fingers.u_sram        3.346      39.0      8.71       0  u_detect.capture_q[14]$_DFF_P_/D
   u_ring.u_ring0_even.u_sram       1.856      34.7      8.30       0  u_ring.capture[56]$_DFF_P_/D
   u_ring.u_ring0_odd.u_sram        1.591      34.7      9.04       0  u_ring.capture[72]$_DFF_P_/D
   u_ring.u_ring1_even.u_sram       1.860      34.7      8.76       0  u_ring.capture[178]$_DFF_P_/D
   u_ring.u_ring1_odd.u_sram        1.741      39.7      9.33       0  u_ring.capture[253]$_DFF_P_/D
   u_seq.u_context.u_sram           3.155      35.8      8.60       0  ctx_rd_data[34]$_DFF_P_/D

The loads above are the net's wire and pin capacitance at slow, measured after the ECO, so a
buffered net shows the load up to its buffer. After placement the read nets of the first
build with the packing measured 28 um median and 39 um at most, against 61 and 342 um. The
ECOs of signoff_closure and signoff_release found no read net over 48 fF and buffered none. In
signoff_release the four ring macros' read paths have 0.18 to 0.74 ns more slack at slow than
before the packing (0.27 to 0.55 ns in signoff_closure).

Between the two runs the read nets keep their lengths and their loads differ by at most 1.1 fF.
The read-path slack changes by -0.090 ns (u_ring0_odd) to +0.365 ns (u_fingers), because the
sg13g2_buf_4 tree root and delay buffers of signoff_release move the clock arrival at the
macros and at the capture registers. The port-skew step of its ECO moved six port registers
(four behind new buffers), none of them a read-capture register. The last table comes from
scripts/sram_read_paths.tcl in OpenROAD (4 threads).
