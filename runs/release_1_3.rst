Sign-off of release 1.3 (release_1_3)
=====================================

Release 1.3 is the ECO of commit 45632f8 on release 1.2's final database: the stage scripts of
eco/ (cones, patch, placement, clock and scan, repair, route with the minimum-step rule, fill)
as in run ``eco_1_3`` (runs/eco_1_3.rst), with the views of the ECO made and checked on the
ECO's own database by make (commit 45632f8).

Runs
----

``make eco-views`` in the work tree at commit 1193132, into a separate folder at 4 threads with
release 1.2's database held as it was (``make -o``), took the stage's make path from the
synthesis of the patched copy to the GDS for the first time. Its eco_6_groute.odb and
pic_final.odb were the same files as those of run ``eco_1_3`` at 8 threads (``cmp``). Its views
stopped at the chain description: the views' make had inherited VIEWS_DB from the main make,
built the views of release 1.2's database, and traced release 1.2's chains (chain 0 with 1,894
flops against 1,898 stitched). The same fault had made the work tree's ``make eco-check-views``
of run ``eco_1_3`` compare the ECO's views with release 1.2's database. Commit 45632f8 names the
ECO's database and GDS on the views' command line; with it the same build gave the ten
committed text views byte for byte and ``VIEWS PASS (0 failed)`` on the ECO's database, every
bad view rejected.

A clean ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` of commit 1193132, started
before that fault was found, was stopped during release 1.2's sign-off run, since its ECO
views would have been release 1.2's. Its release 1.2 database (SHA-256 123cdf21...) and GDS
(f90af594...) were release 1.2's byte for byte.

``release_1_3``: ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` in a fresh clone of commit
45632f8 with an empty build folder and an empty HOME, in the environment that .ci/run sets,
started at 03:55 UTC.

Release 1.2's part of it, the flow to GDS at 8 threads, took 58 minutes and gave release
1.2's pic_final.odb (SHA-256 123cdf21...) and GDS (f90af594...) byte for byte. Its sign-off and
the ECO then ran side by side (``make -j 2``). The ECO stage, from the copy of the sources at
05:00 to the ECO's GDS at 05:29, gave a pic_final.odb (SHA-256 1135c43d...) and GDS
(55ae9665...) that are the same files as run ``eco_1_3``'s, and views that equal the committed
ones in views/eco/:

.. code-block:: text

   cells added: 421
   cells removed: 78
   cells resized: 2
   cells moved: 0
   nets routed again: 557
   new registers: 5
   patch gates added: 376
   repair cells added: 40
   nets routed: 557
   antenna rounds: 1
   routing violations: 0
   func slow: setup 0.047 ns (total 0.000), hold 0.166 ns (total 0.000)
   func fast: setup 2.642 ns (total 0.000), hold 0.028 ns (total 0.000)

Both sign-off runs passed. The clone lies outside the folder that holds the locked files, so the
command compared no lock there (``N/A lock``); the locked files of this commit are those that the
release runs below compared. The ``--record`` of both runs left runs/signoff.csv as committed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3339 s
   SIGNOFF PASS pic: 29 passed; not applicable: lock, frozen, levels, faults, record

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 265 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  lvs          13 of 13 items passed, 980 s
   PASS  drc          3 of 3 items passed, 3336 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS pic_eco: 30 passed; not applicable: lock, levels, faults, record

The project's checks, the views' checks and the floorplan and SRAM-pin checks that ``make
signoff`` runs after each passed, every bad input rejected. On the ECO's database:

.. code-block:: text

   GATING PASS 10941 of 11364 flip-flops behind clock gates, 96.3% (target at least 85%), build/checks_eco/pic_final.v
   XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, netlist build/checks_eco/pic_final.v
   XCHECK PASS 44231 samples of soft_valid, apb_pready, apb_pslverr, irq known from cycle 41 to 10001, RTL of build/eco/src/files.f
   SCAN PASS 6 chains, 11364 flops, lengths 1893 to 1898, 2 lockup latches, apb_pclk skews 0,10,-10 ns
   POWER PASS idle 11.5% of workload at slow (5.16 of 44.93 mW, limit 15%), typical 11.7%
   POWER PASS users10 34.6% of workload at slow (15.56 of 44.93 mW, limit 40%), typical 34.8%
   check_sram_pins: PASS, 1778 input pins on 7 macros come from flops without asynchronous reset or from ties
   PASS scan description: 8 DEF chains in 6 scan chains of 1898, 1893, 1894, 1893, 1893, 1893 flops, 2 lockup latches, every cell in the netlist
   VIEWS PASS (0 failed)
   PASS every bad view was rejected

