#!/usr/bin/env python3
"""Standard-cell power of the idle and 10-user runs against the full workload."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

import netlist as verilog
from gating_share import FLOP_CELL, GATE_CELL, TREE_CELL, clock_source

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/ihp-sg13g2")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
          "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SRAM_MODELS = [f"sg13g2_sram/verilog/{macro}.v" for macro in MACROS] + \
    ["sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
BENCH = "tb/pic_tb.sv"
PERIOD_NS = 8.138

# the limits hold at the slow corner, and typical is reported beside it
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C"}
VERDICT_CORNER = "slow"

# run, the specification's limit as a share of the workload's power
LIMITS = {"idle": 0.15, "users10": 0.40}
REFERENCE = "workload"

CLOCKS = ("clk", "apb_pclk")
ALWAYS_UNITS = ("u_ingest", "u_ring")
GROUPS = {
    "clock_root": "clock tree ahead of the gates",
    "clock_gates": "clock gates",
    "ingest_ring": "ingest and ring path",
    "gated_registers": "gated registers",
    "ungated_registers": "ungated registers",
    "other_logic": "other logic",
    "leakage": "leakage",
}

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

POWER_SCRIPT = """read_liberty {platform}/lib/sg13g2_stdcell_{library}.lib
{macro_libraries}
read_db {database}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
puts "POWER PARASITICS"
report_parasitic_annotation -report_unannotated
{runs}
"""

RUN_SCRIPT = """puts "POWER RUN {run}"
read_saif -scope dut {saif}
report_activity_annotation
report_power -digits 6
set instances [open {instances} w]
foreach instance [get_cells *] {{
  set power [sta::instance_power $instance [sta::cmd_scene]]
  if {{[lindex $power 3] > 0.0}} {{
    puts $instances "[get_full_name $instance] [get_property $instance ref_name] $power"
  }}
}}
close $instances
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


def convert_saif(source, target, duration_ps, drop_every=0):
    """Keep the design's subtree of the simulator's SAIF, named as the database names it.

    The simulator counts from time zero, so the duration becomes the window's, and instance
    names get their brackets escaped as OpenROAD stores them. The SAIF reader cannot take a '/'
    in a name, so such instances are left to propagated activity. Returns the toggle counts of
    the design's own nets, by their netlist names.
    """
    scope = ["power_top", "bench", "dut"]
    stack = []
    toggles = {}
    skip_depth = None
    instances = 0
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
                    skip_depth = len(stack)
                elif drop_every and (instances := instances + 1) % drop_every == 0:
                    # bad input: part of the activity is lost on the way to the power tool
                    skip_depth = len(stack)
                else:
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
                    name, _, high, count = match.groups()
                    if len(stack) == 4:
                        toggles[name.replace("\\", "")] = int(count)
                    high = min(int(high), duration_ps)
                    writer.write(f"  ({name} (T0 {duration_ps - high}) (T1 {high}) (TC {count}))\n")
        writer.write(")\n")
    return toggles


def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else "top"


