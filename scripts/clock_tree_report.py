#!/usr/bin/env python3
"""Tables of the clock tree's idle power and clock arrival from the dumps of clock_tree_report.tcl."""

import argparse
import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

CLOCKS = ("clk", "apb_pclk")
GATE = re.compile(r"^sg13g2_s?lgcp_")
FLOP = re.compile(r"^sg13g2_s?df")
ALWAYS_UNITS = ("u_ingest", "u_ring")
PORT_SKEW_TARGET_NS = 0.35

# cells inserted after the tree builder balanced latency, by kind and by stage
LATE_KINDS = ("long-wire repair", "fanout split", "port-skew buffer")
LATE_STAGES = ("port to tree root", "long-wire repair", "long-wire repair behind gate", "fanout split",
               "port-skew buffer")


def fail(message):
    print(f"TREE FAIL {message}")
    sys.exit(2)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else "pic_top"


def kind_of(name, master):
    if GATE.match(master):
        return "clock gate"
    for prefix, kind in (("delaybuf_", "delay buffer"), ("apb_clock_delay_", "APB chain"), ("clkfan_", "fanout split"),
                         ("port_skew_buffer_", "port-skew buffer"), ("clkload", "dummy load"),
                         ("wire", "long-wire repair"), ("max_length", "long-wire repair")):
        if name.startswith(prefix):
            return kind
    if name.startswith("sram_clock_"):
        return "SRAM branch delay" if "_delay_" in name else "SRAM branch tap"
    if name.startswith("clkbuf_"):
        return "tree buffer"
    return "other"


class Tree:
    """The clock network of one corner's dump: nodes, sinks and each node's path from its port."""

    def __init__(self, directory, database, corner):
        stem = os.path.join(directory, f"{database}_{corner}")
        self.nodes = {row["name"]: row for row in read_table(stem + "_nodes.tsv")}
        self.sinks = read_table(stem + "_sinks.tsv")
        self.ports = read_table(stem + "_ports.tsv")
        with open(stem + "_power.txt") as handle:
            lines = handle.read().split("\n")
        self.activity = lines[0].split(" ", 1)[1]
        self.design_power = [float(value) for value in lines[1].split()]
        self.children = defaultdict(list)
        for name, node in self.nodes.items():
            node["kind"] = kind_of(name, node["master"])
            self.children[node["parent"]].append(name)
        self.sink = {sink["name"]: sink for sink in self.sinks}
        for sink in self.sinks:
            self.children[sink["parent"]].append(sink["name"])
        self.paths = {}
        for name, node in self.nodes.items():
            node["component"] = component_of(self, name)

    def path(self, name):
        """Nodes from the port down to and including name."""
        if name not in self.paths:
            node = self.nodes[name]
            above = self.path(node["parent"]) if node["parent"] in self.nodes else []
            self.paths[name] = above + [name]
        return self.paths[name]


def stage_delays(tree, path, end_arrival):
    """Each node's share of an arrival: its cell delay and the wire after it, up to the next input."""
    stages = []
    for index, name in enumerate(path):
        following = float(tree.nodes[path[index + 1]]["in_arrival"]) if index + 1 < len(path) else end_arrival
        stages.append((name, following - float(tree.nodes[name]["in_arrival"])))
    return stages


def component_of(tree, name):
    """The kind of stage a node is on a register's path, by its own kind and its place."""
    node = tree.nodes[name]
    kind = node["kind"]
    above = tree.path(name)[:-1]
    behind = any(tree.nodes[other]["kind"] == "clock gate" for other in above)
    if kind == "clock gate":
        return kind
    if kind == "long-wire repair" and not any(tree.nodes[other]["kind"] in ("tree buffer", "delay buffer")
                                              for other in above):
        return "port to tree root"
    if kind == "tree buffer":
        if not behind:
            return "trunk leaf" if name.startswith("clkbuf_leaf_") else "trunk"
        if name.startswith("clkbuf_0_"):
            return "subtree root"
        leaf = any(child not in tree.nodes or tree.nodes[child]["kind"] == "dummy load" for child in tree.children[name])
        return "subtree leaf" if leaf else "subtree inner"
    return kind + (" behind gate" if behind and kind == "long-wire repair" else "")


