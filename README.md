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

The picture is drawn from the final database of release 2.1, run `release_2_1` (flow of commit
8f89cfc; runs/release_2_1.rst), by flow/layout_picture.py (`make pictures`), and
runs/density.png shows its placement density; runs/spares.png marks its spare cells (`make
spare-picture`). Release 2.1 keeps release 1.2's outline, macro places and pins (release 1.2's
pictures are at its commit, 740d5d6). The specification is
doc/spec.rst, the ports and registers doc/interface.rst, the design review doc/design_review.rst,
the hand-off to the chip and decoder teams doc/integration.rst and the release notes
doc/release.rst. Runs that decided something are recorded in runs/ (runs/runs.csv and one .rst
each).

## Release 2.1

Release 2.1 is release 2.0 with the first window after a PN realignment mended. Two legal
inputs made that window read samples from before the roll: two or more realignments with no
ring word written between them, and a realignment in the window whose commit slot lowers D
across a multiple of 512. Start events now wait for a ring word of the new numbering, and
until the first event after the roll a slot lowers D no further than the multiple of 512 from
which that window was chosen (doc/spec.rst, section Rates and the window). The bench cases
`realign_burst` and `realign_delay` fail on release 2.0's RTL and pass on 2.1's
(runs/realign_mend.rst). The RTL is frozen at commit 874d251 (runs/rtl_freeze.rst).

Release 2.0's content is unchanged otherwise. It carries the function of release 1.3 in the
RTL of record: at a PN realignment the running window is cut, its queued records are removed and
its regeneration writes nothing back to the ring (doc/interface.rst, section Realignment during
a window). The output queue forms its next state from registers for both values of
`soft_ready`, and the port only selects between the two. ID reads 0x50494333. Its low byte
comes from eight pairs of tie cells placed side by side, so that a later revision is renumbered
in metal (doc/spec.rst, section Metal-programmable ID). The base layers hold 867 spare cells in
29 clusters for changes made in metal alone (doc/spec.rst, section Spare cells). The
minimum-step rule of runs/minstep_rule.rst is part of the base route from its first detailed
route. The outline, the macro places and the pins with their shapes and order are those of
releases 1.2 and 1.3, and `make check-lef-release` compares the abstract with release 1.3's.

Release 2.1 is a new layout from the RTL, not an ECO on release 2.0's database. Its placement
and clock tree differ from 2.0's, and the flow's last stage now repairs setup once more after
its hold repair (runs/release_2_1.rst). No ECO or metal-change script of an earlier release is
in this tree: release 1.3's patches stay at its commits (README section How each release is
rebuilt).

## Targets

Release 2.1 is held to every target of the specification at the bars and with the methods of
release 1.2, and to the added bars of release 2.0 (func setup, the power and area targets,
coverage and mutants). Release 2.0's figures are those of run `release_2_0`
(runs/release_2_0.rst). Release 2.1's come from the sign-off command's recording run and the
project's checks on the final database of run `release_2_1` (runs/release_2_1.rst). Sign-off
runs in modes `func` and `shift` at the slow, typical and fast corners.