def classify(design):
    """Power group of every cell by its place in the clock network and its loads, and the
    clock net and root port of every flip-flop."""
    aliases = {}
    for left, right in design.aliases:
        for target, source in zip(left, right):
            aliases[target] = source
    loads = defaultdict(list)
    for net, pins in design.loads.items():
        loads[aliases.get(net, net)].extend(pins)

    macros = {instance.name for instance in design.instances if instance.cell.startswith("RM_")}
    registers = {instance.name for instance in design.instances
                 if FLOP_CELL.match(instance.cell) or re.match(r"^sg13g2_dl[lh]", instance.cell)}
    groups = {}

    # clock network from the clock ports, each buffer behind a gate going with that gate's unit
    stack = [(port, None) for port in CLOCKS]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if GATE_CELL.match(instance.cell) and pin == "CLK":
                groups[instance.name] = "clock_gates"
                stack.append((design.net(instance, "GCLK"), instance.name))
            elif TREE_CELL.match(instance.cell) and pin == "A" and instance.name not in groups:
                if gate is None:
                    groups[instance.name] = "clock_root"
                else:
                    groups[instance.name] = "ingest_ring" if unit_of(gate) in ALWAYS_UNITS else "gated_registers"
                output = "Y" if "Y" in instance.pins else "X"
                stack.append((design.net(instance, output), gate))

    # registers by unit and by gate
    flops = []
    for instance in design.instances:
        if instance.name not in registers:
            continue
        gate, root = clock_source(design, design.net(instance, "CLK") if "CLK" in instance.pins
                                  else design.net(instance, "GATE_N"), aliases)
        if FLOP_CELL.match(instance.cell):
            flops.append((instance.name, design.net(instance, "CLK"), root, gate is not None))
        if unit_of(instance.name) in ALWAYS_UNITS:
            groups[instance.name] = "ingest_ring"
        else:
            groups[instance.name] = "gated_registers" if gate is not None else "ungated_registers"

    # logic goes to ingest and ring when every register, gate, macro or port that it feeds lies there
    def cone(endpoints):
        reached = set()
        stack = list(endpoints)
        while stack:
            net = stack.pop()
            net = aliases.get(net, net)
            driver = design.drivers.get(net)
            if driver is None:
                continue
            instance = driver[0]
            if instance.name in reached or instance.name in groups or instance.name in macros:
                continue
            reached.add(instance.name)
            for pin, nets in instance.pins.items():
                if not verilog.OUTPUT_PINS.match(pin):
                    stack.extend(nets)
        return reached

    def inputs(instance):
        return [net for pin, nets in instance.pins.items() if not verilog.OUTPUT_PINS.match(pin) and pin != "CLK"
                for net in nets]

    always, elsewhere = [], []
    for instance in design.instances:
        if instance.name in registers or instance.name in macros or GATE_CELL.match(instance.cell):
            (always if unit_of(instance.name) in ALWAYS_UNITS else elsewhere).extend(inputs(instance))
    elsewhere.extend(net for net, kind in design.ports.items() if kind == "output")
    elsewhere.extend(f"{name}[{bit}]" for name, (msb, lsb) in design.vectors.items()
                     if design.ports.get(name) == "output" for bit in range(min(msb, lsb), max(msb, lsb) + 1))
    shared = cone(elsewhere)
    for name in cone(always) - shared:
        groups[name] = "ingest_ring"
    return groups, macros, flops


def has_loads(design, pin):
    """Whether a driver that the power tool names has any load; CTS dummy loads and unused
    macro outputs and input ports have none, and so no parasitics."""
    pin = pin.replace("\\", "")
    if "/" not in pin:
        return bool(design.loads.get(pin))
    name, port = pin.rsplit("/", 1)
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    instance = design.by_name.get(name)
    if instance is None:
        return True
    nets = instance.pins.get(match.group(1) if match else port, [])
    if match:
        # bus pins are listed from the most significant bit
        bit = int(match.group(2))
        nets = [nets[len(nets) - 1 - bit]] if bit < len(nets) else []
    return any(design.loads.get(net) for net in nets)


def parse_power(text):
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    return groups