def registers_of(tree, fast):
    """Every flop with its path, gate, levels, delay buffers and arrivals."""
    fast_arrival = {sink["name"]: sink["arrival"] for sink in fast.sinks} if fast else {}
    rows = []
    for sink in tree.sinks:
        if not FLOP.match(sink["master"]) or sink["arrival"] == "-":
            continue
        path = tree.path(sink["parent"]) if sink["parent"] in tree.nodes else []
        gates = [index for index, name in enumerate(path) if tree.nodes[name]["kind"] == "clock gate"]
        gate = path[gates[-1]] if gates else None
        ahead = path[:gates[-1]] if gates else path
        behind = path[gates[-1] + 1:] if gates else []
        arrival = float(sink["arrival"])
        components = defaultdict(float)
        for name, delay in stage_delays(tree, path, arrival):
            components[tree.nodes[name]["component"]] += delay
        if path:
            components["port wire"] += float(tree.nodes[path[0]]["in_arrival"])
        rows.append({
            "name": sink["name"], "clock": sink["clock"], "gate": gate, "path": path,
            "levels": len(path) - len(gates), "ahead": len(ahead), "behind": len(behind),
            "delay_buffers": sum(1 for name in path if tree.nodes[name]["kind"] == "delay buffer"),
            "late_cells": sum(1 for name in path if tree.nodes[name]["kind"] in LATE_KINDS),
            "arrival": arrival, "fast": float(fast_arrival[sink["name"]]) if sink["name"] in fast_arrival else None,
            "components": components, "leaf": sink["parent"],
        })
    return rows


