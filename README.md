# Hoarfrost-PIC

Hoarfrost-PIC (block `pic`, top module `pic_top`) is a two-stage parallel interference canceller
for the IS-95 reverse link, one per sector of a cdma2000 1X channel card. It sits between the
sample distributor (north) and the symbol decoder (south). It takes two antennas at chip x2,
detects every user's 64-ary Walsh symbol noncoherently with a 64-point fast Hadamard transform,
subtracts the regenerated signal of every finger from a residual ring in place, detects every user
again with its own path added back, and sends six 8-bit soft metrics per user and symbol on a
64-bit valid/ready stream. One lane (`LANES` = 1) carries 40 users of four fingers. The block is
built flat on IHP SG13G2 at 122.88 MHz with seven single-port SRAM macros.

![layout of the final database: macros, cell density, pins by edge and the grid](runs/layout.png)

The picture is drawn from the final database of run `release_1_2`, release 1.2,
by flow/layout_picture.py (`make pictures`); runs/density.png shows its placement density. The specification is
doc/spec.rst, the ports and registers doc/interface.rst, the design review doc/design_review.rst,
the hand-off to the chip and decoder teams doc/integration.rst and the release notes
doc/release.rst. Runs that decided something are recorded in runs/ (runs/runs.csv and one .rst
each).

## Targets

Every figure below comes from run `release_1_2`: the final database of the flow of commit
740d5d6, which holds its views, built at 8 threads and signed off by `signoff run signoff/pic.toml
--record`, with the project's own checks on the same database (runs/release_1_2.rst). The
sign-off command ran in modes `func` and `shift` at the slow, typical and fast corners.

