# Hoarfrost-PIC

Hoarfrost-PIC (block `pic`, top module `pic_top`) is a two-stage parallel interference canceller
for the IS-95 reverse link, one per sector of a cdma2000 1X channel card. It sits between the
sample distributor (north) and the symbol decoder (south). It takes two antennas at chip x2,
detects every user's 64-ary Walsh symbol noncoherently with a 64-point fast Hadamard transform,
subtracts the regenerated signal of every finger from a residual ring in place, detects every user
again with its own path added back, and sends six 8-bit soft metrics per user and symbol on a
64-bit valid/ready stream. One lane (`LANES` = 1) carries 40 users of four fingers. The block is
built flat on IHP SG13G2 at 122.88 MHz with seven single-port SRAM macros.

![placed layout](runs/placed.png)

The specification is doc/spec.rst, the ports and registers doc/interface.rst, the design review
doc/design_review.rst. Runs that decided something are recorded in runs/.

## Status

Not signed off. The RTL, the reference model, the bench and the flow through legal placement are
in place; the clock tree, routing, GDS and the whole sign-off run are open.

| target (the specification's) | measured | run, commit |
|---|---|---|
| window of 40 users within 25,600 cycles | 24,244 cycles (`FIGURE window_cycles`) | bench `test=workload`, 458a6a4 |
| result within 51,200 cycles of the last chip | 50,044 cycles (`FIGURE latency_cycles`) | bench `test=workload`, 458a6a4 |
| results bit-exact against the model | 12 of 12 runs pass | `signoff --only design,bench`, 458a6a4 |
| mutants caught | 30 of 30, 19 of 20 in control logic | `signoff --only mutants`, 07da447 |
| about 31,000 placed cells | 52,913 (71% over; see runs/place_two_rounds.rst) | place_two_rounds, 5d25d35 |
| core clock 122.88 MHz, slow corner, placed | worst slack -0.022 ns (ideal clocks) | place_two_rounds, 5d25d35 |
| 3:1 outline at 52% starting utilization | 3,175 x 1,058 um core, 51.9% | place_two_rounds, 5d25d35 |
| pin edges, macro rows, six scan chains | held by scripts/check_floorplan.py | place_two_rounds, 5d25d35 |
| setup and hold at slow and fast, both modes, after routing | not run yet | |
| static IR drop 3% per rail | not run yet | |
| idle 15% and 10 users 40% of full-load power | not run yet | |
| 85% of flops behind clock gates | 96% in the RTL count (estimate) | |
| DRC and LVS clean | not run yet | |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Verilator 5.046, Icarus Verilog 13, Yosys 0.69 with read_slang, OpenROAD and OpenSTA,
KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit with its OpenROAD platform
($PDK_ROOT, $FLOW_HOME).

## Test command

    make check

It runs the model's self-checks, `signoff run signoff/pic.toml --only lock,design,bench,coverage,mutants`,
the flow from the RTL through legal placement, `signoff run --early` on the placed database, and
scripts/check_floorplan.py on the placed design and on a bad input that it must reject.
.ci/run installs what it needs and calls it.

## Other targets

| target | what it does |
|---|---|
| `make bench` | builds the bench with Verilator and runs the twelve runs (`TEST=name` for one) |
| `make cases` | regenerates tests/cases/ from the model (`make cases-check` compares) |
| `make place` | the flow through legal placement (build/flow/7_placed.odb) |
| `make signoff` | the whole flow to GDS and the full sign-off run |

build/ is a link to a folder under /var/cache, made by hand; a fresh checkout builds into a plain
build/ folder.