def simulate(args, runs, cycles):
    """Gate-level runs of the bench, reused while newer than the netlist and the vectors."""
    wrapper = os.path.join(args.work, "power_top.sv")
    text = "// generated by scripts/power_ratio.py; do not edit\n" + WRAPPER
    if not os.path.isfile(wrapper) or open(wrapper).read() != text:
        with open(wrapper, "w") as handle:
            handle.write(text)
    binary = os.path.join(args.work, "obj", "Vpower_top")
    sram_models = [os.path.join(KIT, name) for name in SRAM_MODELS]
    started = time.time()
    bench = os.path.join(args.bench_root, BENCH)
    if not newer(binary, [args.netlist, args.models, bench, wrapper]):
        command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "--trace-saif", "--trace-underscore",
                   "--top-module", "power_top", "-Mdir", os.path.join(args.work, "obj"),
                   "-j", str(args.threads), "--threads", "1",
                   wrapper, bench, args.models, args.netlist] + sram_models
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
        case = os.path.join(args.bench_root, "tests/cases", run)
        vectors = [os.path.join(case, name) for name in os.listdir(case)]
        printed = open(log).read() if os.path.isfile(log) else ""
        window = (f"POWER window from cycle {args.from_cycle}\n", f"POWER window to cycle {args.to_cycle},")
        if newer(saif, [binary] + vectors) and all(line in printed for line in window):
            processes.append((run, log, saif, None))
            continue
        if os.path.exists(saif):
            os.remove(saif)
        with open(log, "w") as handle:
            process = subprocess.Popen([binary, f"+test={run}", f"+cases={case}", f"+period_ns={PERIOD_NS}",
                                        f"+from_cycle={args.from_cycle}", f"+to_cycle={args.to_cycle}",
                                        f"+saif={saif}"], stdout=handle, stderr=subprocess.STDOUT)
        processes.append((run, log, saif, process))
        while sum(process is not None and process.poll() is None for *_, process in processes) >= args.threads:
            time.sleep(1)
    records = {}
    for run, log, saif, process in processes:
        if process is not None:
            try:
                process.wait(timeout=max(1, args.timeout - (time.time() - started)))
            except subprocess.TimeoutExpired:
                for *_, other in processes:
                    if other is not None:
                        other.kill()
                fail(f"simulation of {run} timed out after {args.timeout} s", 2)
        with open(log) as handle:
            printed = handle.read()
        errors = re.findall(r"^BENCH (?:ERROR|FAIL).*$", printed, flags=re.M)
        if errors:
            fail(f"the gate-level bench reports errors in {run}: {errors[0]}, see {log}", 2)
        finished = re.search(rf"POWER window to cycle {args.to_cycle}, (\d+) records", printed)
        if (process is not None and process.returncode != 0) or not finished:
            fail(f"simulation of {run} did not reach cycle {args.to_cycle}, see {log}", 2)
        if not os.path.isfile(saif):
            fail(f"simulation of {run} wrote no activity", 2)
        records[run] = int(finished.group(1))
    fresh = [run for run, *_, process in processes if process is not None]
    print(f"gate-level runs ({', '.join(fresh) if fresh else 'none'} simulated now) in "
          f"{time.time() - started:.0f} s, zero delay, activity of cycles {args.from_cycle} to {args.to_cycle} "
          f"({cycles} cycles), bench records matched: "
          + ", ".join(f"{run} {count}" for run, count in records.items()))
    return {run: saif for run, _, saif, _ in processes}