| target | release 2.0 (release_2_0) | release 2.1 (release_2_1) | check |
|---|---|---|---|
| a block of about 31,000 placed cells plus seven SRAM macros | 60,688 placed, 46,027 synthesized | **missed**: 60,046 placed, 46,066 synthesized | scripts/cell_breakdown.py, size |
| window of 40 users within 25,600 cycles, result within 51,200 cycles of the last chip | 24,244 and 50,044 cycles | 24,244 and 50,044 cycles on the RTL | bench `test=workload` |
| results bit-exact against the model | 12 of 12 runs on the RTL with the five realignment cases inside; both netlists | 12 of 12 runs on the RTL with seven realignment cases inside; both netlists, 12 of 12 | bench, gatesim |
| coverage of the design's twelve runs, at least 99.4% of lines and 98.0% of branches | 99.58%, 98.93% | 99.58%, 98.94% | coverage |
| mutants caught, 30 of 30 and 20 of 20 in control logic | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | mutants |
| func setup at slow of at least +0.30 ns | +0.350 ns | +0.363 ns | slack |
| setup and hold in `func` and `shift` at every corner with OCV | func setup +0.350 / +1.929 / +2.741 ns, hold +0.228 / +0.151 / +0.073 ns (slow, typical, fast); shift met | func setup +0.363 / +1.844 / +2.678 ns, hold +0.227 / +0.157 / +0.083 ns; shift setup +14.25 ns at slow, hold as func | slack |
| port budgets, slew, capacitance and fanout | met | met | slack, electrical |
| registers on ports near the mean clock arrival (`clk` 0.5 ns, `apb_pclk` 0.6 ns) | 0.203 and 0.169 ns | 0.171 and 0.107 ns | clocks |
| static IR drop within the block's 1% (12 mV) | 0.46 mV | 0.44 mV | ir |
| idle at most 15% and 10 users at most 40% of full-load cell power (runs `idle`, `users10`, `workload`) | 12.0%, 35.0% at slow | 11.7%, 34.8% at slow | scripts/power_ratio.py |
| idle cell power at most 5.4 mW, full load at most 47.89 mW | **missed**: 5.46 mW; full load 45.45 mW | 5.29 mW; full load 45.13 mW | scripts/power_ratio.py |
| hold-repair cells at most 1,100 | 933 | 775 | scripts/cell_breakdown.py |
| scan-enable tree at most 19,000 um² | 15,301 um² | 13,695 um² | scripts/cell_breakdown.py |
| cell area at most 1,215,000 um², spare cells included | 1,211,459 um² | 1,205,299 um² | goals |
| no port register moved by the final ECO stage | 0 | 0 (no clock pin moved) | flow/port_skew.tcl in the ECO stage |
| 85% of flops behind clock gates | 96.1% (10,941 of 11,382) | 96.1% (10,941 of 11,387 with the 18 spares) | scripts/gating_share.py |
| six scan chains in a shift simulation | 1,894 flops each | 1,894 to 1,895 flops, 11,369 in all | scripts/scan_shift.py |
| no control output unknown after reset | 44,231 samples known from cycle 41 on the RTL and both netlists | the same | scripts/xcheck.py |
| DRC and LVS clean | 0 markers, pass | 0 markers, pass | drc, lvs |
| die area at most 3,455,000 um², outline and pins of release 1.3 | 3,454,440 um², LEF equal to release 1.3's | 3,454,440 um², LEF equal to release 1.3's | goals, `make check-lef-release` |

The figures of release 2.1 on the RTL come from the sign-off command's design, bench, coverage
and mutants checks and the four-state check on the RTL of 874d251. The power figures rest on
zero-delay activity of the final netlist and are estimates. The DRC counts the kit's main and
extra rule decks with the SRAMs as black boxes and does not check density, since fill and
density belong to the chip. The drop is the block's own, with the supplies taken as ideal at
all 42 TopMetal1 strap pins of each rail (doc/integration.rst, section Supplies).

## Earlier releases

Release 1.0 was the first signed-off database. Release 1.1 recovered power and area in the
clock tree, the hold repair and the scan-enable tree (runs/tree_balance.rst), and release 1.2
met the port-skew target that 1.1 missed (runs/port_skew_tree.rst) and routed one net again
whose Metal2 notch had failed the DRC of its first candidate (runs/drc_notch.rst). Their figures
are in doc/release.rst.

Release 1.3 cut the running window at a PN realignment and set ID to 0x50494332. It was made as
an ECO on release 1.2's routed database, with the RTL, model and bench changes as patches in
eco/ and its own sign-off configuration signoff/pic_eco.toml, and was signed off in run
`release_1_3` (runs/release_1_3.rst). Its setup margin at slow was thin (+0.048 ns on the
`soft_ready` path), and its route changed 6,015 nets for 421 cells. eco/, signoff/pic_eco.toml
and views/eco/ stay at release 1.3's commits.

Release 2.0 was a new base built from the RTL with release 1.3's function, spare cells and a
metal-programmable ID (run `release_2_0`, runs/release_2_0.rst). Its database was signed off
but the release was not declared, because idle standard-cell power was 5.46 mW against at most
5.4 mW, and the first window after a PN realignment could read samples from before the roll.
Release 2.1 replaces it.

## How each release is rebuilt

Each release is rebuilt by `make signoff NUM_THREADS=8` in a clean checkout of its commit.
`SIGNOFF_ARGS=--record` renews runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the
release bars.

