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

Not signed off. The block is routed to a GDS with no routing, antenna or LVS error, and every
functional setup check meets at every corner. The first whole sign-off run and the run after its
ECO (runs/signoff_first.rst) leave hold in the shift mode, a small functional hold miss at ten
SRAM inputs, clock transition at six pins and one load; signoff/pending lists each with its figure
and cause, and the flow now carries a fix for each. DRC and LVS were read on the first routed GDS.
`make signoff` has not yet run end to end from a clean checkout, and the RTL is not frozen yet.

| target (the specification's) | measured | run, commit |
|---|---|---|
| window of 40 users within 25,600 cycles | 24,244 cycles (`FIGURE window_cycles`) | bench `test=workload`, c3c1a36 |
| result within 51,200 cycles of the last chip | 50,044 cycles (`FIGURE latency_cycles`) | bench `test=workload`, c3c1a36 |
| results bit-exact against the model | 12 of 12 runs pass, RTL and both netlists | signoff bench and gatesim, signoff_first |
| mutants caught | 30 of 30, 19 of 20 in control logic | signoff mutants, 07da447 |
| coverage 90% of lines and branches | 99.4% lines, 98.0% branches | signoff coverage, aa7fd61 |
| about 31,000 placed cells | 52,946 placed (45,851 synthesized), 71% over | runs/place_two_rounds.rst |
| core clock 122.88 MHz, slow corner, routed | setup +0.016 ns (func slow), +1.80 typical, +2.72 fast | signoff_first (after ECO) |
| hold at slow and fast, both modes | func: -0.063 ns slow, +0.001 ns fast; shift: -1.37 ns | signoff_first, open |
| 3:1 outline at 52% starting utilization | core 3,175.20 x 1,058.40 um, 51.9% | runs/place_two_rounds.rst |
| pin edges, macro rows, six scan chains | met (scripts/check_floorplan.py); chains of 1,893 and 1,894 flops | CI |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met (signoff routing, grid) | signoff_first |
| static IR drop 3% per rail | 0.054% (0.64 mV) | signoff ir, signoff_first |
| idle at most 15% of full-load cell power | 11.9% (estimate, clock-tree database) | scripts/power_ratio.py |
| 10 users at most 40% of full-load cell power | 34.8% (estimate, clock-tree database) | scripts/power_ratio.py |
| 85% of flops behind clock gates | 96.3% (10,941 of 11,359) | scripts/gating_share.py |
| DRC and LVS clean | pass on the first routed GDS (DRC with the extra rules, 0 markers) | signoff_first |
| hand-off views | LEF, Liberty (slow, fast), netlists, SPEF, SDC built on the placed database; final views open | make views |

Full-load power in the sign-off workload is 46.9 mW (typical corner, extracted parasitics).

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
| `make signoff` | all of the above from a clean build, the whole sign-off run and the project's checks |

build/ is a link to a folder under /var/cache, made by hand; a fresh checkout builds into a plain
build/ folder.
