# Hoarfrost-PIC

Hoarfrost-PIC (block `pic`, top module `pic_top`) is a two-stage parallel interference canceller
for the IS-95 reverse link, one per sector of a cdma2000 1X channel card. It sits between the
sample distributor (north) and the symbol decoder (south). It takes two antennas at chip x2,
detects every user's 64-ary Walsh symbol noncoherently with a 64-point fast Hadamard transform,
subtracts the regenerated signal of every finger from a residual ring in place, detects every user
again with its own path added back, and sends six 8-bit soft metrics per user and symbol on a
64-bit valid/ready stream. One lane (`LANES` = 1) carries 40 users of four fingers. The block is
built flat on IHP SG13G2 at 122.88 MHz with seven single-port SRAM macros.

![routed layout](runs/routed.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the design review
doc/design_review.rst and the notes for chip integration doc/integration.rst. Runs that decided
something are recorded in runs/ (runs/runs.csv and one .rst each).

## Status

Not signed off (SIGNOFF OPEN). `make signoff` has run once end to end from a clean checkout
(runs/signoff_clean.rst: commit ee0fff2, 190 minutes on 8 threads): the flow from the RTL to a
routed GDS, the hand-off views, the whole sign-off run in modes `func` and `shift` at the slow,
typical and fast corners, and the project's own checks. 26 sign-off checks passed, DRC (main and
extra rules) and LVS among them, and every project check passed. Three checks stayed open,
each with its row in signoff/pending of that commit: hold in the shift mode at one pin of the
APB crossing (-0.047 ns at fast), scan chain 4 leaving the APB flops at a synchronizer's first
stage, and one SRAM read net at 64.84 fF against 64 fF.

The commits after it change the stitch (no synchronizer first stage feeds a lockup latch) and
the ECO (shift-mode hold repaired between the two clocks, SRAM read nets buffered by their
extracted load). On the rebuilt database of commit 2751092 a sign-off run of the timing,
electrical, clock, structure and crossing checks passed every item (runs/signoff_fixes.rst):
func setup +0.093 ns at slow, hold +0.040 ns at fast in both modes. The other checks, DRC and
LVS among them, and the project's checks have not yet run on that database, and a whole
`make signoff` of it has not been made; signoff/pending says so.

The RTL is frozen at commit aa7fd61 (runs/rtl_freeze.rst). The size stays off: 45,851
synthesized cells and 58,711 in the final database against about 31,000, with `LANES` = 1 the
smallest choice (signoff/pending, runs/place_two_rounds.rst).

| target (the specification's) | measured | run, commit |
|---|---|---|
| window of 40 users within 25,600 cycles | 24,244 cycles (`FIGURE window_cycles`) | signoff_clean bench `test=workload`, ee0fff2 |
| result within 51,200 cycles of the last chip | 50,044 cycles (`FIGURE latency_cycles`) | signoff_clean bench `test=workload`, ee0fff2 |
| results bit-exact against the model | 12 of 12 runs pass on the RTL, the synthesized and the final netlist | signoff_clean bench and gatesim |
| mutants caught | 30 of 30, 20 of 20 in control logic | signoff_clean mutants |
| coverage 90% of lines and branches | 99.4% lines, 98.0% branches | signoff_clean coverage; CI |
| about 31,000 placed cells | 58,711 in the final database (45,851 synthesized), open | signoff_clean size and placement |
| core clock 122.88 MHz, routed, every corner | func setup +0.125 ns slow, +1.869 typical, +2.758 fast | signoff_clean slack |
| hold at every corner, both modes | func +0.195 / +0.110 / +0.033 ns; shift +0.023 / -0.015 / -0.047 ns, open | signoff_clean slack |
| 3:1 outline at 52% starting utilization | core 3,175.20 x 1,058.40 um, 51.9% at the floorplan | scripts/check_floorplan.py in signoff_clean |
| pin edges, macro rows, six scan chains | met; chains of 1,893 and 1,894 flops, 2 lockup latches | scripts/check_floorplan.py, scripts/scan_shift.py in signoff_clean |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met (signoff routing, grid) | signoff_clean |
| static IR drop 3% per rail | 0.045% VDD (0.54 mV), 0.043% VSS, supplies fed at all TopMetal1 pins | signoff_clean ir |
| idle at most 15% of full-load cell power | 14.4% (estimate: zero-delay activity, slow Liberty, extracted SPEF) | scripts/power_ratio.py in signoff_clean |
| 10 users at most 40% of full-load cell power | 36.7% (same estimate) | scripts/power_ratio.py in signoff_clean |
| 85% of flops behind clock gates | 96.3% (10,941 of 11,359), final netlist | scripts/gating_share.py in signoff_clean |
| no control output unknown after reset | 44,231 samples known, RTL, synthesized and final netlist | scripts/xcheck.py in signoff_clean |
| DRC and LVS clean | 0 DRC markers (main and extra rules), LVS pass | signoff_clean drc, lvs |
| hand-off views | GDS, LEF, Liberty (func and shift, slow and fast), netlists, SPEF, SDC from the final database | `make views` in signoff_clean |

Full-load power in the sign-off workload is 47.84 mW (typical corner, extracted parasitics,
signoff_clean). runs/signoff.csv holds that run's recorded figures.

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
netlist, and each of those two scripts on a bad input that it must reject. It ends with a line
`N passed, N failed`.
.ci/run installs what it needs and calls it.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs the twelve runs (`TEST=name` for one) |
| `make cases` | regenerates tests/cases/ from the model (`make cases-check` compares) |
| `make place` | the flow through legal placement (build/flow/7_placed.odb) |
| `make flow-final` | clock tree, routing, fill, ECO and the GDS (build/flow/pic_final.odb, .gds) |
| `make views` | the hand-off views into build/views/ |
| `make project-checks` | scan shift, four-state, gating share and power ratios on a database (`CHECKS_DB=`) |
| `make signoff` | all of the above from a clean build, the whole sign-off run and the project's checks on the final database (`SIGNOFF_ARGS=--record` renews runs/signoff.csv; about 190 minutes on 8 threads) |

build/ is a link to a folder under /var/cache, made by hand; a fresh checkout builds into a plain
build/ folder.