and on release 1.2's the figures of runs/release_1_2.rst (gating 96.3% of 11,359, scan 1,893 to
1,894, idle 11.4% and 10 users 34.6%, ``VIEWS PASS (0 failed)``, floorplan and scan targets
met). make exited with status 0 at 06:46 UTC, after 171 minutes.

The power ratios rest on zero-delay activity of the patched bench and are estimates.

Release runs
------------

``signoff run signoff/pic_eco.toml --release -j 3`` ran in the work tree at commit 1193132, whose
views/eco and runs/signoff.csv are those of this release, on the ECO's database of run
``eco_1_3``, the same file as this run's (SHA-256 1135c43d...). It passed in about 29 minutes.
Like the release runs of releases 1.0 to 1.2 it left out the kit's extra DRC rules, which the
command skips for a release of over 10,000 cells; the clean run above ran them:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  lvs          13 of 13 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 1732 s
           note: survivor 6 (all): .../build/eco/src/rtl/pic_out.sv:54: u_out.older_sent stuck at 1 in 'older - {3'd0, older_sent}', in the logic of u_out.older_left
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pic_eco: 32 passed; not applicable: levels, faults

A release run counts the design's own twelve runs for coverage and mutants, and not the extra
bench of the five new runs. Its draw of 30 mutants over all modules held one in the new logic,
mutant 6, which none of the twelve runs catches, since ``older_left`` is read only at a cut;
29 of 30 meet the bar of 26. ``make eco-mutant`` runs the five new runs on a copy with that
mutation (eco/mutants/older_sent.sed), and every one of them fails:

.. code-block:: text

   caught by realign_queue: BENCH ERROR cycle 79552: soft_valid with a record of window 1 after its cut at cycle 79552
   caught by realign_stall: BENCH ERROR cycle 81052: soft_valid with a record of window 1 after its cut at cycle 79552
   caught by realign_next: BENCH ERROR cycle 55903: record 10 mismatch
   caught by realign_slot: BENCH ERROR cycle 79003: record 12 mismatch
   caught by realign_drop: BENCH ERROR cycle 91309: watchdog: end cycle 91310 reached after 2 of 18 records
   MUTANT PASS: 5 of 5 runs caught the mutation

``make eco-mutant-bad`` gives it a copy whose line changes without changing its function, and it
fails as it must (0 of 5). CI runs both. In the recording runs, which count the extra bench,
the same draw caught 30 of 30 and 20 of 20.

The release run was repeated at commit 35cbf93, which holds the views fix, ``make eco-mutant``
and the same views/eco and runs/signoff.csv, on the work tree's ECO database (the same file as
the clean run's), with ``-j 8``. It passed in about 20 minutes, with the same survivor noted:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  lvs          13 of 13 items passed, 825 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pic_eco: 32 passed; not applicable: levels, faults

Views and sums
--------------

The ten text views under views/eco/ are those that the clean run built (``cmp``). The SHA-256
sums of the views that are not committed, built by the clean run from the ECO's database:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - SHA-256
   * - ``pic_top.gds``
     - 55ae96654aeac48b05aebfc8b35001970ec04636843776bc6ca4540520791114
   * - ``pic_top_slow.spef``
     - 34bc2a35a0a6077b0174148550033e54db8e60abb26dd955b7a76379fba90dcd
   * - ``pic_top_fast.spef``
     - e7551faff9a985381426b4e955d6f53c4fa066e15cfa5fd3bc8e8ab9e8bd7daa
   * - ``pic_top.v``
     - e4a12799950fa2bee1455324a49024443cbc386a6d73926a4029a3379ae3356c
   * - ``pic_top_pg.v``
     - 37433fc3e44106d073f0efb4ac9be742b215fffe7b8b5e88f14a982c39da3ceb

The GDS, pic_top.v and pic_top_pg.v sums equal those of the work tree's build of run
``eco_1_3``. The SPEF files carry their extraction date (``*DATE``) and differ from these sums
in that line only.

Frozen figures
--------------

Sign-off's frozen check and goals on the ECO's database, against release 1.2's final
database (signoff/pic_eco.toml):

=====================  ======================  ====================================================
figure                 value                   bound
=====================  ======================  ====================================================
``cells_moved``        0                       goal: at most 0
``cells_added``        421                     goal: at most 440 (the cone's estimate), limit 600
``cells_removed``      78                      recorded; every one in the frozen table's except list
``cells_resized``      2                       recorded
``nets_rerouted``      6,015                   recorded
ports and pins         kept                    frozen: ports, pins, pin order and outline
placement              kept                    frozen, but the 78 listed exceptions
clock tree             kept                    frozen, but the 5 new registers' clock pins
=====================  ======================  ====================================================

The route's antenna repair adds 6 diodes beside the 421 cells, which the frozen check does not
count (runs/eco_cells_1_3.png, eco/eco_picture.py).
