==============================
Hoarfrost-PIC release notes
==============================

Release 1.0
===========

Hoarfrost-PIC (block ``pic``, top module ``pic_top``) is hardened flat on IHP SG13G2 at
122.88 MHz with seven SRAM macros. Release 1.0 is the final database of run
``signoff_release``, built by the flow of commit c576473 at 8 threads and recorded in
runs/signoff_release.rst (pic_final.odb, SHA-256 c6d52b80e4bdad41...). Its sign-off verdict was
SIGNOFF PASS (30 checks passed), and the project's checks, the power ratios among them, passed
on the same database. The hand-off views were built from it by ``make views`` and pass
``make check-views`` and ``make check-views-bad``.

Against the previous candidate (run signoff_closure, commit 3c64e22) the clock tree's root and
latency-balancing buffers are sg13g2_buf_4, which brings idle power to 13.4% of the full load
(limit 15%), and the ECO moves registers on clocked ports that sit far from the mean clock
arrival to another clock net of their own branch. The RTL is unchanged since commit aa7fd61.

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
     - e4efc9e559f4c785ad0d08fa07385b658cedb135c17fd2657cfea2ba7b1cd341
   * - ``pic_top_slow.spef``
     - 3b3cd0bb2dab1d6c0101ccfe176795c645e1a5175b93ff2fe4e78987d54f35fd
   * - ``pic_top_fast.spef``
     - 49b5b31a2383eef318340348b49ecf9440f5a87f5e2455043b7c5f530ae06bf1
   * - ``pic_top.v``
     - c0b6d28dd0f00212126aa2f9fae2702c8d0183b6a7f5f7f324e81787caaefa67
   * - ``pic_top_pg.v``
     - c56e5f8d5c51d05ca0da2c4ff00124aee4498555b8014e36222b454631828158

The GDS is the back end's stream of the final database, copied unchanged. Each SPEF file
carries the time of its extraction in its ``*DATE`` line, so a rebuild from the same database
differs from these sums in that line only.

The 1.0 stream also carries the time at which it was written, in the dates of its library and
structure headers (BGNLIB and BGNSTR). Its published sum is therefore not repeated by a
rebuild, while the netlists' sums are. The clean-checkout build of run signoff_release gave the
two netlist sums above (``sha256sum`` on its build/views) and 85ed94cb9133a6ce... for its
stream.

A rebuilt stream is compared with the published one by ``strmcmp -s`` (KLayout), which
compares the two layouts object by object without their header dates and exits with 0 only
when they are equal. It exits with 0 for the clean build's stream, and with 1 for the bad input
of ``make check-views-bad``, which has one extra shape on TopMetal2. The streams can also be
compared by their sums with the header dates set to zero. The published stream and the clean
build's stream then both give
8db67f3331806f27873e60e07661f1eaa5d6029a47376f984fed3c1d4ef505a6 (dates rewritten by a short
script that is not part of the repository).

Later builds write these dates as zero (flow/gds.py). Two runs of the stream rule of
flow/backend.mk with that change on the clean build's pic_final.def each gave a stream with
that same sum.

Release run
===========

``signoff run signoff/pic.toml --release -j 4`` ran on the final database at commit f842539,
which holds the views under views/ and the figures of runs/signoff.csv. It passed in 48 minutes,
with the rebuilt check comparing the ten committed views with those built from the database and
the record check comparing its 17 figures with runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

Its mutation check drew 30 of 30 and 20 of 20 in control logic, with one mutant proved
equivalent, where the recording run's draw had left the one survivor described below. Later
commits change documents, run records and the cell-breakdown script's list of cell origins only.

Open items
==========

* The mutation check's one survivor in control logic, ``rtl/pic_cancel.sv:258`` with
  ``|stage_valid[4:1]`` stuck at 0, is argued equivalent from the engine's cycle counts and a
  random side-by-side simulation, not proven (runs/signoff_release.rst). After the release,
  ``make mutant-proof`` proved it equivalent by k-induction on a miter of ``pic_cancel`` and
  the mutated copy.
* The power ratios rest on zero-delay activity and are estimates. No simulation with delays
  was run for them.
* The DRC ran the kit's main and extra decks with the SRAMs as black boxes and did not check
  density. Fill and density are the chip's.
* The drop figure takes the supplies as ideal at all 42 TopMetal1 strap pins of each rail. The
  block's share of the 3% is 1%, and the chip's feed is described in the Hoarfrost-PIC
  integration notes, section Supplies.
* The cause of 278 more hold cells in the build with the extracted wire RC was not analysed
  (runs/timing_margins.rst).
