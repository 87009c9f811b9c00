==============================
Hoarfrost-PIC release notes
==============================

Release 1.0 candidate
=====================

Hoarfrost-PIC (block ``pic``, top module ``pic_top``) is hardened flat on IHP SG13G2 at
122.88 MHz with seven SRAM macros. This candidate is the final database of run
``signoff_closure``: ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` from a clean checkout
of commit 3c64e22, recorded in runs/signoff_closure.rst. Its sign-off verdict was SIGNOFF PASS
(29 checks passed). The hand-off views were built from that database by ``make views`` with
the view scripts of commit 1cf9201 and pass ``make check-views`` and ``make check-views-bad``.

Views
=====

The views that a chip team reads as text are committed under views/ and listed under
``[[rebuilt]]`` in signoff/pic.toml, so that a sign-off run checks that they equal the ones it
builds. The GDS, the netlists and the SPEF files are built by ``make views`` into build/views/
and are not committed. Their SHA-256 sums, for the database above:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - 91853c9443f12f65abfc12e498401dcae0340aa9c4d8bcfca36b303bb366318b
   * - ``pic_top_slow.spef``
     - 4e5b8b5dab1072ea8f664358183b1e162974f66fe6f3874dc22eb329ea009f97
   * - ``pic_top_fast.spef``
     - aca1691ca82115a47ebcb4606d52569e85d04bb23be332b1116b0baac8462554
   * - ``pic_top.v``
     - 1d57da0449c39edfc33c57669d8c69a44ad19837903449150e779db1c3ccb31d
   * - ``pic_top_pg.v``
     - 4161e4fa04539a4c17d922859717fce60b34808e5968569bbce07fca02156a37

The GDS is the back end's stream of the final database, copied unchanged. Each SPEF file
carries the time of its extraction in its ``*DATE`` line, so a rebuild from the same database
differs from these sums in that line only. The sums are those of the views that the release
run below read.

Open items
==========

``signoff run signoff/pic.toml --release`` ran on a copy of that final database (the same
pic_final.odb and GDS by SHA-256) at commit b4602e9, which holds the views under views/ and the
figures of runs/signoff.csv. It passed, with the rebuilt check comparing the ten committed views
with the ones that ``make views`` built from the database, and the record check comparing the
run's figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Later commits change documents and run records only.

Release 1.0 is not declared, because one requirement is missed:

* Idle power. Idle draws 15.4% of the full-load standard-cell power at the slow corner against
  a limit of 15% (15.8% at typical), by the project's power-ratio check on the final database
  (runs/power_ratios.rst). The clock tree ahead of the clock gates sets the idle figure, and in
  this build clock tree synthesis added 26 more latency-balancing buffers there than in a build
  that met the limit at 14.4%, as a result of the extracted wire figures of the placement estimates. The fix is a flow change to those buffers or an RTL change that
  gates each phase-gated unit's subtree at its root, followed by a new build and sign-off run.

Other items that the hand-off rests on:

* The power ratios rest on zero-delay activity and are estimates. No simulation with delays
  was run for them.
* The DRC ran the kit's main and extra decks with the SRAMs as black boxes and did not check
  density. Fill and density are the chip's.
* The drop figure takes the supplies as ideal at all 42 TopMetal1 strap pins of each rail. The
  block's share of the 3% is 1%, and the chip's feed is described in the Hoarfrost-PIC
  integration notes, section Supplies.
* The cause of 278 more hold cells in the build with the extracted wire RC, and of the extra
  balancing buffers, was not analysed (runs/timing_margins.rst, runs/power_ratios.rst).