| release | database | commit to check out | what `make signoff` does there |
|---|---|---|---|
| 2.1 | final database of run `release_2_1` | the latest commit (flow of 8f89cfc) | the flow from the RTL to GDS and views, the sign-off run, the project's checks and the comparison of the abstract with release 1.3's |
| 2.0 | final database of run `release_2_0` (not declared) | 9b71f38 | the flow from the RTL to GDS and views, the sign-off run, the project's checks and the comparison of the abstract with release 1.3's |
| 1.3 | ECO database of run `release_1_3` | 5408cba (flow of 45632f8) | rebuilds release 1.2 byte for byte and signs it off, then builds the ECO on it with its views and signs it off; `make flow-final views` then `make eco-final eco-views` give the databases alone |
| 1.2 | final database of run `release_1_2` | 740d5d6 | the flow to GDS and views and the sign-off; the commits of release 1.3 rebuild the same database byte for byte |
| 1.1 | final database of run `signoff_1_1` | ec0e922 | the flow of 54e3495 to GDS and views and the sign-off |
| 1.0 | final database of run `signoff_release` | f842539 | the flow of c576473 to GDS and views and the sign-off |

The clean builds of releases 1.1, 1.2 and 1.3 repeated their databases and GDS byte for byte.
Release 1.0's GDS carries its write time in its header dates, so a rebuilt stream is compared
with it by `strmcmp -s` and not by its sum (doc/release.rst). Later builds write zero dates.
For release 1.0 the command has not been run from a clean checkout of f842539. The clean build
of c576473 in run `signoff_release` repeated its database byte for byte.

## Status

Release 2.1 is signed off in run `release_2_1`: `signoff run signoff/pic.toml --record` on its final database in the work tree gave SIGNOFF PASS with 30 checks passed (DRC 0 markers, LVS pass), and runs/signoff.csv holds its figures. The project's checks, the
views' checks, the floorplan, SRAM-pin, abstract and spare checks passed on the same database
(runs/release_2_1.rst). A clean checkout of 8f89cfc rebuilt the same database and GDS byte for byte. `make signoff` was not run in a clean checkout, and `signoff run --release` was not run on this database. The 2.1 column of the table above gives its figures.

Open and listed:

- The requirements ask for a block of about 31,000 placed cells. Release 2.1 holds 60,046
  placed cells and 46,066 synthesized cells at `LANES` = 1, the smallest choice, so the size
  requirement is missed (signoff/pending, row `placed_cells`; runs/cell_breakdown.rst).
- The model's bound on when a record reaches the result queue (115% of its estimate) does not
  hold for users behind disabled table entries: a record came up to 697 cycles after it on the
  RTL (runs/realign_mend.rst). The model does not allow for it yet.
- The tree stage balances the clock gates' branches on placement estimates, which read the
  branches far from the `clk` pin up to 0.22 ns late against extraction; the cause is not found
  (runs/flow_2_0.rst). It was not measured again on release 2.1's tree.
- Four serious review findings stay open (doc/design_review.rst): no trial metal change has been
  made on the base (R20-12 and R20-14), and a revision change of the ID touches Via1 and Metal2
  rather than one layer (R20-13). R20-5 is measured at placement only.
- 20 of the RTL comparison's 36,103 compare points in release 1.2, and 20 of 36,118 in
  release 2.0, rest on 20,000 random cycles instead of a proof (20 of 36,133 in release 2.1) (runs/equiv_points.rst). The
  one-option synthesis change that makes them prove (read_slang `--keep-hierarchy`) took 1,117
  hold cells in release 1.2, over the 1,100 of release 1.1, and the flow of this tree does not
  use it. `make equiv-points` proved the 24
  register bits behind those points with the project's own miter in release 1.2 (outside CI).
- A second mutant draw on the RTL of dda8624 (`--seed 2`) caught 26 of 30 over all modules and
  20 of 20 in control logic. Its four survivors lie outside the units that release 2.0 changes
  and have no better test yet (runs/bench_2_0.rst).
- The mutation check's survivor in control logic of earlier releases, `rtl/pic_cancel.sv:258`
  with `|stage_valid[4:1]` stuck at 0, is proven equivalent by `make mutant-proof`, a
  k-induction proof on a miter of `pic_cancel` and the mutated copy (doc/spec.rst, section
  Verification).
- The power ratios rest on zero-delay activity and are estimates.
- The DRC reads the SRAMs as black boxes and does not check density.

## What the checks left out