def print_table(header, rows, widths=None):
    widths = widths or [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def fast_mean(rows):
    values = [row["fast"] for row in rows if row["fast"] is not None]
    return f"{statistics.mean(values):.3f}" if values else "-"


def stats(values):
    return (f"{min(values):.3f}", f"{statistics.mean(values):.3f}", f"{max(values):.3f}")


def power_tables(tree):
    """Idle power of every node by position and kind: internal, switching on pins and on wire."""
    print(f"== power at the slow corner, activity {tree.activity}")
    total, sequential, combinational, clock, macro = (tree.design_power[index] for index in (3, 7, 11, 15, 19))
    print(f"design: cells {1e3 * (total - macro):.3f} mW (sequential {1e3 * sequential:.3f}, combinational "
          f"{1e3 * combinational:.3f}, clock {1e3 * clock:.3f}), macros {1e3 * macro:.3f} mW")
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, node in tree.nodes.items():
        path = tree.path(name)
        gates = [other for other in path[:-1] if tree.nodes[other]["kind"] == "clock gate"]
        if node["kind"] == "clock gate":
            position = "clock gates"
        elif not gates:
            position = "ahead of the gates"
        else:
            position = "behind gates of " + ("ingest, ring" if unit_of(gates[-1]) in ALWAYS_UNITS else "other units")
        component = node["component"]
        if not gates and node["clock"] == "apb_pclk" and component not in ("APB chain", "clock gate"):
            component = "apb_pclk tree"
        elif not gates and component in ("trunk", "trunk leaf", "delay buffer", "dummy load", "long-wire repair"):
            feeds = feeds_of(tree, name)
            if feeds == {"flop"}:
                component += ", ungated registers"
        capacitance = float(node["pin_cap"]) + float(node["wire_cap"])
        switching = float(node["switching"])
        pin_share = float(node["pin_cap"]) / capacitance if capacitance else 0.0
        group = groups[(position, component)]
        group[0] += 1
        group[1] += float(node["internal"])
        group[2] += switching * pin_share
        group[3] += switching * (1 - pin_share)
        group[4] += float(node["leakage"])
    for position in ("ahead of the gates", "clock gates", "behind gates of ingest, ring", "behind gates of other units"):
        keys = sorted((key for key in groups if key[0] == position), key=lambda key: -sum(groups[key][1:]))
        rows = []
        sums = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            count, *powers = groups[key]
            sums = [a + b for a, b in zip(sums, groups[key])]
            rows.append([key[1], count] + [f"{1e3 * value:.3f}" for value in powers] + [f"{1e3 * sum(powers):.3f}"])
        rows.append(["total", sums[0]] + [f"{1e3 * value:.3f}" for value in sums[1:]] + [f"{1e3 * sum(sums[1:]):.3f}"])
        print(f"-- {position} (mW)")
        print_table(["kind", "cells", "internal", "switch pins", "switch wire", "leakage", "total"], rows)
    return groups


feeds_cache = {}


def feeds_of(tree, name):
    """What lies below a node ahead of the gates: clock gates, flops, SRAM clock pins."""
    if name not in feeds_cache:
        found = set()
        for child in tree.children[name]:
            if child in tree.nodes:
                node = tree.nodes[child]
                if node["kind"] == "clock gate":
                    found.add("gate")
                elif node["kind"] != "dummy load":
                    found |= feeds_of(tree, child)
            else:
                sink = tree.sink[child]
                found.add("sram" if sink["master"].startswith("RM_") else "flop")
        feeds_cache[name] = found
    return feeds_cache[name]


def arrival_tables(tree, registers):
    clk = [row for row in registers if row["clock"] == "clk"]
    values = [row["arrival"] for row in clk]
    mean = statistics.mean(values)
    print(f"== clk arrival at the registers (latest rising, slow with the 5% late derate), {len(clk)} flops")
    fast = [row["fast"] for row in clk if row["fast"] is not None]
    print(f"slow {min(values):.3f} to {max(values):.3f} ns, mean {mean:.3f}, spread {max(values) - min(values):.3f}"
          + (f"; fast {min(fast):.3f} to {max(fast):.3f} ns, mean {statistics.mean(fast):.3f}" if fast else ""))
    print()

    def grouped(key, label):
        groups = defaultdict(list)
        for row in clk:
            groups[key(row)].append(row)
        rows = []
        for value in sorted(groups, key=lambda item: (str(type(item)), item)):
            members = groups[value]
            rows.append([value, len(members), *stats([row["arrival"] for row in members]),
                         fast_mean(members),
                         f"{statistics.mean(row['delay_buffers'] for row in members):.1f}",
                         f"{statistics.mean(row['late_cells'] for row in members):.1f}"])
        print(f"-- by {label}")
        print_table([label, "flops", "slow min", "slow mean", "slow max", "fast mean", "delay bufs", "late cells"], rows)

    grouped(lambda row: f"{row['levels']} {'gated' if row['gate'] else 'ungated'}", "buffer levels")
    grouped(lambda row: row["behind"] if row["gate"] else "ungated", "subtree depth")
    grouped(lambda row: row["ahead"] if row["gate"] else "ungated", "levels ahead of gate")
    grouped(lambda row: row["delay_buffers"], "delay buffers on path")
    grouped(lambda row: row["late_cells"], "cells inserted after balancing")

    # depth against the rest
    depth_means = {}
    for row in clk:
        depth_means.setdefault(row["levels"], []).append(row["arrival"])
    depth_means = {key: statistics.mean(value) for key, value in depth_means.items()}
    variance = statistics.pvariance(values)
    between = statistics.mean((depth_means[row["levels"]] - mean) ** 2 for row in clk)
    residuals = [row["arrival"] - depth_means[row["levels"]] for row in clk]
    print(f"depth explains {100 * between / variance:.1f}% of the arrival variance (std {variance ** 0.5:.3f} ns); "
          f"depth means span {min(depth_means.values()):.3f} to {max(depth_means.values()):.3f} ns, "
          f"arrivals at equal depth deviate {min(residuals):+.3f} to {max(residuals):+.3f} ns "
          f"(std {statistics.pstdev(residuals):.3f})")
    common = Counter(row["levels"] for row in clk).most_common(1)[0][0]
    at_common = [row["arrival"] for row in clk if row["levels"] == common]
    print(f"at the commonest depth ({common} levels, {len(at_common)} flops) arrivals span "
          f"{min(at_common):.3f} to {max(at_common):.3f} ns")
    print()

    # the arrival taken apart by the kind of cell each stage passes
    names = sorted({key for row in clk for key in row["components"]})
    order = sorted(clk, key=lambda row: row["arrival"])
    share = max(1, len(order) // 20)
    early, late = order[:share], order[-share:]
    rows = []
    for name in sorted(names, key=lambda key: -statistics.mean(row["components"].get(key, 0.0) for row in clk)):
        parts = [row["components"].get(name, 0.0) for row in clk]
        part_mean = statistics.mean(parts)
        covariance = statistics.mean((part - part_mean) * (value - mean) for part, value in zip(parts, values))
        rows.append([name, f"{statistics.mean(parts):.3f}", f"{min(parts):.3f}", f"{max(parts):.3f}",
                     f"{100 * covariance / variance:.1f}",
                     f"{statistics.mean(row['components'].get(name, 0.0) for row in early):.3f}",
                     f"{statistics.mean(row['components'].get(name, 0.0) for row in late):.3f}"])
    rows.append(["arrival", f"{mean:.3f}", f"{min(values):.3f}", f"{max(values):.3f}", "100.0",
                 f"{statistics.mean(row['arrival'] for row in early):.3f}",
                 f"{statistics.mean(row['arrival'] for row in late):.3f}"])
    print(f"-- arrival by the kind of stage, cell delay and the wire after it (ns); variance share; "
          f"mean of the earliest and latest {share} flops")
    print_table(["stage", "mean", "min", "max", "var %", "earliest", "latest"], rows)

    # gates against the spread inside each gate's subtree
    by_gate = defaultdict(list)
    for row in clk:
        by_gate[row["gate"] or "ungated"].append(row["arrival"])
    gate_means = {gate: statistics.mean(members) for gate, members in by_gate.items()}
    between = statistics.mean((gate_means[row["gate"] or "ungated"] - mean) ** 2 for row in clk)
    ranges = sorted(max(members) - min(members) for members in by_gate.values())
    print(f"the {len(by_gate)} branches (each gate's subtree, and the ungated flops) explain "
          f"{100 * between / variance:.1f}% of the variance; branch means span {min(gate_means.values()):.3f} to "
          f"{max(gate_means.values()):.3f} ns, the spread inside a branch is {statistics.median(ranges):.3f} ns at the "
          f"median and {ranges[-1]:.3f} ns at most")

    # Taking a stage out whole, wire included, makes this a rough figure.
    without = [row["arrival"] - sum(row["components"].get(stage, 0.0) for stage in LATE_STAGES) for row in clk]
    print(f"without the stages of cells inserted after balancing (rough, each stage taken out with its wire) the "
          f"arrivals span {min(without):.3f} to {max(without):.3f} ns ({max(without) - min(without):.3f}), "
          f"std {statistics.pstdev(without):.3f} ns")
    print()

    # cell delay of each kind of stage
    kinds = defaultdict(list)
    for name, node in tree.nodes.items():
        if node["clock"] == "clk" and node["out_arrival"] != "-" and node["kind"] != "dummy load":
            kinds[(node["component"], node["master"])].append(node)
    rows = []
    for (component, master), members in sorted(kinds.items(), key=lambda item: (item[0][0], item[0][1])):
        delays = [float(node["out_arrival"]) - float(node["in_arrival"]) for node in members]
        rows.append([component, master.replace("sg13g2_", ""), len(members), *stats(delays),
                     f"{statistics.mean(int(node['fanout']) for node in members):.1f}",
                     f"{statistics.mean(float(node['span']) for node in members):.0f}"])
    print("-- cell delay by kind of stage on clk, slow (ns), with the mean fanout and span (um) of the net it drives")
    print_table(["stage", "cell", "cells", "min", "mean", "max", "fanout", "span"], rows)
    return clk, mean


def gate_tables(tree, clk):
    per_gate = defaultdict(list)
    for row in clk:
        if row["gate"]:
            per_gate[row["gate"]].append(row)
    rows = []
    for gate, members in per_gate.items():
        node = tree.nodes[gate]
        path = tree.path(gate)[:-1]
        arrivals = [row["arrival"] for row in members]
        root = next((child for child in tree.children[gate] if child in tree.nodes), None)
        rows.append({
            "gate": gate, "flops": len(members), "ahead": len(path),
            "delay_buffers": sum(1 for name in path if tree.nodes[name]["kind"] == "delay buffer"),
            "late": sum(1 for name in path if tree.nodes[name]["kind"] in LATE_KINDS),
            "clock_pin": float(node["in_arrival"]),
            "depth": f"{min(row['behind'] for row in members)}-{max(row['behind'] for row in members)}",
            "subtree": statistics.mean(arrivals) - float(node["in_arrival"]),
            "gate_delay": float(node["out_arrival"]) - float(node["in_arrival"]),
            "root_delay": (float(tree.nodes[root]["out_arrival"]) - float(tree.nodes[root]["in_arrival"])) if root else 0.0,
            "root_fanout": tree.nodes[root]["fanout"] if root else "-",
            "mean": statistics.mean(arrivals), "min": min(arrivals), "max": max(arrivals),
            "fast": fast_mean(members),
            "delay": statistics.mean(row["components"].get("delay buffer", 0.0) for row in members),
        })
    rows.sort(key=lambda row: row["mean"])

    def show(selection, label):
        print(f"-- {label}")
        print_table(["gate", "flops", "ahead", "dly", "late", "gate clk", "depth", "gate d", "root d", "root fo",
                     "subtree", "min", "mean", "max", "fast"],
                    [[row["gate"].replace("\\", "")[:52], row["flops"], row["ahead"], row["delay_buffers"], row["late"],
                      f"{row['clock_pin']:.3f}", row["depth"], f"{row['gate_delay']:.3f}", f"{row['root_delay']:.3f}",
                      row["root_fanout"], f"{row['subtree']:.3f}", f"{row['min']:.3f}", f"{row['mean']:.3f}",
                      f"{row['max']:.3f}", row["fast"]] for row in selection])

    print(f"== {len(rows)} clk gates with flops, by the mean arrival of their flops (slow, ns)")
    show(rows[:10], "earliest ten")
    show(rows[-10:], "latest ten")

    units = defaultdict(list)
    for row in rows:
        units[unit_of(row["gate"])].append(row)
    table = []
    for unit, members in sorted(units.items(), key=lambda item: statistics.mean(row["mean"] for row in item[1])):
        table.append([unit, len(members), sum(row["flops"] for row in members),
                      f"{statistics.mean(row['delay_buffers'] for row in members):.1f}",
                      f"{statistics.mean(row['delay'] for row in members):.3f}",
                      f"{statistics.mean(row['late'] for row in members):.1f}",
                      f"{statistics.mean(row['subtree'] for row in members):.3f}",
                      f"{min(row['mean'] for row in members):.3f}", f"{max(row['mean'] for row in members):.3f}"])
    print("-- gates by unit: delay buffers and cells inserted after balancing ahead of each gate")
    print_table(["unit", "gates", "flops", "delay bufs", "delay ns", "late", "subtree", "lowest", "highest"], table)

    # gate clock pins against subtree delay: balancing works when the two add to a constant
    pins = [row["clock_pin"] for row in rows]
    subtrees = [row["subtree"] for row in rows]
    print(f"gate clock pins {min(pins):.3f} to {max(pins):.3f} ns, subtree delays {min(subtrees):.3f} to "
          f"{max(subtrees):.3f} ns, gate means {rows[0]['mean']:.3f} to {rows[-1]['mean']:.3f} ns, "
          f"correlation of pin and subtree {correlation(pins, subtrees):+.2f}")
    # A subtree shallower than the deepest needs the difference ahead of its gate, were the trunks alike.
    deepest = max(subtrees)
    by_depth = defaultdict(list)
    for row in rows:
        by_depth[row["depth"]].append(row)
    table = []
    for depth in sorted(by_depth):
        members = by_depth[depth]
        table.append([depth, len(members), sum(row["flops"] for row in members),
                      f"{statistics.mean(row['delay_buffers'] for row in members):.1f}",
                      f"{statistics.mean(row['clock_pin'] - row['delay'] for row in members):.3f}",
                      f"{statistics.mean(row['delay'] for row in members):.3f}",
                      f"{statistics.mean(deepest - row['subtree'] for row in members):.3f}",
                      f"{statistics.mean(row['subtree'] for row in members):.3f}",
                      f"{statistics.mean(row['mean'] for row in members):.3f}",
                      f"{min(row['mean'] for row in members):.3f}", f"{max(row['mean'] for row in members):.3f}"])
    print(f"-- gates by subtree depth (buffers behind the gate); 'needed' is the deepest subtree's delay "
          f"({deepest:.3f} ns) less the gate's own")
    print_table(["depth", "gates", "flops", "delay bufs", "trunk", "delay ns", "needed", "subtree", "mean", "lowest",
                 "highest"], table)
    weights = [row["flops"] for row in rows]
    slope = weighted_slope([row["delay_buffers"] for row in rows], [row["mean"] for row in rows], weights)
    each = statistics.mean(float(node["out_arrival"]) - float(node["in_arrival"]) for node in tree.nodes.values()
                           if node["kind"] == "delay buffer")
    print(f"a gate's flops arrive {slope:.3f} ns later for each delay buffer ahead of it (weighted by flops), "
          f"against {each:.3f} ns of cell delay per delay buffer")
    print()
    return rows


def weighted_slope(first, second, weights):
    total = sum(weights)
    mean_first = sum(a * w for a, w in zip(first, weights)) / total
    mean_second = sum(b * w for b, w in zip(second, weights)) / total
    covariance = sum(w * (a - mean_first) * (b - mean_second) for a, b, w in zip(first, second, weights))
    spread = sum(w * (a - mean_first) ** 2 for a, w in zip(first, weights))
    return covariance / spread if spread else 0.0


def correlation(first, second):
    mean_first, mean_second = statistics.mean(first), statistics.mean(second)
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    scale = (sum((a - mean_first) ** 2 for a in first) * sum((b - mean_second) ** 2 for b in second)) ** 0.5
    return covariance / scale if scale else 0.0


def delay_buffer_tables(tree):
    """Chains of delay buffers: where they sit, what they delay and what dropping them saves."""
    def continues(name):
        children = tree.children[name]
        return len(children) == 1 and tree.nodes.get(children[0], {}).get("kind") == "delay buffer"

    chains = []
    for name, node in tree.nodes.items():
        parent = node["parent"]
        if node["kind"] != "delay buffer" or (parent in tree.nodes and tree.nodes[parent]["kind"] == "delay buffer"
                                               and continues(parent)):
            continue
        chain = [name]
        while continues(chain[-1]):
            chain.append(tree.children[chain[-1]][0])
        chains.append(chain)
    factor = None
    rows = []
    total_saving = 0.0
    total_power = 0.0
    by_length = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for chain in chains:
        head, tail = tree.nodes[chain[0]], tree.nodes[chain[-1]]
        after = list(tree.children[chain[-1]])
        ends = [float(tree.nodes[child]["in_arrival"]) if child in tree.nodes else
                float(tree.sink[child]["arrival"]) for child in after]
        delay = max(ends) - float(head["in_arrival"]) if ends else 0.0
        gates = set()
        for child in after:
            gates |= gates_below(tree, child)
        below = set()
        for child in after:
            if child not in tree.nodes:
                below.add("flop")
            elif tree.nodes[child]["kind"] == "clock gate":
                below.add("gate")
            else:
                below |= feeds_of(tree, child)
        power = sum(float(tree.nodes[name][field]) for name in chain for field in ("internal", "switching", "leakage"))
        # Dropping the chain keeps its last net, now driven from above, and loses the head's input pin.
        capacitance = float(tail["pin_cap"]) + float(tail["wire_cap"])
        factor = factor or float(tail["switching"]) / capacitance
        saving = power - float(tail["switching"]) + factor * float(head["input_cap"])
        total_saving += saving
        total_power += power
        entry = by_length[len(chain)]
        entry[0] += 1
        entry[1] += len(chain)
        entry[2] += delay
        entry[3] += power
        entry[4] += saving
        rows.append([chain[0], len(chain), f"{delay:.3f}", f"{float(head['in_arrival']):.3f}", len(gates),
                     "+".join(sorted(below)), f"{1e3 * power:.4f}", f"{1e3 * saving:.4f}",
                     ", ".join(sorted(unit_of(gate) for gate in gates))[:60] if gates else "-"])
    rows.sort(key=lambda row: -float(row[2]))
    print(f"== {sum(len(chain) for chain in chains)} delay buffers in {len(chains)} chains, slow corner")
    print_table(["chain head", "length", "delay", "starts at", "gates below", "feeds", "power mW", "saving mW", "units"],
                rows[:25])
    table = [[length, *entry[:2], f"{entry[2]:.3f}", f"{entry[2] / entry[1]:.3f}", f"{1e3 * entry[3]:.3f}",
              f"{1e3 * entry[4]:.3f}"] for length, entry in sorted(by_length.items())]
    print("-- chains by length")
    print_table(["length", "chains", "buffers", "delay ns", "ns per buffer", "power mW", "saving mW"], table)
    places = defaultdict(lambda: [0, 0, 0.0])
    for row in rows:
        count = row[4]
        place = "no gate below" if count == 0 else "one gate" if count == 1 else "2 to 4 gates" if count <= 4 else "5 or more gates"
        places[place][0] += 1
        places[place][1] += row[1]
        places[place][2] += float(row[2])
    print("-- chains by the gates below them")
    print_table(["below", "chains", "buffers", "delay ns"],
                [[place, *values[:2], f"{values[2]:.3f}"] for place, values in places.items()])
    print(f"delay buffers draw {1e3 * total_power:.3f} mW at idle; dropping every chain saves an estimated "
          f"{1e3 * total_saving:.3f} mW (their cells and every net but each chain's last)")
    print()
    return chains


gates_cache = {}


def gates_below(tree, name):
    if name not in tree.nodes:
        return set()
    if name not in gates_cache:
        node = tree.nodes[name]
        if node["kind"] == "clock gate":
            gates_cache[name] = {name}
        else:
            found = set()
            for child in tree.children[name]:
                found |= gates_below(tree, child)
            gates_cache[name] = found
    return gates_cache[name]


def sram_table(tree, fast, clk, mean):
    fast_values = [row["fast"] for row in clk if row["fast"] is not None]
    fast_mean = statistics.mean(fast_values) if fast_values else float("nan")
    fast_arrival = {sink["name"]: float(sink["arrival"]) for sink in fast.sinks} if fast else {}
    rows = []
    for sink in tree.sinks:
        if not sink["master"].startswith("RM_"):
            continue
        path = tree.path(sink["parent"])
        taps = [name for name in path if tree.nodes[name]["kind"].startswith("SRAM branch")]
        node = tree.nodes[taps[0]]["parent"] if taps else "-"
        branch_power = sum(float(tree.nodes[name][field]) for name in taps for field in ("internal", "switching", "leakage"))
        rows.append([sink["name"].split(".u_sram")[0], node.replace("\\", "")[:28], tree.nodes[node]["kind"] if node in tree.nodes else "-",
                     len(path), len(taps), f"{float(tree.nodes[node]['out_arrival']):.3f}" if node in tree.nodes else "-",
                     f"{float(sink['arrival']):.3f}", f"{mean - float(sink['arrival']):.3f}",
                     f"{fast_mean - fast_arrival[sink['name']]:.3f}" if sink["name"] in fast_arrival else "-",
                     f"{1e3 * branch_power:.4f}"])
    print(f"== SRAM clock pins against the registers' mean ({mean:.3f} ns slow"
          + (f", {fast_mean:.3f} ns fast)" if fast_values else ")"))
    print_table(["macro", "trunk node", "node kind", "levels", "branch cells", "node out", "A_CLK slow", "lead slow",
                 "lead fast", "branch mW"], rows)


def apb_table(tree, fast, registers):
    chain = sorted((name for name, node in tree.nodes.items() if node["kind"] == "APB chain"),
                   key=lambda name: int(name.rsplit("_", 1)[1]))
    if not chain:
        return
    fast_nodes = fast.nodes if fast else {}

    def span(nodes):
        if not nodes:
            return "-"
        inputs = [float(nodes[name]["in_arrival"]) for name in chain]
        outputs = [float(nodes[name]["out_arrival"]) for name in chain]
        return f"{max(outputs) - min(inputs):.3f}"

    power = sum(float(tree.nodes[name][field]) for name in chain for field in ("internal", "switching", "leakage"))
    apb = [row for row in registers if row["clock"] == "apb_pclk"]
    print(f"== apb_pclk root chain: {len(chain)} buffers ({tree.nodes[chain[0]]['master']}), delay {span(tree.nodes)} ns "
          f"slow, {span(fast_nodes)} ns fast, {1e3 * power:.4f} mW at idle")
    rows = []
    for label, members in (("gated", [row for row in apb if row["gate"]]), ("ungated", [row for row in apb if not row["gate"]])):
        if members:
            rows.append([label, len(members), *stats([row["arrival"] for row in members]),
                         fast_mean(members),
                         f"{statistics.mean(row['levels'] for row in members):.1f}"])
    print_table(["apb_pclk flops", "count", "slow min", "slow mean", "slow max", "fast mean", "levels"], rows)


def port_table(tree, registers):
    with_reset = sdfr_names(tree)
    means = {clock: statistics.mean(row["arrival"] for row in registers
                                    if row["clock"] == clock and row["name"] in with_reset)
             for clock in ("clk", "apb_pclk")}
    by_name = {row["name"]: row for row in registers}
    branches = defaultdict(list)
    for row in registers:
        branches[(row["clock"], row["gate"])].append(row["arrival"])
    ports = defaultdict(set)
    for entry in tree.ports:
        ports[entry["register"]].add(entry["port"].split("[")[0])
    rows = []
    counts = Counter()
    for name, port_names in ports.items():
        row = by_name.get(name)
        if row is None:
            continue
        counts[row["clock"]] += 1
        deviation = row["arrival"] - means[row["clock"]]
        if abs(deviation) <= PORT_SKEW_TARGET_NS:
            continue
        leaf = tree.nodes[row["leaf"]]
        root_stage = 0.0
        if row["gate"]:
            root = next((child for child in tree.children[row["gate"]] if child in tree.nodes), None)
            if root:
                root_stage = float(tree.nodes[root]["out_arrival"]) - float(tree.nodes[root]["in_arrival"])
        gate_pin = float(tree.nodes[row["gate"]]["in_arrival"]) if row["gate"] else None
        rows.append([name.replace("\\", "")[:44], ",".join(sorted(port_names)), row["clock"],
                     (row["gate"] or "ungated").replace("\\", "")[:40], row["ahead"], row["behind"], row["delay_buffers"],
                     row["late_cells"], f"{gate_pin:.3f}" if gate_pin is not None else "-", f"{root_stage:.3f}",
                     leaf["fanout"], leaf["span"], f"{statistics.mean(branches[(row['clock'], row['gate'])]):.3f}",
                     f"{row['arrival']:.3f}", f"{deviation:+.3f}"])
    rows.sort(key=lambda row: -abs(float(row[-1])))
    print(f"== port registers further than {PORT_SKEW_TARGET_NS} ns from their clock's mean at slow (derated): "
          + ", ".join(f"{clock} {counts[clock]} registers, mean {means[clock]:.3f} ns" for clock in means))
    print_table(["register", "ports", "clock", "branch", "ahead", "behind", "dly", "late", "gate clk", "root d",
                 "leaf fo", "leaf um", "branch mean", "arrival", "off mean"], rows)


def sdfr_names(tree):
    return {sink["name"] for sink in tree.sinks if re.match(r"^sg13g2_s?dfr", sink["master"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the dumps")
    parser.add_argument("--database", default="pic_final")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--sections", default="power,arrival,gates,delay,sram,apb,ports")
    args = parser.parse_args()
    corners = args.corners.split(",")
    if "slow" not in corners:
        fail("the slow corner's dump is needed")
    tree = Tree(args.dir, args.database, "slow")
    fast = Tree(args.dir, args.database, "fast") if "fast" in corners else None
    sections = args.sections.split(",")

    # every flop must hang on the network that the walk found
    flops = [sink for sink in tree.sinks if FLOP.match(sink["master"])]
    unreached = [sink["name"] for sink in flops if sink["parent"] not in tree.nodes and sink["parent"] not in CLOCKS]
    if not flops or unreached:
        fail(f"{len(flops)} flops in the dump, {len(unreached)} not on the clock network")
    registers = registers_of(tree, fast)
    if len(registers) != len(flops):
        fail(f"{len(flops) - len(registers)} flops have no clock arrival")
    if fast and any(row["fast"] is None for row in registers):
        fail("flops without an arrival at the fast corner")

    # node powers must add up to the power report's clock group
    if "power" in sections:
        groups = power_tables(tree)
        walked = sum(sum(values[1:]) for values in groups.values())
        clock = tree.design_power[15]
        print(f"nodes walked draw {1e3 * walked:.3f} mW; the power report's clock group is {1e3 * clock:.3f} mW")
        print()
        if abs(walked - clock) > 0.005 * clock:
            fail(f"the clock network walked draws {1e3 * walked:.3f} mW, not the reported {1e3 * clock:.3f} mW")

    clk, mean = arrival_tables(tree, registers)
    if "gates" in sections:
        gate_tables(tree, clk)
    if "delay" in sections:
        delay_buffer_tables(tree)
    if "sram" in sections:
        sram_table(tree, fast, clk, mean)
    if "apb" in sections:
        apb_table(tree, fast, registers)
    if "ports" in sections:
        port_table(tree, registers)

    with open(os.path.join(args.dir, f"{args.database}_registers.tsv"), "w") as handle:
        handle.write("register\tclock\tgate\tlevels\tahead\tbehind\tdelay_buffers\tlate_cells\tslow\tfast\n")
        for row in registers:
            handle.write(f"{row['name']}\t{row['clock']}\t{row['gate'] or '-'}\t{row['levels']}\t{row['ahead']}\t"
                         f"{row['behind']}\t{row['delay_buffers']}\t{row['late_cells']}\t{row['arrival']:.4f}\t"
                         f"{row['fast'] if row['fast'] is None else format(row['fast'], '.4f')}\n")


if __name__ == "__main__":
    main()
