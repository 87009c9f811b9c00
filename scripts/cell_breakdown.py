#!/usr/bin/env python3
"""Where the block's cells come from: synthesized logic by unit, then each flow stage."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

STAGES = ["2_floorplan", "3_grid", "4_scan", "5_global", "6_stitch", "7_placed", "8_cts", "9_groute",
          "10_droute", "11_fill", "pic_final"]

UNITS = ["u_ingest", "u_ring", "u_pnref", "u_seq", "u_lane", "u_fht", "u_detect", "u_cancel", "u_out", "u_apb",
         "pic_top"]

# the specification's cell estimates (section Units)
ESTIMATE = {"u_ingest": 600, "u_ring": 1200, "u_pnref": 300, "u_seq": 1500, "u_lane": 2500, "u_fht": 4500,
            "u_detect": 7500, "u_cancel": 8500, "u_out": 800, "u_apb": 1500, "pic_top": 0}

# Stored state that the specification and the interface specification call for at LANES = 1, in bits.
# Every SRAM pin is driven from a flop and every SRAM read is captured at the macro edge.
STATE = {
    "pic_top": [(2, "core reset synchronizer"), (1, "write block"), (16, "release count of 16 cycles"),
                (1, "core clear")],
    "u_ingest": [(18, "extended sample count N"), (3, "PN period and phase known"),
                 (96, "three samples of each four-sample word, both antennas")],
    "u_ring": [(256, "read capture at four macros"), (300, "address, data and enables at four macros"),
               (18, "newest written sample index")],
    "u_pnref": [(30, "short I and Q PN at the window boundary"), (42, "long-code state"),
                (43, "armed long-code state and flag")],
    "u_seq": [(9, "symbol number"), (16, "phase and window timer"), (74, "context macro pins"),
              (64, "prefetched finger entry")],
    "u_lane": [(122, "finger parameters, active and prefetched"), (72, "short PN and long-code generators"),
               (128, "ring word pair"), (32, "own decision for the stage-2 add-back"),
               (24, "Walsh chip I and Q")],
    "u_fht": [(1752, "radix-2 delay lines of 32 to 1 words, 13 to 18 bits, I and Q"),
              (36, "bin output I and Q")],
    "u_detect": [(108, "two 18 x 18 squarer pipelines"), (24, "bin energy"),
                 (1664, "user sum, 64 bins of 26 bits"), (312, "dual maxima, 6 bits x 2 x 26"),
                 (32, "argmax sum and bin"), (48, "six metrics"), (62, "winning bin I/Q and amplitude"),
                 (58, "finger-store macro pins")],
    "u_cancel": [(43, "decision-store macro pins"),
                 (1248, "eight respreaders: PN, long code, mask, symbol, amplitude, position"),
                 (496, "two engines: sweep sums of four samples, read and write words")],
    "u_out": [(512, "result queue of 8 records"), (4, "queue pointers")],
    "u_apb": [(576, "table queue, 8 entries of 72 bits"), (32, "staging register"),
              (66, "registers, written and active copies"), (43, "long-code state and arm"),
              (32, "overrun and drop counts"), (14, "status, interrupt enables, bridge"),
              (76, "APB access capture and read data"), (10, "request and acknowledge crossing")],
}

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_")
LATCH = re.compile(r"^sg13g2_dll")
TIE = re.compile(r"^sg13g2_tie")
MACRO = re.compile(r"^RM_")
TREE = re.compile(r"^sg13g2_(buf|inv)_")
OUTPUT_PIN = re.compile(r"^(Q|Q_N|X|Y|Z|GCLK|L_HI|L_LO|A_DOUT)$")


def fail(message):
    print(f"CELLS FAIL {message}")
    sys.exit(1)


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def rtl_drivers(filelist):
    """Top-level nets of pic_top and the unit whose output drives each."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(filelist)))
    files = [line.strip() for line in open(filelist) if line.strip().endswith(".sv")]
    outputs = {}
    top_text = None
    for name in files:
        path = name if os.path.isabs(name) else os.path.join(root, name)
        text = open(path).read()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        outputs[module] = set(re.findall(r"^\s*output\s+logic\b[^,;]*?(\w+)\s*[,)]?\s*$", text, re.M))
        if module == "pic_top":
            top_text = text
    if top_text is None:
        fail(f"no pic_top in {filelist}")
    driven = {}
    for match in re.finditer(r"^\s*(pic_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top_text, re.S | re.M):
        module, unit, body = match.groups()
        for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if port in outputs.get(module, ()):
                for base in re.findall(r"[A-Za-z_]\w*", net):
                    driven.setdefault(base, unit)
    if not driven:
        fail("no unit outputs found in pic_top")
    return driven


def unit_of_name(name, driven):
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return "pic_top" if match.group(1) == "u_rst_sync" else match.group(1)
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    unit = driven.get(base, "pic_top")
    return "pic_top" if unit == "u_rst_sync" else unit


def synthesized_units(path, filelist, areas):
    import netlist as verilog

    design = verilog.Netlist(path)
    driven = rtl_drivers(filelist)
    anchored = {}
    for instance in design.instances:
        if FLOP.match(instance.cell) or GATE.match(instance.cell) or MACRO.match(instance.cell) or TIE.match(instance.cell):
            anchored[instance.name] = unit_of_name(instance.name, driven)
    missing = sorted({instance.cell for instance in design.instances if instance.cell not in areas and not MACRO.match(instance.cell)})
    if missing:
        fail(f"no Liberty area for {', '.join(missing)}")

    outputs = {}
    inputs = {}
    for instance in design.instances:
        outputs[instance.name] = [net for pin, nets in instance.pins.items() if OUTPUT_PIN.match(pin) for net in nets]
        inputs[instance.name] = [net for pin, nets in instance.pins.items() if not OUTPUT_PIN.match(pin) for net in nets]

    # units of the registers, gates and macros that a cell's logic cone reaches, forward and back
    sys.setrecursionlimit(200000)
    forward = {}
    backward = {}

    def sinks(instance):
        if instance.name in forward:
            return forward[instance.name]
        forward[instance.name] = frozenset()
        found = set()
        for net in outputs[instance.name]:
            for load, _ in design.loads.get(net, []):
                found |= {anchored[load.name]} if load.name in anchored else sinks(load)
        forward[instance.name] = frozenset(found)
        return forward[instance.name]

    def sources(instance):
        if instance.name in backward:
            return backward[instance.name]
        backward[instance.name] = frozenset()
        found = set()
        for net in inputs[instance.name]:
            if net in design.drivers:
                driver = design.drivers[net][0]
                found |= {anchored[driver.name]} if driver.name in anchored else sources(driver)
        backward[instance.name] = frozenset(found)
        return backward[instance.name]

    owner = {}
    rows = defaultdict(Counter)
    area = Counter()
    registers = defaultdict(Counter)
    methods = Counter()
    for instance in design.instances:
        if MACRO.match(instance.cell):
            continue
        if instance.name in anchored:
            unit = anchored[instance.name]
            methods["name"] += 1
        else:
            named = {unit_of_name(net, {}) for net in outputs[instance.name] if re.match(r"u_\w+\.", net)}
            after = sinks(instance)
            before = sources(instance)
            if len(named) == 1:
                unit = named.pop()
                methods["net name"] += 1
            elif len(after) == 1:
                unit = next(iter(after))
                methods["fan-out cone"] += 1
            elif len(after & before) == 1:
                unit = next(iter(after & before))
                methods["fan-in and fan-out cones"] += 1
            else:
                unit = "shared"
                methods["shared"] += 1
        owner[instance.name] = unit
        rows[unit]["cells"] += 1
        area[unit] += areas[instance.cell]
        if FLOP.match(instance.cell):
            rows[unit]["flops"] += 1
            group = re.sub(r"\$.*$", "", instance.name)
            group = re.sub(r"^u_\w+\.", "", group)
            group = re.sub(r"\[\d+\]", "", group)
            registers[unit][group] += 1
        elif GATE.match(instance.cell):
            rows[unit]["gates"] += 1
    return rows, area, registers, methods, owner


DUMP = r"""
import json, re, sys, odb
build, stages, target = sys.argv[1], sys.argv[2].split(","), sys.argv[3]
result = {}
for stage in stages:
    db = odb.dbDatabase.create()
    odb.read_db(db, f"{build}/{stage}.odb")
    block = db.getChip().getBlock()
    cells = {}
    physical = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            continue
        if kind in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_TIEHIGH_PHYSICAL") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            physical[master.getName()] = physical.get(master.getName(), 0) + 1
            continue
        cells[inst.getName().replace("\\", "")] = master.getName()
    entry = {"cells": cells, "physical": physical}
    if stage == stages[-1]:
        def loads(net):
            return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        def walk(roots, through):
            found = set()
            queue = list(roots)
            while queue:
                net = queue.pop()
                for iterm in loads(net):
                    inst = iterm.getInst()
                    name = inst.getMaster().getName()
                    if not through(name, iterm.getMTerm().getName()):
                        continue
                    if inst.getName() in found:
                        continue
                    found.add(inst.getName())
                    for out in inst.getITerms():
                        if out.isOutputSignal() and out.getNet() is not None:
                            queue.append(out.getNet())
            return sorted(name.replace("\\", "") for name in found)
        buffer = lambda name, pin: re.match(r"sg13g2_(buf|inv|dlygate)", name) is not None
        clock = lambda name, pin: buffer(name, pin) or (re.match(r"sg13g2_s?lgcp", name) is not None and pin == "CLK")
        ports = {bterm.getName(): bterm.getNet() for bterm in block.getBTerms()}
        entry["clock"] = walk([ports["clk"], ports["apb_pclk"]], clock)
        entry["scan_enable"] = walk([ports["scan_en"]], buffer)
        roots = {}
        for inst in block.getInsts():
            reset = inst.findITerm("RESET_B")
            if reset is None or reset.getNet() is None:
                continue
            net = reset.getNet()
            while True:
                driver = None
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        driver = iterm
                if driver is None or not re.match(r"sg13g2_(buf|inv)_", driver.getInst().getMaster().getName()):
                    break
                net = driver.getInst().findITerm("A").getNet()
            roots[net.getName()] = (net, roots.get(net.getName(), (net, 0))[1] + 1)
        entry["reset"] = walk([net for net, count in roots.values() if count > 500], buffer)
        def driver_of(net):
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    return iterm.getInst()
            return None
        entry["roots"] = {}
        entry["hold_loads"] = {}
        for inst in block.getInsts():
            name = inst.getMaster().getName()
            if not re.match(r"sg13g2_(buf|inv|dlygate)", name):
                continue
            net = inst.findITerm("A").getNet()
            while net is not None:
                source = driver_of(net)
                if source is None or not re.match(r"sg13g2_(buf|inv|dlygate)", source.getMaster().getName()):
                    break
                net = source.findITerm("A").getNet()
            source = driver_of(net) if net is not None else None
            root = source.getName() if source is not None else (net.getName() if net is not None else "")
            entry["roots"][inst.getName().replace("\\", "")] = root.replace("\\", "")
            if re.match(r"hold\d+$", inst.getName()):
                pins = set()
                queue = [inst]
                while queue:
                    current = queue.pop()
                    for out in current.getITerms():
                        if not out.isOutputSignal() or out.getNet() is None:
                            continue
                        for iterm in loads(out.getNet()):
                            load = iterm.getInst()
                            if re.match(r"sg13g2_(buf|dlygate)", load.getMaster().getName()):
                                queue.append(load)
                            elif load.getMaster().isBlock():
                                pins.add("SRAM input")
                            else:
                                pins.add(iterm.getMTerm().getName())
                entry["hold_loads"][inst.getName()] = sorted(pins)
    result[stage] = entry
json.dump(result, open(target, "w"))
"""


def read_stages(build, work):
    script = os.path.join(work, "dump.py")
    target = os.path.join(work, "stages.json")
    with open(script, "w") as handle:
        handle.write(DUMP)
    for stage in STAGES:
        if not os.path.isfile(f"{build}/{stage}.odb"):
            fail(f"no database {build}/{stage}.odb")
    run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1", script, build, ",".join(STAGES), target],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(target):
        print(run.stdout[-2000:], run.stderr[-2000:])
        fail("openroad could not read the stage databases")
    return json.load(open(target))


def log_figure(path, pattern, after=None):
    """Sum of one figure in a stage log, optionally only after a marker line."""
    if not os.path.isfile(path):
        fail(f"no log {path}")
    total = 0
    seen = after is None
    for line in open(path):
        if after and after in line:
            seen = True
        match = re.search(pattern, line)
        if seen and match:
            total += int(match.group(1))
    return total


# what the flow scripts and OpenROAD call the cells that they add
ORIGINS = [
    (r"^scan_lockup_\d+_\d+_tie$", "lockup latch ties"),
    (r"^scan_lockup_\d+_\d+$", "lockup latches"),
    (r"^tie_split_\d+$", "ties split by position"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^place\d+$", "placement buffers"),
    (r"^(wire|fanout|load_slew|max_length|max_cap)\d+$", "slew, load and fanout repair"),
    (r"^(rebuffer|split|clone|gate_clone)\d+$", "setup repair"),
    (r"^hold\d+$", "hold repair"),
    (r"^(clkbuf_|clkload|delaybuf_|clkbal_|clkfan_|sram_clock_|apb_clock_delay_)", "clock tree"),
    (r"^clone_\d+_.*\.u_cell$", "clock tree"),
    (r"^sram_read_\d+$", "SRAM read buffers"),
    (r"^port_skew_buffer_\d+$", "port skew buffers"),
    (r"^ANTENNA_", "antenna diodes"),
    (r"^spare_r\d+c\d+_tie\d+$", "spare ties"),
    (r"^spare_r\d+c\d+_\d+$", "spare cells"),
]


def origin(name, master, synthesized):
    if name in synthesized:
        return "synthesis"
    base = re.sub(r"_\d+$", "", name)
    if base in synthesized and TIE.match(master):
        return "ties split by eight"
    for pattern, label in ORIGINS:
        if re.match(pattern, name):
            return label
    return None


def table(headers, rows, align=None):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):{side}{width}}" for cell, side, width in zip(row, align, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build/flow", help="flow build folder")
    parser.add_argument("--filelist", default=os.path.join(HERE, "..", "rtl", "files.f"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()
    started = time.time()
    build = os.path.abspath(args.build)
    if not os.path.isfile(f"{build}/1_synth.v"):
        fail(f"no netlist {build}/1_synth.v")

    # synthesized logic by unit
    areas = liberty_areas(args.liberty)
    rows, area, registers, methods, owner = synthesized_units(f"{build}/1_synth.v", args.filelist, areas)
    synthesized = set(owner)
    total = Counter()
    for counts in rows.values():
        total.update(counts)
    print(f"synthesized netlist {build}/1_synth.v: {number(total['cells'])} cells, {number(total['flops'])} flops, "
          f"{number(round(sum(area.values())))} um2 (slow Liberty)")
    print("attribution: " + ", ".join(f"{label} {number(count)}" for label, count in methods.most_common()))
    print()
    lines = []
    for unit in UNITS + ["shared"]:
        counts = rows.get(unit, Counter())
        state = sum(bits for bits, _ in STATE.get(unit, []))
        lines.append([unit, number(counts["cells"]), number(ESTIMATE[unit]) if ESTIMATE.get(unit) else "",
                      number(round(area[unit])), number(counts["flops"]), number(state) if state else "",
                      number(counts["gates"])])
    state_total = sum(bits for items in STATE.values() for bits, _ in items)
    lines.append(["total", number(total["cells"]), number(sum(ESTIMATE.values())), number(round(sum(area.values()))),
                  number(total["flops"]), number(state_total), number(total["gates"])])
    print(table(["unit", "cells", "estimate", "area um2", "flops", "state bits", "gates"], lines))
    print()

    lines = []
    for unit in UNITS:
        largest = ", ".join(f"{group} {count}" for group, count in registers[unit].most_common(4))
        for index, (bits, text) in enumerate(STATE[unit]):
            lines.append([unit, number(bits), text, largest if index == 0 else ""])
    print(table(["unit", "bits", "state in the specification", "largest register groups in the netlist"], lines,
                ["<", ">", "<", "<"]))
    print()

    # stage by stage
    with tempfile.TemporaryDirectory() as work:
        stages = read_stages(build, work)
    previous = None
    lines = []
    unknown = Counter()
    for stage in STAGES:
        cells = stages[stage]["cells"]
        if previous is None:
            change = Counter()
            for name, master in cells.items():
                label = origin(name, master, synthesized)
                if label not in ("synthesis", "ties split by eight"):
                    unknown[(stage, name)] += 1
                change[label] += 1
            detail = f"synthesis {number(change['synthesis'])}, ties split by eight +{number(change['ties split by eight'])}"
        else:
            added = Counter()
            removed = Counter()
            for name, master in cells.items():
                if name not in previous:
                    label = origin(name, master, synthesized)
                    if label is None:
                        unknown[(stage, re.sub(r"\d+", "N", name))] += 1
                    added[label] += 1
            for name, master in previous.items():
                if name not in cells:
                    removed[origin(name, master, synthesized)] += 1
            swapped = Counter((previous[name], master) for name, master in cells.items()
                              if name in previous and previous[name] != master)
            parts = [f"{label} +{number(count)}" for label, count in added.most_common()]
            parts += [f"{label} -{number(count)}" for label, count in removed.most_common()]
            scan = sum(count for (old, new), count in swapped.items() if FLOP.match(old) and new.startswith("sg13g2_sdf"))
            if scan:
                parts.append(f"{number(scan)} flops swapped for scan flops")
            elif swapped:
                resized = sum(swapped.values())
                parts.append(f"{number(resized)} cell{'s' if resized != 1 else ''} resized")
            detail = ", ".join(parts) if parts else "no change"
        physical = sum(stages[stage]["physical"].values())
        lines.append([stage, number(len(cells)), f"{len(cells) - len(previous):+,}" if previous is not None else "",
                      number(physical) if physical else "", detail])
        previous = cells
    if unknown:
        fail("cells of no known origin: " + ", ".join(f"{stage} {name} ({count})" for (stage, name), count in unknown.items()))
    print(table(["stage", "cells", "change", "fill", "what changed"], lines, ["<", ">", ">", ">", "<"]))
    print()

    # the final database by origin
    final = stages["pic_final"]
    cells = final["cells"]
    clock = set(final["clock"])
    scan_enable = set(final["scan_enable"])
    reset = set(final["reset"])
    groups = Counter()
    for name, master in cells.items():
        label = origin(name, master, synthesized)
        if label == "synthesis":
            if FLOP.match(master):
                label = "synthesis, flops (scan flops from stage 4)"
            elif GATE.match(master):
                label = "synthesis, clock gates"
            elif TIE.match(master):
                label = "ties split by eight"
            else:
                label = "synthesis, logic"
        elif label in ("ties split by eight", "hold repair", "antenna diodes", "SRAM read buffers", "port buffers",
                       "lockup latches", "lockup latch ties", "ties split by position", "spare cells", "spare ties"):
            pass
        elif name in clock:
            label = "clock tree"
        elif name in scan_enable:
            label = "scan-enable tree"
        elif name in reset:
            label = "core reset tree"
        elif label == "placement buffers":
            label = "placement buffers, other nets"
        groups[label] += 1
    hold_cts = sum(1 for name in cells if re.match(r"^hold\d+$", name) and name in stages["8_cts"]["cells"])
    hold_eco = groups["hold repair"] - hold_cts
    hold_shift = log_figure(f"{build}/12_eco.log", r"Inserted (\d+) hold buffers", after="shift hold")
    antenna_routing = sum(1 for name in cells if name.startswith("ANTENNA_") and name in stages["10_droute"]["cells"])
    order = ["synthesis, logic", "synthesis, flops (scan flops from stage 4)", "synthesis, clock gates",
             "ties split by eight", "ties split by position", "lockup latches", "lockup latch ties", "port buffers",
             "scan-enable tree", "core reset tree", "placement buffers, other nets", "slew, load and fanout repair",
             "clock tree", "setup repair", "hold repair", "SRAM read buffers", "antenna diodes", "spare cells",
             "spare ties"]
    if set(groups) - set(order):
        fail(f"unsorted groups {sorted(set(groups) - set(order))}")
    lines = [[label, number(groups[label])] for label in order if groups[label]]
    lines.append(["placed cells (fill excluded)", number(len(cells))])
    print(table(["final database, by function", "cells"], lines))
    clock_kinds = Counter()
    for name in clock:
        if name in cells and name not in synthesized:
            kind = "inverter loads" if re.match(r"^clkload", name) and cells[name].startswith("sg13g2_inv") else \
                "SRAM branch" if name.startswith("sram_clock_") else \
                "port skew" if name.startswith("port_skew_buffer_") else \
                "APB delay" if name.startswith("apb_clock_delay_") else \
                "balancing behind the gates" if name.startswith("clkbal_") else \
                "delay buffers ahead of the gates" if name.startswith("delaybuf_") else \
                "repair" if re.match(r"^(wire|fanout|max_length|rebuffer)\d+$", name) else "buffers"
            clock_kinds[kind] += 1
    scan_enable_area = sum(areas[cells[name]] for name in scan_enable if name in cells)
    print(f"scan-enable tree: {number(len(scan_enable & set(cells)))} cells, {number(round(scan_enable_area))} um2 (slow Liberty)")
    print("clock tree: " + ", ".join(f"{kind} {number(count)}" for kind, count in clock_kinds.most_common())
          + f"; hold cells {number(hold_cts)} at the tree stage, {number(hold_eco - hold_shift)} functional and "
          f"{number(hold_shift)} shift in the ECO; antenna diodes {number(antenna_routing)} in routing, "
          f"{number(groups['antenna diodes'] - antenna_routing)} in the ECO")
    other_roots = Counter()
    for name, master in cells.items():
        if origin(name, master, synthesized) == "placement buffers" and name not in clock | scan_enable | reset:
            other_roots[final["roots"].get(name, "")] += 1
    by_unit = Counter()
    for root, count in other_roots.items():
        by_unit[owner.get(root, "port " + root if root else "undriven")] += count
    print("placement buffers on other nets, by the unit of the cell that drives the net: "
          + ", ".join(f"{unit} {number(count)}" for unit, count in by_unit.most_common()))
    print("  largest, by driving cell: " + ", ".join(f"{root} {count}" for root, count in other_roots.most_common(6)))
    hold_kinds = Counter()
    for name, pins in final["hold_loads"].items():
        kind = "scan input (SCD)" if pins == ["SCD"] else "SRAM input" if pins == ["SRAM input"] else \
            "data input (D)" if pins == ["D"] else "mixed or other"
        hold_kinds[kind] += 1
    print("hold cells by the pins that they delay: " + ", ".join(f"{kind} {number(count)}" for kind, count in hold_kinds.most_common()))
    physical = final["physical"]
    print("physical-only cells, not counted: " + (", ".join(f"{master} {number(count)}" for master, count in sorted(physical.items()))
                                                  or "none") + f" ({number(sum(physical.values()))})")
    print(f"run time {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
