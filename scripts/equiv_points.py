#!/usr/bin/env python3
"""Proof of chosen registers' next states, RTL against a netlist, one ABC call per bit."""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import time

RTL_REGISTER = re.compile(r"dff|dlatch|^\$_?(ff|sr|mem)", re.I)
SWAPPED_GATE = {"xor2": "xnor2", "xnor2": "xor2"}
SWAPPED_OUTPUT = {"X": "Y", "Y": "X"}


def fail(message, status=1):
    print(f"EQUIV-POINTS FAIL {message}")
    sys.exit(status)


def yosys(commands, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        fail(f"yosys stopped: {errors[0] if errors else result.returncode}, see {log}", 2)


def sequential_cells(liberty):
    parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(liberty).read())
    return {name for name, body in zip(parts[1::2], parts[2::2])
            if re.search(r"\b(ff|latch|statetable)\s*\(", body)}


def read_top(path, top):
    module = json.load(open(path))["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
            names.setdefault(bit, []).append(f"{name}[{index}]")
            if width == 1:
                names[bit].append(name)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, port, index)
    return module, names, drivers


def cone(module, drivers, boundary, roots):
    cells, leaves = set(), set()
    pending = [bit for bit in roots if isinstance(bit, int)]
    seen = set(pending)
    while pending:
        bit = pending.pop()
        if bit not in drivers or boundary(module["cells"][drivers[bit][0]]):
            leaves.add(bit)
            continue
        name = drivers[bit][0]
        cells.add(name)
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for source in bits:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        pending.append(source)
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--filelist", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells, whose functions model the netlist")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty files of the SRAM macros")
    parser.add_argument("--top", default="pic_top")
    parser.add_argument("--registers", required=True, help="RTL register names, separated by commas")
    parser.add_argument("--conflicts", type=int, default=10000000)
    parser.add_argument("--work", required=True)
    parser.add_argument("--invert-gate", action="store_true",
                        help="prove against a copy of the netlist cone with its first XOR gate inverted")
    args = parser.parse_args()

    for path in [args.filelist, args.netlist, args.liberty] + args.macros:
        if not os.path.isfile(path):
            fail(f"cannot read {path}", 2)
    os.makedirs(args.work, exist_ok=True)
    work = args.work
    started = time.time()

    # both sides flattened to gates
    libraries = [f"read_liberty -lib {path}" for path in args.macros + [args.liberty]]
    yosys(libraries + [f"read_slang -f {args.filelist} --top {args.top} --keep-hierarchy",
                       f"hierarchy -check -top {args.top}", f"synth -top {args.top} -flatten -noabc",
                       f"write_json {work}/rtl.json"], f"{work}/rtl.log")
    yosys(libraries + [f"read_verilog {args.netlist}", f"hierarchy -check -top {args.top}",
                       f"write_json {work}/netlist.json"], f"{work}/netlist.log")
    rtl, rtl_names, rtl_drivers = read_top(f"{work}/rtl.json", args.top)
    netlist, netlist_names, netlist_drivers = read_top(f"{work}/netlist.json", args.top)
    rtl_bit = {name: bit for bit, names in rtl_names.items() for name in names}
    netlist_bit = {name: bit for bit, names in netlist_names.items() for name in names}

    sequential = sequential_cells(args.liberty)

    def rtl_boundary(cell):
        return not cell["type"].startswith("$") or RTL_REGISTER.search(cell["type"]) is not None

    def netlist_boundary(cell):
        return not cell["type"].startswith("sg13g2_") or cell["type"] in sequential

    def netlist_flop(bit):
        name, port, _ = netlist_drivers.get(bit, ("", "", 0))
        if port == "Q" and netlist["cells"][name]["type"] in sequential:
            return name
        return None

    def plain_flop(name):
        cell = netlist["cells"][name]
        reset = cell["connections"].get("RESET_B", ["1"])[0]
        driver = netlist_drivers.get(reset, ("",))[0]
        tied = reset == "1" or netlist["cells"].get(driver, {}).get("type") == "sg13g2_tiehi"
        return tied and set(cell["connections"]) <= {"CLK", "D", "Q", "Q_N", "RESET_B"}

    def rtl_register_output(bit):
        return bit not in rtl_drivers or rtl_boundary(rtl["cells"][rtl_drivers[bit][0]])

    # Netlist flops are found through the names that the RTL gives to each register's output,
    # because synthesis names a flop after one of them and not always after the register.
    rtl_next, netlist_next = {}, {}
    for register in args.registers.split(","):
        net = rtl["netnames"].get(register)
        if net is None:
            fail(f"register {register} not found in the RTL")
        for position, bit in enumerate(net["bits"]):
            point = f"{register}[{net.get('offset', 0) + position}]"
            name, port, index = rtl_drivers.get(bit, ("", "", 0))
            if rtl["cells"].get(name, {}).get("type") != "$_DFF_P_" or port != "Q":
                fail(f"{point} is not the output of a plain flip-flop in the RTL")
            rtl_next[point] = rtl["cells"][name]["connections"]["D"][index]
            flops = {netlist_flop(netlist_bit[alias]) for alias in rtl_names[bit] if alias in netlist_bit} - {None}
            if len(flops) != 1:
                fail(f"register {point} found {len(flops)} times in the netlist, "
                     f"under the names {', '.join(sorted(rtl_names[bit]))}")
            flop = flops.pop()
            if not plain_flop(flop):
                fail(f"{point} is the netlist's {netlist['cells'][flop]['type']} {flop}, not a plain flip-flop")
            netlist_next[point] = netlist["cells"][flop]["connections"]["D"][0]

    # cones, cut at registers, macros and ports
    rtl_cells, rtl_leaves = cone(rtl, rtl_drivers, rtl_boundary, rtl_next.values())
    netlist_cells, netlist_leaves = cone(netlist, netlist_drivers, netlist_boundary, netlist_next.values())
    rtl_inputs = {min(rtl_names.get(bit, [f"rtl_{bit}"])): bit for bit in rtl_leaves}
    netlist_inputs = {}
    for bit in netlist_leaves:
        matches = {rtl_bit[name] for name in netlist_names.get(bit, []) if name in rtl_bit}
        if len(matches) != 1 or not rtl_register_output(next(iter(matches))):
            fail(f"netlist cone input {min(netlist_names.get(bit, [str(bit)]))} is no register of the RTL")
        netlist_inputs[min(rtl_names[matches.pop()])] = bit
    print(f"RTL cone: {len(rtl_cells)} gates, {len(rtl_inputs)} inputs")
    print(f"netlist cone: {len(netlist_cells)} cells, {len(netlist_inputs)} inputs, "
          f"{len(set(netlist_inputs) - set(rtl_inputs))} of them outside the RTL cone")

    # deliberate fault on a copy of the netlist cone
    if args.invert_gate:
        gates = sorted(name for name in netlist_cells
                       if re.match(r"sg13g2_x(n?)or2_\d+$", netlist["cells"][name]["type"]))
        if not gates:
            fail("the netlist cone holds no XOR gate to invert", 2)
        gate = netlist["cells"][gates[0]] = dict(netlist["cells"][gates[0]])
        kind, size = re.match(r"sg13g2_(\w+)_(\d+)$", gate["type"]).groups()
        gate["type"] = f"sg13g2_{SWAPPED_GATE[kind]}_{size}"
        for key in ("connections", "port_directions"):
            gate[key] = {SWAPPED_OUTPUT.get(pin, pin): value for pin, value in gate[key].items()}
        print(f"copy of the netlist cone: {gates[0]} made a {gate['type']}")

    # miter of the two cones, one output per register bit
    points = list(rtl_next)
    # new bit numbers, clear of those that yosys gave either design
    fresh = itertools.count(10 ** 9)
    shared = {name: next(fresh) for name in sorted(set(rtl_inputs) | set(netlist_inputs))}
    modules = {}
    miter_cells = {}
    for side, module, cells, inputs, next_state in (
            ("rtl_cone", rtl, rtl_cells, rtl_inputs, rtl_next),
            ("netlist_cone", netlist, netlist_cells, netlist_inputs, netlist_next)):
        ports = {name: {"direction": "input", "bits": [inputs.get(name, next(fresh))]} for name in shared}
        ports.update({f"next.{point}": {"direction": "output", "bits": [next_state[point]]} for point in points})
        modules[side] = {"ports": ports, "cells": {name: module["cells"][name] for name in sorted(cells)},
                         "netnames": {}}
        connections = {name: [bit] for name, bit in shared.items()}
        connections.update({f"next.{point}": [next(fresh)] for point in points})
        miter_cells[side] = {"type": side, "connections": connections}
    outputs = {}
    for point in points:
        outputs[point] = next(fresh)
        miter_cells[f"compare.{point}"] = {
            "type": "$xor", "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "connections": {"A": miter_cells["rtl_cone"]["connections"][f"next.{point}"],
                            "B": miter_cells["netlist_cone"]["connections"][f"next.{point}"],
                            "Y": [outputs[point]]}}
    ports = {name: {"direction": "input", "bits": [bit]} for name, bit in shared.items()}
    ports.update({point: {"direction": "output", "bits": [bit]} for point, bit in outputs.items()})
    modules["equiv_points"] = {"ports": ports, "cells": miter_cells, "netnames": {}}
    with open(f"{work}/miter.json", "w") as handle:
        json.dump({"modules": modules}, handle)

    yosys([f"read_liberty -ignore_miss_func {args.liberty}", f"read_json {work}/miter.json",
           "hierarchy -check -top equiv_points", "flatten", "techmap", "opt_clean", "aigmap",
           f"write_aiger -map {work}/miter.map {work}/miter.aig"], f"{work}/miter.log")
    order = {fields[3]: fields[1] for fields in map(str.split, open(f"{work}/miter.map")) if fields[0] == "output"}
    if sorted(order) != sorted(points):
        fail(f"the miter has {len(order)} outputs for {len(points)} register bits", 2)
    print(f"miter of {len(points)} register bits, {len(shared)} shared inputs, built in "
          f"{time.time() - started:.0f} s")

    # One ABC run per bit. The first sweep stops at 3,000 conflicts, the sign-off check's own
    # limit, so that --conflicts 3000 shows which bits that limit leaves open.
    counts = {"proved": 0, "failed": 0, "undecided": 0}
    rest = f"{work}/rest.aig"
    for point in points:
        started = time.time()
        if os.path.exists(rest):
            os.remove(rest)
        command = (f"&r {work}/miter.aig; &cone -O {order[point]}; &st; &fraig -x -C 3000; "
                   f"&sat -v -z -C {args.conflicts}; &w {rest}")
        result = subprocess.run(["yosys-abc", "-q", command], capture_output=True, text=True)
        calls = dict(re.findall(r"^(Unsat|Sat|Undef)\s+calls\s+\d+.*?Ave conf =\s*([\d.]+)", result.stdout, re.M))
        tried = {kind: int(count) for kind, count in
                 re.findall(r"^(Unsat|Sat|Undef)\s+calls\s+(\d+)", result.stdout, re.M)}
        if result.returncode != 0 or len(tried) != 3 or not os.path.exists(rest):
            fail(f"ABC stopped on {point}: {(result.stdout + result.stderr).strip()[-200:]}", 2)
        output = open(rest, "rb").read().split(b"\n")[1]
        if output == b"0":
            status, conflicts = "proved", calls["Unsat"]
        elif output == b"1" or tried["Sat"]:
            status, conflicts = "failed", calls["Sat"]
        else:
            status, conflicts = "undecided", calls["Undef"]
        counts[status] += 1
        print(f"  {point:<20} {status:<10} {float(conflicts):>12,.0f} conflicts {time.time() - started:8.1f} s")

    summary = f"{counts['proved']} of {len(points)} bits proved at a limit of {args.conflicts:,} conflicts"
    if counts["proved"] != len(points):
        fail(f"{summary}, {counts['failed']} failed, {counts['undecided']} undecided")
    print(f"EQUIV-POINTS PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"EQUIV-POINTS FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
