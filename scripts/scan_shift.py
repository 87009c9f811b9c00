#!/usr/bin/env python3
"""Scan shift simulation of a netlist through every chain at once."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

import netlist as verilog

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
SHIFT_PERIOD_NS = 40.0
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
QUIET = "'0"


# 1 for a design that fails the check, 2 for a check that could not run
def fail(message, status=1):
    print(f"SCAN FAIL {message}")
    sys.exit(status)


def scan_bench(design, chains, shifts, latches):
    ports = []
    declarations = []
    inputs = {
        "clk": "clk", "apb_pclk": "apb_pclk", "rst_n": "1'b1", "apb_presetn": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
    }
    for name, direction in design.ports.items():
        width = ""
        if name in design.vectors:
            msb, lsb = design.vectors[name]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            ports.append(f"    .{name}({inputs.get(name, QUIET)})")
        else:
            declarations.append(f"  wire {width}out_{name};")
            ports.append(f"    .{name}(out_{name})")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam real HALF = {SHIFT_PERIOD_NS / 2};",
        "  real skew_ns = 0.0;",
        "  reg clk = 1'b0;",
        "  reg apb_pclk = 1'b0;",
        "  reg [CHAINS-1:0] scan_in = '0;",
        "  reg [15:0] pattern [CHAINS];",
        "  bit started = 1'b0;",
        *declarations,
        f"  int latch_changes [{max(len(latches), 1)}];",
        f"  int latch_closed [{max(len(latches), 1)}];",
        "",
        f"  {design.module} dut (",
        ",\n".join(ports),
        "  );",
        "",
        "  // both clocks at the shift rate, apb_pclk moved by the skew",
        "  always #(HALF) clk = ~clk;",
        "  initial begin",
        "    void'($value$plusargs(\"skew_ns=%f\", skew_ns));",
        "    #(HALF + skew_ns);",
        "    forever begin",
        "      apb_pclk = 1'b1;",
        "      #(HALF);",
        "      apb_pclk = 1'b0;",
        "      #(HALF);",
        "    end",
        "  end",
        "",
        "  // one maximal-length sequence per chain, each from its own seed",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = 16'h1000 + 16'h0731 * (chain + 1);",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        "    foreach (latch_changes[index]) begin",
        "      latch_changes[index] = 0;",
        "      latch_closed[index] = 0;",
        "    end",
        "    started = 1'b1;",
        "    for (int shift = 0; shift < SHIFTS; shift++) begin",
        "      @(negedge clk);",
        "      $display(\"shift %0d %b %b\", shift, scan_in, out_scan_out);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        pattern[chain] = {pattern[chain][14:0], pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10]};",
        "        scan_in[chain] = pattern[chain][0];",
        "      end",
        "    end",
    ]
    for index, _ in enumerate(latches):
        lines.append(f"    $display(\"latch {index} %0d %0d\", latch_changes[{index}], latch_closed[{index}]);")
    lines += ["    $finish;", "  end", ""]

    if latches:
        lines.append("  // a lockup latch output may change only while its gate clock is low")
    for index, latch in enumerate(latches):
        path = f"dut.{design.reference(latch.name)}"
        enable = "GATE_N" if "GATE_N" in latch.pins else "GATE"
        closed = "1'b0" if enable == "GATE_N" else "1'b1"
        lines.append(f"  always @({path}.Q) if (started) begin")
        lines.append(f"    latch_changes[{index}]++;")
        lines.append(f"    if ({path}.{enable} !== {closed}) latch_closed[{index}]++;")
        lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def plain_instance(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def scan_source(design, net):
    """The scan flop or latch that drives a net, through buffers."""
    while net in design.drivers:
        instance, _ = design.drivers[net]
        if BUFFER_CELL.match(instance.cell):
            net = design.net(instance, "A")
            continue
        return instance
    return None


def mutate(design, chains, kind):
    """A copy of the netlist with one chain link broken."""
    edits = []
    if kind == "skip-flop":
        chain = len(chains) // 2
        name = plain_instance(chains[chain]["last"])
        last = next((instance for instance in design.instances if instance.name == name), None)
        if last is None:
            raise ValueError(f"no flop {name} ends chain {chain}")
        previous = scan_source(design, design.net(last, "SCD"))
        edits.append((last, "SCD", design.net(previous, "SCD")))
        note = f"chain {chain} skips {previous.name} ahead of {last.name}"
    elif kind == "bypass-lockup":
        latch = next(instance for instance in design.instances if LATCH_CELL.match(instance.cell))
        for instance, pin in design.loads.get(design.net(latch, "Q"), []):
            edits.append((instance, pin, design.net(latch, "D")))
        note = f"{latch.name} bypassed"
    else:
        raise ValueError(f"unknown mutation {kind}")
    text = design.text
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].span[0]):
        text = design.replace_pin(text, instance, pin, design.source_name(net))
    return text, note


def lag(inputs, outputs, minimum_overlap):
    """Every shift count d at which scan_out repeats scan_in d shifts late, once defined."""
    found = []
    total = len(outputs)
    for delay in range(0, total - minimum_overlap + 1):
        if all(outputs[shift] == inputs[shift - delay] for shift in range(delay, total)):
            found.append(delay)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitching")
    parser.add_argument("--models", required=True, help="standard-cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--skews", default="0,10,-10", help="apb_pclk edges against clk, in ns")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--mutate", choices=["skip-flop", "bypass-lockup"],
                        help="simulate a copy with one chain link broken, which must fail")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.models):
        if not os.path.isfile(path):
            fail(f"cannot read {path}", 2)
    sram_models = [os.path.join(KIT, "sg13g2_sram/verilog", name) for name in SRAM_MODELS]
    for path in sram_models:
        if not os.path.isfile(path):
            fail(f"cannot read the SRAM model {path}", 2)
    os.makedirs(args.work, exist_ok=True)

    # chains and netlist
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    expected = [chain["flops"] for chain in chains]
    lockups = sum(chain.get("lockups", 0) for chain in chains)
    design = verilog.Netlist(args.netlist)
    if args.mutate:
        text, note = mutate(design, chains, args.mutate)
        args.netlist = os.path.join(args.work, f"{args.mutate}.v")
        with open(args.netlist, "w") as handle:
            handle.write(text)
        design = verilog.Netlist(args.netlist)
        print(f"mutant {args.netlist}: {note}")
    # spare flip-flops stand on no chain until a metal change stitches them in
    spares = [instance for instance in design.instances if "SCD" in instance.pins and instance.name.startswith("spare_")]
    flops = [instance for instance in design.instances if "SCD" in instance.pins and instance not in spares]
    latches = [instance for instance in design.instances if LATCH_CELL.match(instance.cell)]
    width = design.vectors.get("scan_in", (0, 0))[0] + 1
    print(f"netlist {args.netlist}: {len(flops)} scan flops, {len(spares)} spare flops, {len(latches)} latches, "
          f"{width} scan inputs")
    print(f"chain report {args.chains}: {len(chains)} chains, {sum(expected)} flops, {lockups} lockup latches")
    problems = []
    if len(chains) != width:
        problems.append(f"{len(chains)} chains in the report against {width} scan inputs")
    if sum(expected) != len(flops):
        problems.append(f"chains hold {sum(expected)} flops, the netlist has {len(flops)} scan flops")
    if lockups != len(latches):
        problems.append(f"chains report {lockups} lockup latches, the netlist has {len(latches)} latches")

    # simulation
    shifts = max(expected) + args.margin
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("// generated by scripts/scan_shift.py; do not edit\n")
        handle.write(scan_bench(design, len(chains), shifts, latches))
    image = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb",
               bench, args.models, args.netlist] + sram_models
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    with open(os.path.join(args.work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog exit {result.returncode}: {(result.stderr.strip().splitlines() or [''])[-1]}", 2)
    print(f"compiled in {time.time() - started:.0f} s, {shifts} shifts per run")

    skews = [float(value) for value in args.skews.split(",")]
    runs = []
    started = time.time()
    for skew in skews:
        log = os.path.join(args.work, f"shift_skew{skew:+g}.log")
        with open(log, "w") as handle:
            process = subprocess.Popen(["vvp", "-n", image, f"+skew_ns={skew}"], stdout=handle,
                                       stderr=subprocess.STDOUT, text=True)
        runs.append((skew, log, process))
    for skew, log, process in runs:
        try:
            process.wait(timeout=max(1, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            for _, _, other in runs:
                other.kill()
            fail(f"simulation with skew {skew:+g} ns timed out after {args.timeout} s", 2)
        if process.returncode != 0:
            fail(f"vvp exit {process.returncode} with skew {skew:+g} ns, see {log}", 2)
    print(f"{len(runs)} runs in {time.time() - started:.0f} s")

    for skew, log, _ in runs:
        with open(log) as handle:
            printed = handle.read()
        inputs = [[] for _ in chains]
        outputs = [[] for _ in chains]
        latch_lines = {}
        for line in printed.splitlines():
            fields = line.split()
            if fields[:1] == ["shift"]:
                for chain in range(len(chains)):
                    inputs[chain].append(fields[2][-1 - chain])
                    outputs[chain].append(fields[3][-1 - chain].lower())
            elif fields[:1] == ["latch"]:
                latch_lines[int(fields[1])] = (int(fields[2]), int(fields[3]))
        if len(outputs[0]) != shifts:
            fail(f"simulation with skew {skew:+g} ns printed {len(outputs[0])} of {shifts} shifts, see {log}", 2)
        print(f"apb_pclk skew {skew:+g} ns:")

        for chain, length in enumerate(expected):
            delays = lag(inputs[chain], outputs[chain], args.margin)
            defined = next((shift for shift in range(shifts)
                            if all(bit in "01" for bit in outputs[chain][shift:])), shifts)
            measured = delays[0] + 1 if len(delays) == 1 else None
            verdict = "ok"
            if len(delays) != 1:
                verdict = "pattern not delivered" if not delays else f"ambiguous shift counts {delays[:4]}"
            elif measured != length:
                verdict = f"length {measured}, expected {length}"
            elif defined != delays[0]:
                verdict = f"scan_out known after {defined + 1} shifts, expected {length}"
            print(f"  chain {chain}: {length} flops, measured {measured if measured else '-'}, "
                  f"scan_out known after {defined + 1} shifts: {verdict}")
            if verdict != "ok":
                problems.append(f"chain {chain} with skew {skew:+g} ns: {verdict}")

        for index, latch in enumerate(latches):
            changes, closed = latch_lines.get(index, (0, 0))
            print(f"  lockup {latch.name}: {changes} output changes, {closed} while closed")
            if changes == 0 or closed:
                problems.append(f"lockup {latch.name} with skew {skew:+g} ns: {changes} changes, {closed} while closed")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problem{'s' if len(problems) != 1 else ''} in {len(chains)} chains of {args.netlist}")
    print(f"SCAN PASS {len(chains)} chains, {sum(expected)} flops, lengths {min(expected)} to {max(expected)}, "
          f"{len(latches)} lockup latches, apb_pclk skews {args.skews} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