The sign-off command notes what each check left out or estimated. The clean runs of releases
1.0 to 1.3 noted the following (runs/signoff_release.rst, runs/signoff_1_1.rst,
runs/release_1_2.rst, runs/release_1_3.rst).

- The mutation check set aside, by its own rule and without proof, mutants that change only a
  RAM's pins while idle, reads that no output uses, the order of a RAM's words, or scan mode, and
  drew others in their place.
- The final netlist is compared with the synthesized netlist and with the RTL only with
  `scan_en` at 0, and `scan_out[5:0]` is not compared.
- The crossings check takes `scan_en` and `scan_in[5:0]` as 0, takes `test_mode` as static
  without verifying it, and leaves Gray coding, pulse widths and the stability of data to the
  bench.
- The kit's extraction rules are nominal only, so the slow and fast corners use the nominal
  capacitance times 1.12 and 0.88. Antenna diodes count as capacitance and not as fanout.
- The router's checker skips some LEF58_ENCLOSURE rules, and nets with a non-default rule were
  held to the LEF's spacing and not to that rule's.
- The power activity comes from a simulation without cell delays, so glitch power is left out.
- The drop is static, with ideal supplies at the 42 TopMetal1 pin shapes of each rail.
- DRC and LVS read the SRAMs as black boxes, and DRC did not check density. A release run also
  leaves out the kit's extra DRC rules, as the command does at a release of over 10,000 cells.
- The two lockup latches and the unread `apb_paddr[1:0]` pass the structure check because the
  configuration lists them with a reason.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5.046, Icarus Verilog 13, Yosys 0.69 with read_slang, SymbiYosys with
Yices, OpenROAD and OpenSTA, KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit with
its OpenROAD platform ($PDK_ROOT, $FLOW_HOME).

## Test command

    make check

It runs the model's self-checks, `signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants`,
the flow from the RTL through legal placement, `signoff run --early` on the placed database,
scripts/check_floorplan.py on the placed design and scripts/check_sram_pins.py on the synthesized
netlist, the comparison of the committed cases with the model's (`make cases-check`), the proof
that the result queue equals release 1.3's (`make queue-equiv`) and the four-state check on the
RTL (`make check-xprop-rtl`). The floorplan, SRAM-pin, case and queue checks also run on a bad
input that each must reject, and so does the comparison of the abstract with release 1.3's,
which itself needs the views of a final database and runs in `make signoff`. It ends with a
line `N passed, N failed`.
.ci/run installs what it needs and calls it.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs the twelve runs (`TEST=name` for one) |
| `make cases` | regenerates tests/cases/ from the model (`make cases-check` compares, `make cases-check-bad` must fail) |
| `make place` | the flow through legal placement, with the spare cells and the ID's tie-cell pairs (build/flow/7_placed.odb) |
| `make flow-final` | clock tree, routing, fill, the final ECO stage and the GDS (build/flow/pic_final.odb, .gds) |
| `make views` | the hand-off views into build/views/ (`make check-views check-views-bad` checks them) |
| `make project-checks` | scan shift, four-state, gating share and power ratios on a database (`CHECKS_DB=`) |
| `make check-lef-release` | compares build/views/pic_top.lef with release 1.3's abstract (tests/cases/lef_1_3), `make check-lef-release-bad` must fail on a moved pin |
| `make queue-equiv` | proves the result queue equal to release 1.3's by k-induction (`make queue-equiv-bad` must fail) |
| `make pictures PICTURES_RUN=name` | runs/layout.png and runs/density.png from the final database |
| `make spare-picture PICTURES_RUN=name` | checks the spare cells of the final database against flow/spares.csv and draws runs/spares.png |
| `make signoff` | release 2.1 from a clean build to GDS and its views, the sign-off run, the project's checks, the views', floorplan, SRAM-pin and abstract checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make equiv-points` | the project's own proof of the 24 register bits whose 20 compare points the sign-off `rtl` check left to random cycles in release 1.2 (outside CI, `make equiv-points-bad` must fail) |
| `make mutant-survivor` | `pic_cancel` beside the copy with the surviving mutation, 8 seeds of 5,000,000 cycles, after a variant that must differ (outside CI) |
| `make mutant-proof` | the k-induction proof that the pair is equivalent (about 17 minutes, `make mutant-proof-bad` must fail on the variant) |

build/ is a link to a folder under /var/cache, made by hand; a fresh checkout builds into a plain
build/ folder.