| target (the specification's) | measured in run release_1_2 | check |
|---|---|---|
| window of 40 users within 25,600 cycles | 24,244 cycles | bench `test=workload` |
| result within 51,200 cycles of the last chip | 50,044 cycles | bench `test=workload` |
| results bit-exact against the model | 12 of 12 runs pass on the RTL and on the synthesized and final netlists | bench, gatesim |
| mutants caught | 30 of 30, 20 of 20 in control logic (mutant 93 decided equivalent by the command, and proven equivalent by `make mutant-proof`) | mutants |
| coverage 90% of lines and branches | 99.4% lines, 98.0% branches | coverage; CI |
| core clock 122.88 MHz, routed, every corner | func setup +0.421 ns slow, +2.023 typical, +2.821 fast | slack |
| hold at every corner, both modes | func +0.163 / +0.091 / +0.052 ns; shift +0.163 / +0.091 / +0.052 ns, with 0.20 ns skew between the clock pins | slack |
| registers on ports near the mean clock arrival | clk 0.231 ns at slow (limit 0.5), apb_pclk 0.175 ns (limit 0.6) | clocks |
| placed cells (plan's estimate about 31,000, corrected to the measured size) | 58,837 placed, 45,851 synthesized, 11,359 flops | size, placement; runs/cell_breakdown.rst |
| 3:1 outline at 52% starting utilization | die 3,195.36 x 1,081.08 um (3,454,440 um², goal at most 3,455,000); 51.9% at the floorplan, 60.7% on sign-off's basis (final cells and macros over the core) | goals; scripts/check_floorplan.py |
| pin edges, macro rows, six scan chains | met; chains of 1,893 and 1,894 flops, ordered by clock gate, 2 lockup latches | scripts/check_floorplan.py, scripts/scan_shift.py |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | routing, grid |
| static IR drop 3% per rail (block's share 1%) | 0.45 mV, 0.038% of 1.20 V on VSS (0.395 mV on VDD), supplies ideal at all 42 TopMetal1 strap pins | ir |
| idle at most 15% of full-load cell power | 11.4% at slow (11.7% typical); zero-delay activity of the final netlist with extracted parasitics (estimate) | scripts/power_ratio.py |
| 10 users at most 40% of full-load cell power | 34.6% at slow (34.7% typical), same method | scripts/power_ratio.py |
| 85% of flops behind clock gates | 96.3% (10,941 of 11,359), final netlist | scripts/gating_share.py |
| no control output unknown after reset | 44,231 samples of soft_valid, apb_pready, apb_pslverr and irq known from cycle 41, on the RTL, the synthesized and the final netlist | scripts/xcheck.py |
| DRC and LVS clean | 0 DRC markers (main and extra decks; density not checked, SRAMs black boxes), LVS pass | drc, lvs |
| hand-off views | LEF, Liberty (func and shift, slow and fast), SDC per mode and corner, scan DEF, netlists, SPEF, GDS from the final database; model against flat timing within 20 ps | `make views`, `make check-views` |

The DRC line counts the kit's main and extra rule decks on the block's GDS with the SRAMs as
black boxes, and it did not check density: fill and density belong to the chip. The drop is
the block's own, with the supplies taken as ideal at all 42 TopMetal1 strap pins of each rail;
its share of the 3% is 1% (12 mV of 1.20 V), and the chip's feed from TopMetal2 is described
in doc/integration.rst.

## Releases 1.0, 1.1 and 1.2

Release 1.1 recovered power and area in the clock tree, the hold repair and the scan-enable
tree. The flow takes out the tree builder's delay buffers ahead of the clock gates and balances
each gate's subtree behind its gate, uses sg13g2_buf_4 leaves, orders the scan chains by clock
gate, and gives `scan_en` its shift budget instead of sizing its tree for the core clock
(runs/tree_balance.rst). The causes were recorded first (runs/clock_tree_cause.rst,
runs/hold_cause.rst). Release 1.2 meets the target that 1.1 missed: the tree stage places the
registers on clocked ports near their clock's mean arrival, so that the ECO's port-skew step
moves none (runs/port_skew_tree.rst), and the ECO routes one net again whose Metal2 notch had
failed the sign-off DRC of the first 1.2 candidate (runs/drc_notch.rst). Slow corner, with the
methods of release 1.0:

| figure | release 1.0 (signoff_release) | release 1.1 (signoff_1_1) | release 1.2 (release_1_2) | target of 1.1 |
|---|---|---|---|---|
| idle standard-cell power | 6.42 mW (13.4%) | 5.12 mW (11.4%) | 5.12 mW (11.4%) | at most 5.4 mW, met |
| full-load standard-cell power | 47.89 mW | 44.87 mW | 44.86 mW | at most 47.89 mW, met |
| hold-repair cells | 2,204 | 977 | 988 | at most 1,100, met |
| scan-enable tree area | 36,119 um² (33,889 by scripts/cell_breakdown.py) | 13,570 um² | 13,563 um² | at most 19,000 um², met |
| cell area (`cell_area_um2`) | 1,235,289 um² | 1,194,659 um² | 1,194,686 um² | at most 1,215,000 um², met |
| registers moved by the ECO's port-skew step | 6 | 7 (missed) | 0 | none, met in 1.2 |
| clock skew (`clock_skew_ns`) | 1.412 ns | 0.715 ns | 0.703 ns | |
| func setup slow, hold fast | +0.356, +0.060 ns | +0.160, +0.034 ns | +0.421, +0.052 ns | |
| placed cells | 59,642 | 58,840 | 58,837 | |

In release 1.2 the tree stage moved seven `clk` port registers that lay more than 0.2 ns from
the mean on placement estimates (worst 0.260 ns) and took out four long-wire buffers left
without loads; after routing, on extracted parasitics, the worst `clk` port register lay 0.244
ns from the mean against the ECO's 0.35 ns, and the ECO moved none.

## Release 1.3

Release 1.3 cuts the window that runs at a PN realignment: its records waiting in the result
queue are removed two `clk` edges after the roll sample, its later records are discarded
without counting, and its regeneration writes nothing back to the ring; ID reads 0x50494332
(doc/interface.rst, section Realignment during a window). It is made as an ECO on release 1.2's
routed database, which `make signoff` still rebuilds byte for byte and signs off first. The RTL,
model and bench changes are patches in eco/ applied to a copy (`make eco-src`), the ECO is the
scripted stage eco/functional_eco.tcl and eco/eco_route.tcl (`make eco-final`), and its sign-off
configuration is signoff/pic_eco.toml (level `pic_eco`, a [frozen] table against release 1.2's
database). The change had its own review (doc/design_review.rst, R3-1 to R3-8).

Release 1.3 is the ECO database of run `release_1_3` (runs/release_1_3.rst): `make signoff
SIGNOFF_ARGS=--record NUM_THREADS=8` from a clean checkout of 45632f8 (fresh clone, empty build
folder and HOME, the CI environment) rebuilt release 1.2 byte for byte and signed it off, then
built the ECO on it, whose database and GDS are the same files as those of the work tree's run
`eco_1_3`, and its views, which equal the committed views/eco/:

    SIGNOFF PASS pic: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS pic_eco: 30 passed; not applicable: lock, levels, faults, record

(the clone saw no locked files to compare). Every project, view, floorplan and SRAM-pin check
after them passed, runs/signoff.csv stayed as committed, and make exited with status 0 after
171 minutes. `signoff run signoff/pic_eco.toml --release` on the same database passed with
rebuilt, lock, frozen, goals and record among its checks:

    SIGNOFF PASS pic_eco: 32 passed; not applicable: levels, faults

Targets of release 1.3 beside release 1.2:

| target | release 1.2 (release_1_2) | release 1.3 (release_1_3) |
|---|---|---|
| ECO: no start cell moved, cells added within the cone's estimate (440, at most 600) | | 0 moved; 421 added, 78 removed, 2 resized, 6,015 nets rerouted |
| func setup at slow, hold at fast, both modes | +0.421, +0.052 ns | +0.048, +0.027 ns |
| port skew `clk`, `apb_pclk` at slow | 0.231, 0.175 ns | 0.284, 0.176 ns |
| idle, 10 users of full load (estimates) | 11.4%, 34.6% | 11.5%, 34.6% |
| clock gating | 96.3% | 96.3% |
| six scan chains in a shift simulation | 1,893 to 1,894 flops | 1,893 to 1,898 flops |
| bench runs bit-exact | 12 of 12 | 17 of 17 (`make eco-bench`), the twelve in the bench check |
| coverage, mutants | 99.4% / 98.0%, 30 of 30 and 20 of 20 | 99.4% / 98.4%, 100% and 100% with the new runs; the design's twelve runs alone 99.1% / 97.3% and 29 of 30 (release run) |
| DRC, LVS | 0 markers, pass | 0 markers, pass |

Its setup margin at slow is thin (0.048 ns, an old `soft_ready` path that now also drives the
new cofactor muxes). runs/eco_cells_1_3.png shows where the ECO added, removed and resized
cells; runs/layout_1_3.png is its layout picture. The views' sums are in doc/release.rst.

How each release is rebuilt: `make signoff NUM_THREADS=8` in a clean checkout of this commit
builds release 1.2 (flow of 740d5d6, unchanged) and release 1.3 (the ECO on it) and signs both
off; `make flow-final views` alone gives release 1.2, `make eco-final eco-views` then release 1.3.

## Status

The sign-off command ran on the final database of release 1.2 (flow and views of commit 740d5d6)
in the work tree where it was built:

    SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels, faults, record

Its runs/signoff.csv is the committed one. `signoff run signoff/pic.toml --release` on the same
database at commit 1a7a135, which holds the views and runs/signoff.csv, passed with rebuilt and
record among its checks:

    SIGNOFF PASS pic: 31 passed; not applicable: frozen, levels, faults

`make signoff SIGNOFF_ARGS=--record NUM_THREADS=8` from a clean checkout of 740d5d6 (fresh
clone, empty build folder, empty HOME, the CI environment) repeated the database and the GDS
byte for byte, its sign-off ended `SIGNOFF PASS pic: 30 passed; not applicable: frozen, levels,
faults, record` with runs/signoff.csv equal to the committed one, every project, view and
floorplan check after it passed (idle 11.4%, 10 users 34.6% of the full load at slow), and make
exited with status 0 after about 131 minutes (runs/release_1_2.rst). Release 1.2 is this
database (doc/release.rst). It is rebuilt by `make signoff NUM_THREADS=8` in a clean checkout of
this commit or of 740d5d6; the clean run of release 1.3 (45632f8) rebuilt it byte for byte again
and signed it off.

The first candidate of release 1.2, run `signoff_1_2` (flow of c7ebc2d, clean checkout of
e25f206), failed its DRC on one Metal2 notch of the router's (0.2099 um against 0.21 um) and
passed every other check; 740d5d6 routes that net again (runs/drc_notch.rst).

Release 1.1 is the final database of run `signoff_1_1`, flow of commit 54e3495 with its views
at ec0e922 (doc/release.rst). Its clean-checkout `make signoff` repeated the database byte for
byte and passed (30 checks), and its release run passed (31 checks). It is rebuilt by `make
signoff NUM_THREADS=8` in a clean checkout of ec0e922.

Release 1.0 is the final database of run `signoff_release`, flow of commit c576473
(doc/release.rst). Its sign-off gave `SIGNOFF PASS pic: 30 passed; not applicable: frozen,
levels, faults, record`, and `signoff run signoff/pic.toml --release` at commit f842539, which
holds its views and runs/signoff.csv, gave `SIGNOFF PASS pic: 31 passed; not applicable:
frozen, levels, faults`. It is rebuilt by `make signoff NUM_THREADS=8` in a clean checkout of
commit f842539; `SIGNOFF_ARGS=--release` applies the release bars to that run. The clean-checkout
build of c576473 in run `signoff_release` repeated the database byte for byte, and the release
run at f842539 ran on the work tree's build of the same database, so this exact command has not
been run from a clean checkout. The 1.0 GDS carries its write time in its header dates, so a
rebuilt stream is compared with it by `strmcmp -s` and not by its sum (doc/release.rst); later
builds write zero dates.

Open and listed:

- 20 of the RTL comparison's 36,103 compare points rest on 20,000 random cycles instead of a
  proof. Their cause is recorded in runs/equiv_points.rst. The one-option synthesis change that
  makes them prove (read_slang `--keep-hierarchy`) was built twice. With the tree stage of
  release 1.2 it left three port registers 0.394 ns late at the tree stage (that build was
  stopped in detailed routing). With a further tree-stage step that gives such registers chains
  of their own, it ran to the GDS and met the port-skew target (0 moved, and the `rtl` check
  proved every point on its final database) but took 1,117 hold cells, over the 1,100 of
  release 1.1. It is not applied. `make equiv-points` proves the 24 register bits behind the 20
  points with the project's own miter at 10,000,000 conflicts (outside CI).
- Release 1.2's ECO list of nets to route again (`ECO_REROUTE_NETS`) names one net by its
  synthesized name, which holds for that netlist and routing only (runs/drc_notch.rst). Its
  cause, a staircase of two 5 nm steps that the router does not check, and a minimum-step rule
  that the release 1.3 ECO's route uses in its place are in runs/minstep_rule.rst.
- Release 1.3: the design's own twelve bench runs reach 99.1% of lines and 97.3% of branches;
  the five new runs count only as an extra bench, because the bench check takes twelve runs at
  most, and a release run counts no extra bench. Its draw left mutant 6 in the new logic
  (`u_out.older_sent` stuck at 1 where `older_left` is formed) uncaught by the twelve runs (29
  of 30, bar 26); each of the five new runs catches it (`make eco-mutant`, in CI). One antenna
  diode of release 1.2 stays placed with its pin on no net after the ECO's sweep. The four
  `older` registers hang on a leaf 107 to 162 um away.
- Release 1.3's view check in the work tree (run `eco_1_3`) had read release 1.2's database,
  because the views' make inherited VIEWS_DB from the main make; 45632f8 fixes it, and the
  clean run's view check read the ECO's database (runs/release_1_3.rst).
- The power ratios rest on zero-delay activity and are estimates.
- The DRC read the SRAMs as black boxes and did not check density.

The mutation check's one survivor in control logic, `rtl/pic_cancel.sv:258` with
`|stage_valid[4:1]` stuck at 0 in engine 0, could not be killed by a test, because an engine's
decisions come back at least one cycle after its pipeline stages 1 to 4 have emptied. It is
proven equivalent by `make mutant-proof`, a k-induction proof on a miter of `pic_cancel` and a
copy with the mutation, with every input free after a core reset, the clock gates modelled as
latch and AND and the decision store's contents left free. `make mutant-survivor` simulates
the same pair and found no differing output in 8 seeds of 5,000,000 cycles, while a variant
that also waits for stage 5 differed in 35,215 of 200,000 cycles (runs/signoff_release.rst,
doc/spec.rst, section Verification).

Settled in this round of the implementation review (doc/design_review.rst): the outline is
fixed (die 3,195.36 x 1,081.08 um, 51.9% starting utilization, within the die-area goal); the size estimate is corrected to the measured
placed cells with a breakdown by unit and stage (runs/cell_breakdown.rst); the SRAM pin
registers stand at the pin edges and no read net needs an ECO buffer
(runs/sram_pin_registers.rst); the shift mode carries 0.20 ns of skew between the clock pins and
meets hold at every corner (runs/apb_chain.rst); the SRAM clock branch is derived from both
corners; the placement estimates take the extracted wire RC (runs/timing_margins.rst); one
drop share of 1% for the block; the views carry the block's OCV in their input checks, give the
SDC against the clock ports, describe the scan chains, and are checked against flat timing, the
database and the GDS (`make check-views`).

The RTL is frozen at commit aa7fd61 (runs/rtl_freeze.rst).

## What the checks left out

The sign-off command notes what each check left out or estimated. The clean run of
`signoff_release` noted the following (runs/signoff_release.rst), and the runs of `signoff_1_1`
and `release_1_2` noted the same (runs/signoff_1_1.rst, runs/release_1_2.rst).

- The mutation check set aside 16 mutants of the draw over all modules and 103 of the draw in
  control logic by its own rule, without proof, and drew others. Each of them changes only a
  RAM's pins while idle, reads that no output uses or the order of a RAM's words, or scan mode.
- The final netlist is compared with the synthesized netlist and with the RTL only with
  `scan_en` at 0, and `scan_out[5:0]` is not compared. Against the RTL, 20 of the 36,103
  compare points rest on 20,000 random cycles instead of a proof.
- The crossings check takes `scan_en` and `scan_in[5:0]` as 0, takes `test_mode` as static
  without verifying it, and leaves Gray coding, pulse widths and the stability of data to the
  bench.
- The kit's extraction rules are nominal only, so the slow and fast corners use the nominal
  capacitance times 1.12 and 0.88. Antenna diodes count as capacitance and not as fanout.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were
  held to the LEF's spacing and not to that rule's.
- The power activity comes from a simulation without cell delays, so glitch power is left out.
- The drop is static, with ideal supplies at the 42 TopMetal1 pin shapes of each rail.
- DRC and LVS read the SRAMs as black boxes, and DRC did not check density. The release run
  also left out the kit's extra DRC rules, as the command does at a release of over 10,000
  cells.
- The two lockup latches and the unread `apb_paddr[1:0]` pass the structure check because the
  configuration lists them with a reason.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5.046, Icarus Verilog 13, Yosys 0.69 with read_slang, OpenROAD and OpenSTA,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit with its OpenROAD platform
($PDK_ROOT, $FLOW_HOME).

## Test command

    make check

It runs the model's self-checks, `signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants`,
the flow from the RTL through legal placement, `signoff run --early` on the placed database,
scripts/check_floorplan.py on the placed design and scripts/check_sram_pins.py on the synthesized
netlist, and each of those two scripts on a bad input that it must reject. For release 1.3 it
applies the patches in eco/ to a copy (`make eco-src`), regenerates the new runs' vectors and
compares them (`make eco-cases-check`), runs all seventeen bench runs on the patched RTL
(`make eco-bench`), checks that each of the five new runs catches the mutant that survived the
release run's draw (`make eco-mutant`, with `make eco-mutant-bad` on an unchanged copy) and runs
`signoff run signoff/pic_eco.toml --only lock,design,bench`. It ends with
a line `N passed, N failed`.
.ci/run installs what it needs and calls it.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs the twelve runs (`TEST=name` for one) |
| `make cases` | regenerates tests/cases/ from the model (`make cases-check` compares) |
| `make place` | the flow through legal placement (build/flow/7_placed.odb) |
| `make flow-final` | clock tree, routing, fill, ECO and the GDS (build/flow/pic_final.odb, .gds) |
| `make views` | the hand-off views into build/views/ (`make check-views check-views-bad` checks them) |
| `make project-checks` | scan shift, four-state, gating share and power ratios on a database (`CHECKS_DB=`) |
| `make pictures PICTURES_RUN=name` | runs/layout.png and runs/density.png from the final database |
| `make signoff` | release 1.2 from a clean build to GDS and its views, then side by side release 1.2's sign-off run with the project's checks on its database and views, and release 1.3's ECO, views, sign-off run and project checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv for `pic` and `pic_eco`) |
| `make eco-src` | release 1.3's copy of the RTL, model, bench and cases with the patches in eco/ applied (build/eco/src) |
| `make eco-bench` | the seventeen runs of release 1.3's bench on the patched RTL |
| `make eco-final` | release 1.3's ECO on release 1.2's final database, to its GDS (build/eco/flow/pic_final.odb, .gds) |
| `make eco-views` | release 1.3's hand-off views into build/views_eco/ (`make eco-views-text` copies the text views to views/eco/) |
| `make signoff-eco` | release 1.3's views, `signoff run signoff/pic_eco.toml` and the project's checks on its database |
| `make eco-mutant` | release 1.3's five new runs on the patched RTL with mutant 6 of the release run's draw (eco/mutants/older_sent.sed); each must fail (`make eco-mutant-bad` must fail on an unchanged function) |
| `make eco-pictures PICTURES_RUN=name` | runs/layout_1_3.png, runs/density_1_3.png and runs/eco_cells_1_3.png (where the ECO added, removed and resized cells) |
| `make equiv-points` | the project's own proof of the 24 register bits whose 20 compare points the sign-off `rtl` check leaves to random cycles (outside CI, about 1.5 minutes; `make equiv-points-bad` must fail) |
| `make mutant-survivor` | `pic_cancel` beside the copy with the surviving mutation, 8 seeds of 5,000,000 cycles, after a variant that must differ (outside CI, about 2 minutes on 4 jobs) |
| `make mutant-proof` | the k-induction proof that the pair is equivalent (about 17 minutes; `make mutant-proof-bad` must fail on the variant) |

build/ is a link to a folder under /var/cache, made by hand; a fresh checkout builds into a plain
build/ folder.
