RTL freeze
==========

The RTL under rtl/ (with rtl/files.f and rtl/lint.vlt) is frozen as it stands at commit
aa7fd61. No file under rtl/ has changed since that commit.

What the runs asked of the RTL
------------------------------

* Function: the twelve bench runs pass bit-exact against the model on the RTL and on both
  netlists (signoff bench and gatesim); mutants 30 of 30, 19 of 20 in control logic; coverage
  99.4% of lines and 98.0% of branches (signoff coverage, and CI through ``make check``).
* Structure and crossings: signoff rtl, structure, equiv and crossings pass on the routed
  netlist (runs/signoff_first.rst).
* Timing: the tightest functional path after the first tree ran from
  ``u_ring.lane_ant_stage[2]`` through its select fan-out to ``u_lane.held_i``/``held_q``, -0.50
  ns before the ECO and +0.016 ns after it on the first routed database. A duplicated select
  register was the RTL change held in reserve for it. On the rebuilt back end
  (runs/flow_test_controls.rst) the tree stage repairs with a setup margin, and the routed
  database's own report (build/flow/13_final_timing.rpt, commit 1f32faa) reads:

  .. code-block:: text

     func slow: setup 0.125 ns (total 0.000), hold 0.195 ns (total 0.000)
     func fast: setup 2.758 ns (total 0.000), hold 0.033 ns (total 0.000)

  with ``u_fht.g_stage[0].in_q[10]`` the worst setup endpoint and ``u_lane.held_q[58]`` at
  +0.19 ns. The layout closes the path, so the RTL change was not made.
* Size: 45,851 synthesized cells with ``LANES`` = 1, the smallest choice, against the plan's
  estimate of about 31,000 (runs/synth_first.rst, runs/place_two_rounds.rst). The breakdown by
  unit and stage is in runs/cell_breakdown.rst. About 2,700 of the 11,359 flops are staging
  registers and an ingest queue beyond the state that the specification requires. Removing
  them within the specification would save an estimated 5,000 placed cells, an estimate from
  that breakdown, not a synthesis run. No RTL change within the specification brings the block
  near 31,000, and the plan's estimate is corrected to the measured size instead.

From here on, an RTL change needs a reason from a report, a review or a failing test, and is
recorded in runs/ with that reason and the commit that makes it.
