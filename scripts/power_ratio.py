#!/usr/bin/env python3
"""Standard-cell power of the idle and 10-user runs against the full workload."""

import argparse
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/ihp-sg13g2")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SRAM_MODELS = [f"sg13g2_sram/verilog/{macro}.v" for macro in MACROS] + \
    ["sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH = "tb/pic_tb.sv"
PERIOD_NS = 8.138

# run, the specification's limit as a share of the workload's power
LIMITS = {"idle": 0.15, "users10": 0.40}
REFERENCE = "workload"

WRAPPER = """`timescale 1ns/1ps
module power_top;
  pic_tb bench ();

  int from_cycle = 0;
  int to_cycle = 0;
  string saif = "activity.saif";
  bit dumping = 1'b0;

  initial begin
    void'($value$plusargs("from_cycle=%d", from_cycle));
    void'($value$plusargs("to_cycle=%d", to_cycle));
    void'($value$plusargs("saif=%s", saif));
  end

  // activity of the steady window only, and the run stops at its end
  always @(posedge bench.clk) begin
    if (!dumping && bench.edge_count + 1 == from_cycle) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      dumping = 1'b1;
      $display("POWER window from cycle %0d", bench.edge_count + 1);
    end
    if (dumping && bench.edge_count + 1 == to_cycle) begin
      $display("POWER window to cycle %0d, %0d records checked", bench.edge_count + 1, bench.records_seen);
      $finish;
    end
  end
endmodule
"""

POWER_SCRIPT = """read_liberty {platform}/lib/sg13g2_stdcell_{corner}.lib
{macro_libraries}
read_db {database}
{clock_tree}
read_sdc {sdc}
{parasitics}
{runs}
"""

RUN_SCRIPT = """puts "POWER RUN {run}"
read_saif -scope dut {saif}
report_activity_annotation
report_power
"""


def fail(message, status=1):
    print(f"POWER FAIL {message}")
    sys.exit(status)


def newer(target, sources):
    return os.path.isfile(target) and all(os.path.getmtime(target) > os.path.getmtime(source) for source in sources)


def run_cycles(case):
    """Last CTRL write and end cycle of a run's vectors."""
    with open(os.path.join(case, "apb.hex")) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("//")]
    enables = [int(row[0], 16) for row in rows if int(row[1], 16) == 1 and int(row[2], 16) == 0x004]
    with open(os.path.join(case, "run.hex")) as handle:
        words = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    return max(enables) if enables else None, int(words[5], 16)


def convert_saif(source, target, duration_ps):
    """Keep the design's subtree of the simulator's SAIF, named as the database names it.

    The simulator counts from time zero, so the duration becomes the window's, and instance
    names get their brackets escaped as OpenROAD stores them. The SAIF reader cannot take a '/'
    in a name, so such instances are left to propagated activity.
    """
    scope = ["power_top", "bench", "dut"]
    stack = []
    instances = 0
    skipped = 0
    skip_depth = None
    with open(source) as reader, open(target, "w") as writer:
        writer.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                     f"(TIMESCALE 1 ps)\n(DURATION {duration_ps})\n")
        for line in reader:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                name = text[10:].strip()
                stack.append(name)
                if stack[:3] != scope or skip_depth is not None:
                    continue
                if len(stack) == 3:
                    writer.write("(INSTANCE dut\n")
                elif "/" in name:
                    skipped += 1
                    skip_depth = len(stack)
                else:
                    instances += 1
                    writer.write("(INSTANCE " + name.replace("[", "\\[").replace("]", "\\]") + "\n")
                continue
            inside = stack[:3] == scope and skip_depth is None
            if text == "(NET":
                stack.append("(NET")
                if inside:
                    writer.write(" (NET\n")
                continue
            if text == ")":
                if inside:
                    writer.write(")\n")
                if stack:
                    if skip_depth is not None and len(stack) == skip_depth:
                        skip_depth = None
                    stack.pop()
                continue
            if inside and stack and stack[-1] == "(NET":
                match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)", text)
                if match:
                    name, _, high, toggles = match.groups()
                    high = min(int(high), duration_ps)
                    writer.write(f"  ({name} (T0 {duration_ps - high}) (T1 {high}) (TC {toggles}))\n")
        writer.write(")\n")
    return instances, skipped


