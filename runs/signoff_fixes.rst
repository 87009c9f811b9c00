Stitch and ECO fixes for the three open checks
==============================================

Three checks stayed open in runs/signoff_clean.rst. Two commits change the flow for them:

* 7388b7d, flow/scan_stitch.tcl: the flop ahead of the ``apb_pclk`` segment and the segment's
  last flop feed a lockup latch, so neither may be a synchronizer's first stage; the nearest
  flop that may takes the last place, and the stitch stops with an error if one would remain.
* 7388b7d and 2751092, flow/eco.tcl: after the functional repairs, the exceptions between the
  two clocks are removed, the shift constraints are laid over the rest, hold within each clock
  is set false, and the paths between ``clk`` and ``apb_pclk`` are repaired to 0.1 ns. SRAM read
  nets whose extracted load at slow exceeds 48 fF are buffered at the pin, besides those over
  250 um.

The first try of the shift repair, without the false hold within each clock, put a 0.6 ns delay
cell on the ``soft_ready`` input, which functional repair had refused for setup's sake:

.. code-block:: text

   func slow: setup -0.454 ns (total -0.772), hold 0.210 ns (total 0.000)

With the repair held to the crossing, the back end was rebuilt from the stitch (commit 2751092,
8 threads). The ECO buffered 54 SRAM read nets, repaired the shift hold from -0.043 to +0.102 ns
and rerouted 868 nets with no routing violation:

.. code-block:: text

   func slow: setup 0.093 ns (total 0.000), hold 0.210 ns (total 0.000)
   func fast: setup 2.722 ns (total 0.000), hold 0.040 ns (total 0.000)

``signoff run --only parasitics,slack,clocks,electrical,structure,crossings,sdc,constrained,exceptions,corners``
on that database (build/signoff_t3) passed every item of those checks; each of the three
pending rows of ee0fff2 then failed only as a row under which nothing fails, and was removed:

=======================================  ==============================
figure                                   run
=======================================  ==============================
setup slack, func (slow, typ, fast)      +0.093, +1.801, +2.722 ns
hold slack, func (slow, typ, fast)       +0.210, +0.122, +0.040 ns
hold slack, shift (slow, typ, fast)      +0.210, +0.122, +0.040 ns
setup slack, shift (slow)                +17.32 ns
clock slew (worst)                       97.7 ps
=======================================  ==============================

Not run on this database: drc, lvs, routing, antenna, grid, placement, macros, power, ir,
gatesim, equiv, rtl, the bench-side checks (whose RTL is unchanged) and the project's own
checks. They passed on the database of runs/signoff_clean.rst; a whole ``make signoff`` of this
commit has not been made. A routed picture of this database was committed then and has since been replaced by
runs/layout.png of run signoff_closure.
