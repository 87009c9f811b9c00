#!/usr/bin/env python3
"""Four-state check that no control output is unknown once both resets have acted."""

import argparse
import os
import re
import subprocess
import sys
import time

import netlist as verilog

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
BENCH = "tb/pic_tb.sv"

# output, its clock
CONTROLS = [("soft_valid", "clk"), ("apb_pready", "apb_pclk"), ("apb_pslverr", "apb_pclk"), ("irq", "apb_pclk")]

WRAPPER = """`timescale 1ns/1ps
module xcheck_top;
  localparam int CYCLES = {cycles};
  localparam int REPORTED = 10;

  pic_tb bench ();

  bit core_low = 1'b0;
  bit core_released = 1'b0;
  bit apb_low = 1'b0;
  bit apb_released = 1'b0;
  int armed_cycle = -1;
  int checked = 0;
  int unknown = 0;

  task automatic check(string name, logic value);
    checked++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("XCHECK unknown %s = %b at cycle %0d, %0.1f ns", name, value, bench.edge_count, $realtime);
      end
    end
  endtask

  // both resets seen low and then high
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) core_low = 1'b1;
    else if (core_low && bench.rst_n === 1'b1) core_released = 1'b1;
  end

  always @(posedge bench.apb_pclk) begin
    if (bench.apb_presetn === 1'b0) apb_low = 1'b1;
    else if (apb_low && bench.apb_presetn === 1'b1) apb_released = 1'b1;
    if (armed_cycle < 0 && core_released && apb_released) armed_cycle = bench.edge_count;
  end

  // every edge of each output's clock
{checks}

  // the bench may stop the run itself, so the summary comes from a final block
  always @(posedge bench.clk) begin
    if (bench.edge_count >= CYCLES) $finish;
  end

  final begin
    $display("XCHECK summary cycles %0d armed %0d checked %0d unknown %0d apb %0d", bench.edge_count, armed_cycle,
             checked, unknown, bench.apb_line);
  end
endmodule
"""


def fail(message, status=1):
    print(f"XCHECK FAIL {message}")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="file list of the RTL")
    source.add_argument("--netlist")
    parser.add_argument("--models", help="standard-cell models for a netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", default="apb", help="bench run that supplies samples and APB accesses")
    parser.add_argument("--bench-root", default=".", help="folder that holds tb/ and tests/cases/")
    parser.add_argument("--cycles", type=int, default=10000)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--drop-reset", metavar="PATTERN",
                        help="simulate a copy of the netlist whose flops matching PATTERN lose their reset")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    sources = [os.path.join(args.bench_root, BENCH)]
    if args.rtl:
        if not os.path.isfile(args.rtl):
            fail(f"cannot read {args.rtl}", 2)
        with open(args.rtl) as handle:
            sources += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        sources += [os.path.join(KIT, name) for name in CELL_MODELS]
        subject = f"RTL of {args.rtl}"
    else:
        if not args.models:
            fail("a netlist needs --models", 2)
        netlist = args.netlist
        if args.drop_reset:
            if not os.path.isfile(netlist):
                fail(f"cannot read {netlist}", 2)
            design = verilog.Netlist(netlist)
            pattern = re.compile(args.drop_reset)
            chosen = [instance for instance in design.instances
                      if "RESET_B" in instance.pins and pattern.search(instance.name)]
            if not chosen:
                fail(f"no flop with a reset matches {args.drop_reset}", 2)
            text = design.text
            for instance in sorted(chosen, key=lambda instance: -instance.span[0]):
                text = design.replace_pin(text, instance, "RESET_B", "1'b1")
            netlist = os.path.join(args.work, "dropped_reset.v")
            with open(netlist, "w") as handle:
                handle.write(text)
            print(f"copy {netlist}: reset removed from {', '.join(instance.name for instance in chosen)}")
        sources += [args.models, netlist]
        subject = f"netlist {netlist}"
    sources += [os.path.join(KIT, name) for name in SRAM_MODELS]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"cannot read {path}", 2)

    checks = []
    for output, clock in CONTROLS:
        checks.append(f"  always @(posedge bench.{clock} or negedge bench.{clock}) "
                      f"if (armed_cycle >= 0) check(\"{output}\", bench.{output});")
    wrapper = os.path.join(args.work, "xcheck_top.sv")
    with open(wrapper, "w") as handle:
        handle.write("// generated by scripts/xcheck.py; do not edit\n")
        handle.write(WRAPPER.format(cycles=args.cycles, checks="\n".join(checks)))

    image = os.path.join(args.work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "xcheck_top", "-o", image,
               wrapper] + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    log = os.path.join(args.work, "compile.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(image):
        errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
        fail(f"Icarus cannot elaborate the {subject}: {errors[0] if errors else result.returncode}, see {log}", 2)
    print(f"{subject}: compiled in {time.time() - started:.0f} s")

    started = time.time()
    log = os.path.join(args.work, "run.log")
    try:
        case = os.path.join(args.bench_root, "tests/cases", args.test)
        result = subprocess.run(["vvp", "-n", image, f"+test={args.test}", f"+cases={case}", "+period_ns=8.138"],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout} s", 2)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    summary = re.search(r"XCHECK summary cycles (\d+) armed (-?\d+) checked (\d+) unknown (\d+) apb (\d+)", result.stdout)
    if result.returncode != 0 or not summary:
        fail(f"simulation ended without a summary (exit {result.returncode}), see {log}", 2)
    cycles, armed, checked, unknown, accesses = (int(value) for value in summary.groups())
    for line in result.stdout.splitlines():
        if line.startswith("XCHECK unknown"):
            print(f"  {line[7:]}")
    bench_errors = len(re.findall(r"^BENCH ERROR", result.stdout, flags=re.M))
    print(f"test={args.test}: {cycles} cycles in {time.time() - started:.0f} s, {accesses} APB accesses, "
          f"both resets released by cycle {armed}, {bench_errors} bench errors before the cut (not judged here)")
    names = ", ".join(output for output, _ in CONTROLS)
    if unknown == 0 and cycles < args.cycles:
        fail(f"the bench stopped at cycle {cycles} of {args.cycles}, see {log}", 2)
    if armed < 0:
        fail(f"the resets were never both applied and released in {cycles} cycles")
    if checked == 0:
        fail("no output was sampled")
    if unknown:
        fail(f"{unknown} of {checked} samples of {names} unknown after reset, {subject}")
    print(f"XCHECK PASS {checked} samples of {names} known from cycle {armed} to {cycles}, {subject}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"XCHECK FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