def analyse(args, corner, spef, saifs, work):
    """One OpenROAD session per corner: totals, annotation and the power of every instance."""
    library = CORNERS[corner]
    macro_libraries = "\n".join(f"read_liberty {os.path.join(KIT, 'sg13g2_sram/lib', f'{macro}_{library}.lib')}"
                                for macro in MACROS)
    runs = "".join(RUN_SCRIPT.format(run=run, saif=saif, instances=os.path.join(work, f"{run}_{corner}.power"))
                   for run, saif in saifs.items())
    script = POWER_SCRIPT.format(platform=PLATFORM, library=library, macro_libraries=macro_libraries,
                                 database=args.odb, sdc=args.sdc, spef=spef, runs=runs)
    tcl = os.path.join(work, f"power_{corner}.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"power_{corner}.log")
    handle = open(log, "w")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(max(1, args.threads // 2)), tcl]
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, text=True), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics at the slow corner")
    parser.add_argument("--spef-typical", required=True, help="extracted parasitics at the typical corner")
    parser.add_argument("--sdc", default="constraints/pic_func.sdc")
    parser.add_argument("--models", required=True, help="standard-cell models")
    parser.add_argument("--bench-root", default=".", help="folder that holds tb/ and tests/cases/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", default="idle,users10,workload")
    parser.add_argument("--corners", default="slow,typical")
    # configuration ends by cycle 51,150 in every run and the window spans one Walsh-symbol period
    parser.add_argument("--from-cycle", type=int, default=54400)
    parser.add_argument("--to-cycle", type=int, default=80000)
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="share of pins, in percent, that must take their activity from the simulation")
    parser.add_argument("--mutate", choices=["drop-activity", "idle-loaded"],
                        help="bad input: every other cell's activity lost, or the workload's activity as idle")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    runs = args.runs.split(",")
    corners = args.corners.split(",")
    if REFERENCE not in runs or VERDICT_CORNER not in corners or any(corner not in CORNERS for corner in corners):
        fail(f"the runs must include {REFERENCE} and the corners {VERDICT_CORNER}", 2)
    spefs = {"slow": args.spef, "typical": args.spef_typical}
    inputs = [args.netlist, args.odb, args.sdc, args.models, os.path.join(args.bench_root, BENCH)] + [spefs[corner] for corner in corners]
    inputs += [os.path.join(KIT, name) for name in SRAM_MODELS]
    for corner in corners:
        inputs.append(os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{CORNERS[corner]}.lib"))
        inputs += [os.path.join(KIT, "sg13g2_sram/lib", f"{macro}_{CORNERS[corner]}.lib") for macro in MACROS]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"cannot read {path}", 2)

    # the window must follow every run's configuration and end before the run does
    for run in runs:
        case = os.path.join(args.bench_root, "tests/cases", run)
        if not os.path.isdir(case):
            fail(f"no vectors for the run {run}", 2)
        enabled, end = run_cycles(case)
        if enabled is None or enabled >= args.from_cycle or end < args.to_cycle:
            fail(f"window {args.from_cycle} to {args.to_cycle} does not fit {run} "
                 f"(processing enabled at {enabled}, end at {end})", 2)
    cycles = args.to_cycle - args.from_cycle
    duration_ps = round(cycles * PERIOD_NS * 1000)

    os.makedirs(args.work, exist_ok=True)
    simulated = simulate(args, runs, cycles)

    # activity for the power tool, and the toggles of the design's nets
    work = os.path.join(args.work, args.mutate) if args.mutate else args.work
    os.makedirs(work, exist_ok=True)
    saifs, toggles = {}, {}
    for run in runs:
        source = simulated[REFERENCE if args.mutate == "idle-loaded" and run == "idle" else run]
        saifs[run] = os.path.join(work, f"{run}.saif")
        toggles[run] = convert_saif(source, saifs[run], duration_ps, 2 if args.mutate == "drop-activity" else 0)
    if args.mutate:
        print(f"bad input {args.mutate}: " + ("every other cell's activity left out" if args.mutate == "drop-activity"
                                              else "the idle run takes the workload's activity"))

    # both corners at once, each on half the threads
    started = time.time()
    sessions = {corner: analyse(args, corner, spefs[corner], saifs, work) for corner in corners}
    design = verilog.Netlist(args.netlist)
    design.by_name = {instance.name: instance for instance in design.instances}
    groups, macros, flops = classify(design)
    outputs = {}
    for corner, (process, log) in sessions.items():
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for other, _ in sessions.values():
                other.kill()
            fail(f"OpenROAD timed out after {args.timeout} s at the {corner} corner", 2)
        with open(log) as handle:
            outputs[corner] = handle.read()
        sections = outputs[corner].split("POWER RUN ")[1:]
        if process.returncode != 0 or len(sections) != len(runs):
            fail(f"OpenROAD power analysis failed at the {corner} corner (exit {process.returncode}), see {log}", 2)
    print(f"power analysis of {len(corners)} corners in {time.time() - started:.0f} s")

    # parasitics and activity must cover the design
    cells, reports, shares = {}, {}, {}
    for corner in corners:
        parasitics = outputs[corner].split("POWER PARASITICS")[1].split("POWER RUN ")[0]
        if not re.search(r"Found \d+ unannotated drivers", parasitics):
            fail(f"no parasitic annotation report at the {corner} corner, see {sessions[corner][1]}", 2)
        loaded = [pin for pin in re.findall(r"^ (\S+)$", parasitics, flags=re.M) if has_loads(design, pin)]
        if loaded:
            fail(f"{len(loaded)} loaded drivers without parasitics at the {corner} corner ({loaded[0]} first); "
                 f"does {spefs[corner]} belong to {args.odb}?", 2)
        for section in outputs[corner].split("POWER RUN ")[1:]:
            run = section.split()[0]
            report = parse_power(section)
            annotated = re.search(r"^saif\s+(\d+)", section, flags=re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)", section, flags=re.M)
            if "Total" not in report or not annotated:
                fail(f"no power report for {run} at the {corner} corner, see {sessions[corner][1]}", 2)
            total = int(annotated.group(1)) + int(unannotated.group(1) if unannotated else 0)
            shares[run] = 100.0 * int(annotated.group(1)) / total
            reports[(run, corner)] = report
            cells[(run, corner)] = report["Total"] - report.get("Macro", 0.0) - report.get("Pad", 0.0)
    poorly = [f"{run} {share:.1f}%" for run, share in shares.items() if share < args.min_annotated]
    print("pins annotated from the simulation: " + ", ".join(f"{run} {share:.1f}%" for run, share in shares.items())
          + f" (at least {args.min_annotated:g}%)")
    if poorly:
        fail(f"too few pins annotated from the simulation ({', '.join(poorly)}, need {args.min_annotated:g}%); "
             f"does {args.netlist} come from {args.odb}?", 1)

    # totals
    print(f"standard-cell power, macros left out, over cycles {args.from_cycle} to {args.to_cycle}")
    print(f"{'run':<10} {'corner':<8} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} "
          f"{'macros':>9} {'ratio':>7}")
    for corner in corners:
        for run in runs:
            report = reports[(run, corner)]
            ratio = cells[(run, corner)] / cells[(REFERENCE, corner)]
            print(f"{run:<10} {corner:<8} {report['Sequential'] * 1e3:>9.3f}mW "
                  f"{report['Combinational'] * 1e3:>12.3f}mW "
                  f"{report['Clock'] * 1e3:>7.3f}mW {cells[(run, corner)] * 1e3:>7.3f}mW "
                  f"{report.get('Macro', 0.0) * 1e3:>7.3f}mW {100 * ratio:>6.1f}%")

    # groups, dynamic power by place and all leakage together
    for corner in corners:
        table = {}
        for run in runs:
            sums = dict.fromkeys(GROUPS, 0.0)
            path = os.path.join(work, f"{run}_{corner}.power")
            with open(path) as handle:
                for line in handle:
                    name, cell, internal, switching, leakage, _ = line.split()
                    name = name.replace("\\", "")
                    if cell.startswith("RM_") or name in macros:
                        continue
                    sums[groups.get(name, "other_logic")] += float(internal) + float(switching)
                    sums["leakage"] += float(leakage)
            if abs(sum(sums.values()) - cells[(run, corner)]) > 0.005 * cells[(run, corner)]:
                fail(f"instance powers of {run} at the {corner} corner add to {sum(sums.values()) * 1e3:.3f} mW, "
                     f"not the reported {cells[(run, corner)] * 1e3:.3f} mW", 2)
            table[run] = sums
        print(f"groups at the {corner} corner, mW (share of the run's cell power)")
        print(f"{'group':<30}" + "".join(f"{run:>20}" for run in runs))
        for key, label in GROUPS.items():
            shares = [100 * table[run][key] / cells[(run, corner)] for run in runs]
            print(f"{label:<30}" + "".join(f"{table[run][key] * 1e3:>11.3f} ({share:>4.1f}%)"
                                           for run, share in zip(runs, shares)))

    # register clock cycles that the gates suppress, each register weighted alike
    counted = [(net, root, behind) for _, net, root, behind in flops if root in CLOCKS]
    gated = sum(1 for *_, behind in counted if behind)
    parts = []
    for run in runs:
        if any(toggles[run].get(root, 0) == 0 for root in CLOCKS):
            fail(f"no clock toggles in the activity of {run}", 2)
        unseen = [net for net, *_ in counted if net not in toggles[run]]
        if unseen:
            fail(f"{len(unseen)} flip-flop clock nets missing from the activity of {run} ({unseen[0]} first)", 2)
        clocked = [min(1.0, toggles[run][net] / toggles[run][root]) for net, root, _ in counted]
        behind = [share for share, (*_, gate) in zip(clocked, counted) if gate]
        parts.append(f"{run} {100 * (1 - sum(clocked) / len(clocked)):.1f}% "
                     f"({100 * (1 - sum(behind) / len(behind)):.1f}% of the gated ones)")
    print(f"register clock cycles suppressed by the gates: {', '.join(parts)}; "
          f"{gated} of {len(flops)} flip-flops behind gates, {100 * gated / len(flops):.1f}%")

    # verdict at the slow corner, typical beside it
    failed = 0
    for run, limit in LIMITS.items():
        if run not in runs:
            continue
        ratio = cells[(run, VERDICT_CORNER)] / cells[(REFERENCE, VERDICT_CORNER)]
        verdict = "FAIL" if ratio > limit else "PASS"
        failed += verdict == "FAIL"
        beside = ""
        if "typical" in corners:
            beside = f", typical {100 * cells[(run, 'typical')] / cells[(REFERENCE, 'typical')]:.1f}%"
        print(f"POWER {verdict} {run} {100 * ratio:.1f}% of {REFERENCE} at {VERDICT_CORNER} "
              f"({cells[(run, VERDICT_CORNER)] * 1e3:.2f} of {cells[(REFERENCE, VERDICT_CORNER)] * 1e3:.2f} mW, "
              f"limit {100 * limit:g}%){beside}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"POWER FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