def parse_power(text):
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="extracted parasitics; without them placement estimates are used")
    parser.add_argument("--sdc", default="constraints/pic_func.sdc")
    parser.add_argument("--models", required=True, help="standard-cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--runs", default="idle,users10,workload")
    # configuration ends by cycle 51,150 in every run and its first window starts by 54,150
    parser.add_argument("--from-cycle", type=int, default=54400)
    parser.add_argument("--to-cycle", type=int, default=80000)
    parser.add_argument("--min-annotated", type=float, default=99.0,
                        help="share of pins, in percent, that must take their activity from the simulation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    runs = args.runs.split(",")
    if REFERENCE not in runs:
        fail(f"the runs must include {REFERENCE}", 2)
    sram_models = [os.path.join(KIT, name) for name in SRAM_MODELS]
    libraries = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{args.corner}.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram/lib", f"{macro}_{args.corner}.lib") for macro in MACROS]
    inputs = [args.netlist, args.odb, args.sdc, args.models, BENCH] + sram_models + libraries
    if args.spef:
        inputs.append(args.spef)
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}", 2)

    # the window must follow every run's configuration and end before the run does
    for run in runs:
        case = os.path.join("tests/cases", run)
        if not os.path.isdir(case):
            fail(f"no vectors for the run {run}", 2)
        enabled, end = run_cycles(case)
        if enabled is None or enabled >= args.from_cycle or end < args.to_cycle:
            fail(f"window {args.from_cycle} to {args.to_cycle} does not fit {run} "
                 f"(processing enabled at {enabled}, end at {end})", 2)
    cycles = args.to_cycle - args.from_cycle
    duration_ps = round(cycles * PERIOD_NS * 1000)

    # gate-level bench
    os.makedirs(args.work, exist_ok=True)
    wrapper = os.path.join(args.work, "power_top.sv")
    text = "// generated by scripts/power_ratio.py; do not edit\n" + WRAPPER
    if not os.path.isfile(wrapper) or open(wrapper).read() != text:
        with open(wrapper, "w") as handle:
            handle.write(text)
    binary = os.path.join(args.work, "obj", "Vpower_top")
    started = time.time()
    if not newer(binary, [args.netlist, args.models, BENCH, wrapper]):
        command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--trace-saif", "--trace-underscore",
                   "--top-module", "power_top", "-Mdir", os.path.join(args.work, "obj"),
                   "-j", str(args.threads), "--threads", "1",
                   wrapper, BENCH, args.models, args.netlist] + sram_models
        log = os.path.join(args.work, "build.log")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"Verilator build timed out after {args.timeout} s", 2)
        if result.returncode != 0 or not os.path.isfile(binary):
            fail(f"Verilator build failed, see {log}", 2)
        print(f"gate-level bench built in {time.time() - started:.0f} s")

    # one simulator thread per run
    started = time.time()
    processes = []
    for run in runs:
        log = os.path.join(args.work, f"{run}.log")
        saif = os.path.join(args.work, f"{run}_sim.saif")
        if os.path.exists(saif):
            os.remove(saif)
        with open(log, "w") as handle:
            process = subprocess.Popen([binary, f"+test={run}", f"+period_ns={PERIOD_NS}",
                                        f"+from_cycle={args.from_cycle}", f"+to_cycle={args.to_cycle}",
                                        f"+saif={saif}"], stdout=handle, stderr=subprocess.STDOUT)
        processes.append((run, log, saif, process))
        while sum(process.poll() is None for *_, process in processes) >= args.threads:
            time.sleep(1)
    records = {}
    for run, log, saif, process in processes:
        try:
            process.wait(timeout=max(1, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            for *_, other in processes:
                other.kill()
            fail(f"simulation of {run} timed out after {args.timeout} s", 2)
        with open(log) as handle:
            printed = handle.read()
        errors = re.findall(r"^BENCH (?:ERROR|FAIL).*$", printed, flags=re.M)
        if errors:
            fail(f"the gate-level bench reports errors in {run}: {errors[0]}, see {log}", 2)
        if process.returncode != 0 or f"POWER window to cycle {args.to_cycle}" not in printed:
            fail(f"simulation of {run} did not reach cycle {args.to_cycle} (exit {process.returncode}), see {log}", 2)
        if not os.path.isfile(saif):
            fail(f"simulation of {run} wrote no activity", 2)
        records[run] = int(re.search(r"POWER window to cycle \d+, (\d+) records", printed).group(1))
    print(f"{len(runs)} gate-level runs to cycle {args.to_cycle} in {time.time() - started:.0f} s, "
          f"activity from cycle {args.from_cycle} ({cycles} cycles), bench records matched: "
          + ", ".join(f"{run} {count}" for run, count in records.items()))

    saifs = {}
    for run, _, saif, _ in processes:
        converted = os.path.join(args.work, f"{run}.saif")
        instances, skipped = convert_saif(saif, converted, duration_ps)
        saifs[run] = converted
        note = f", {skipped} with a '/' in the name left to propagation" if skipped else ""
        print(f"{run}: activity of {instances} instances{note}")

    # power
    macro_libraries = "\n".join(f"read_liberty {library}" for library in libraries[1:])
    if args.spef:
        parasitics = f"read_spef {args.spef}\nreport_parasitic_annotation"
        clock_tree = "set ::clock_tree_built 1"
        basis = f"extracted parasitics {args.spef}"
    else:
        parasitics = f"source {PLATFORM}/setRC.tcl\nestimate_parasitics -placement"
        clock_tree = ""
        basis = "placement-estimated parasitics"
    script = POWER_SCRIPT.format(platform=PLATFORM, corner=args.corner, macro_libraries=macro_libraries,
                                 database=args.odb, clock_tree=clock_tree, sdc=args.sdc, parasitics=parasitics,
                                 runs="".join(RUN_SCRIPT.format(run=run, saif=saifs[run]) for run in runs))
    tcl = os.path.join(args.work, "power.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(args.work, "power.log")
    started = time.time()
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), tcl],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"OpenROAD timed out after {args.timeout} s", 2)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    sections = result.stdout.split("POWER RUN ")[1:]
    if result.returncode != 0 or len(sections) != len(runs):
        fail(f"OpenROAD power analysis failed (exit {result.returncode}), see {log}", 2)

    cells = {}
    poorly = []
    print(f"standard-cell power over cycles {args.from_cycle} to {args.to_cycle}, corner {args.corner}, {basis}")
    print(f"{'run':<10} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} {'macros':>9} "
          f"{'annotated':>10}")
    for section in sections:
        run = section.split()[0]
        groups = parse_power(section)
        annotated = re.search(r"^saif\s+(\d+)", section, flags=re.M)
        missing = re.search(r"^unannotated\s+(\d+)", section, flags=re.M)
        if "Total" not in groups or not annotated:
            fail(f"no power report for {run}, see {log}", 2)
        cells[run] = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        share = int(annotated.group(1)) / (int(annotated.group(1)) + int(missing.group(1) if missing else 0))
        if 100 * share < args.min_annotated:
            poorly.append(f"{run} {100 * share:.1f}%")
        print(f"{run:<10} {groups['Sequential'] * 1e3:>9.2f}mW {groups['Combinational'] * 1e3:>12.2f}mW "
              f"{groups['Clock'] * 1e3:>7.2f}mW {cells[run] * 1e3:>7.2f}mW {groups.get('Macro', 0.0) * 1e3:>7.2f}mW "
              f"{100 * share:>9.1f}%")

    if poorly:
        fail(f"too few pins annotated from the simulation ({', '.join(poorly)}, need {args.min_annotated:g}%); "
             f"does {args.netlist} come from {args.odb}?", 2)
    estimate = "" if args.spef else " (estimate, placement parasitics)"
    failed = []
    figures = []
    for run, limit in LIMITS.items():
        if run not in cells:
            continue
        ratio = cells[run] / cells[REFERENCE]
        figures.append(f"{run} {100 * ratio:.1f}% (limit {100 * limit:g}%)")
        if ratio > limit:
            failed.append(run)
    verdict = "FAIL" if failed else "PASS"
    print(f"POWER {verdict} of {REFERENCE} {cells[REFERENCE] * 1e3:.2f} mW: {', '.join(figures)}{estimate}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"POWER FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
