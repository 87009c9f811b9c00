#!/usr/bin/env python3
"""Hold cells against the clock skew of their paths, from the tables of scripts/hold_paths.tcl."""

import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

REPAIR_MARGIN = 0.1
MARGINS = (0.0, 0.05, 0.1)
SKEW_BINS = (-0.1, 0.0, 0.1, 0.2, 0.3, 0.4, 0.6)
ARRIVAL_BINS = (-0.4, -0.2, -0.1, 0.0, 0.1, 0.2, 0.4)
RELATIONS = ("same leaf", "same gate", "other gate", "port")
GROUPS = ("SCD", "D", "SRAM input", "other")


def fail(message):
    print(f"HOLD FAIL {message}")
    sys.exit(1)


def read_table(path, width):
    if not os.path.isfile(path):
        fail(f"no table {path}")
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < width:
            fail(f"{path}: short row {line.strip()}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def registers(path):
    found = {}
    for name, master, pin, leaf, branch, clock, early, late, x, y in read_table(path, 10):
        found[name.replace("\\", "")] = {"master": master, "leaf": leaf, "branch": branch, "clock": clock,
                                         "early": float(early) if early != "-" else None,
                                         "late": float(late) if late != "-" else None}
    return found


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def pin_kind(pin, table):
    owner = instance(pin)
    if owner is None:
        return "port"
    if table.get(owner, {}).get("master", "").startswith("RM_"):
        return "SRAM input"
    name = pin.rsplit("/", 1)[1]
    return name if name in ("SCD", "D", "SCE", "GATE", "RESET_B") else "other"


def relation(launch, capture, table):
    if launch is None or capture is None or launch not in table or capture not in table:
        return "port"
    if table[launch]["leaf"] == table[capture]["leaf"]:
        return "same leaf"
    if table[launch]["branch"] == table[capture]["branch"]:
        return "same gate"
    return "other gate"


def path(fields, table, mode):
    """One hold path, with the skew that its check sees: capture clock after pessimism removal
    minus launch clock, both as the check takes them (late and early)."""
    end, start, slack, arrival, required, hold_time, _, cells = fields[:8]
    launch, capture = instance(start), instance(end)
    entry = {"end": end, "launch": launch, "capture": capture, "slack": float(slack), "kind": pin_kind(end, table),
             "cells": [] if cells == "-" else cells.split(","), "relation": relation(launch, capture, table),
             "skew": None}
    if entry["relation"] != "port" and table[launch]["early"] is not None:
        crossing = table[launch]["clock"] != table[capture]["clock"]
        uncertainty = 0.25 if mode == "shift" and crossing else 0.05
        entry["skew"] = float(required) - uncertainty - float(hold_time) - table[launch]["early"]
        entry["data"] = float(arrival) - table[launch]["early"]
        entry["zero_skew"] = entry["slack"] + entry["skew"]
    return entry


def endpoints(path_file, table, mode):
    return [path(fields, table, mode) for fields in read_table(path_file, 8)]


def cell_paths(cells_file, ends, table, mode):
    """Each hold cell's kind as the cell breakdown counts it, and its path: the worst endpoint
    path that passes through it, else the path traced through its output."""
    through = {}
    for entry in sorted(ends, key=lambda item: item["slack"], reverse=True):
        for cell in entry["cells"]:
            through[cell] = entry
    cells = {}
    for fields in read_table(cells_file, 1):
        name = fields[0]
        pins = sorted(fields[1].split(",")) if len(fields) > 1 and fields[1] else []
        kind = "SCD" if pins == ["SCD"] else "SRAM input" if pins == ["SRAM input"] else \
            "D" if pins == ["D"] else "mixed or other"
        entry = through.get(name)
        if entry is None and len(fields) >= 10 and fields[2] != "-":
            entry = path(fields[2:], table, mode)
        cells[name] = {"kind": kind, "path": entry}
    return cells


def bin_label(value, edges):
    for index, edge in enumerate(edges):
        if value < edge:
            return f"< {edge:+.2f}" if index == 0 else f"{edges[index - 1]:+.2f} to {edge:+.2f}"
    return f">= {edges[-1]:+.2f}"


def bin_labels(edges):
    return [bin_label(edges[0] - 1, edges)] + [bin_label(edge, edges) for edge in edges]


def percentile(values, share):
    if not values:
        return float("nan")
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" if column == 0 else f"{str(cell):>{width}}"
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def group(kind):
    return kind if kind in GROUPS else "other"


def skew_summary(title, entries):
    rows = []
    for name in GROUPS:
        for link in RELATIONS[:3]:
            skews = [entry["skew"] for entry in entries if group(entry["kind"]) == name and entry["relation"] == link]
            if skews:
                rows.append([f"{name}, {link}", len(skews), f"{percentile(skews, 0.1):+.3f}",
                             f"{statistics.median(skews):+.3f}", f"{percentile(skews, 0.9):+.3f}"])
        ports = sum(1 for entry in entries if group(entry["kind"]) == name and entry["skew"] is None)
        if ports:
            rows.append([f"{name}, at a port", ports, "", "", ""])
    table([title, "count", "10%", "median", "90%"], rows)


def histogram(title, values_by_column, edges):
    labels = bin_labels(edges)
    rows = []
    for label in labels:
        rows.append([label] + [sum(1 for value in values if bin_label(value, edges) == label)
                               for values in values_by_column.values()])
    rows.append(["total"] + [len(values) for values in values_by_column.values()])
    table([title] + list(values_by_column), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="HOLD_DIR of scripts/hold_paths.tcl")
    parser.add_argument("--eco-log", required=True, help="12_eco.log of the same build")
    parser.add_argument("--cells", help="file for one row per hold cell")
    args = parser.parse_args()
    folder = args.folder

    cts_registers = registers(f"{folder}/registers_8_cts_func_fast_bare.tsv")
    final_fast = registers(f"{folder}/registers_pic_final_func_fast.tsv")
    final_shift = registers(f"{folder}/registers_pic_final_shift_fast.tsv")
    final_slow = registers(f"{folder}/registers_pic_final_func_slow.tsv")

    # hold cells of the final database by stage and kind
    ends = endpoints(f"{folder}/endpoints_pic_final_func_fast.tsv", final_fast, "func")
    cells = cell_paths(f"{folder}/cells_pic_final_func_fast.tsv", ends, final_fast, "func")
    shift_ends = endpoints(f"{folder}/endpoints_pic_final_shift_fast.tsv", final_shift, "shift")
    shift_cells = cell_paths(f"{folder}/cells_pic_final_shift_fast.tsv", shift_ends, final_shift, "shift")
    tree_cells = cell_paths(f"{folder}/cells_8_cts_func_fast.tsv",
                            endpoints(f"{folder}/endpoints_8_cts_func_fast.tsv", cts_registers, "func"),
                            cts_registers, "func")
    eco = sorted((name for name in cells if name not in tree_cells), key=lambda name: int(name[4:]))
    # the ECO repairs the functional mode first, so its last cells are the shift mode's
    shift_count = int(re.findall(r"Inserted (\d+) hold buffers", open(args.eco_log).read())[-1])
    stage = {name: "tree stage" for name in tree_cells}
    stage.update({name: "ECO, functional" for name in eco[:len(eco) - shift_count]})
    stage.update({name: "ECO, shift" for name in eco[len(eco) - shift_count:]})
    if set(tree_cells) - set(cells):
        fail(f"{len(set(tree_cells) - set(cells))} tree-stage hold cells missing from pic_final")
    for name in stage:
        if stage[name] == "ECO, shift" or cells[name]["path"] is None:
            cells[name]["path"] = shift_cells[name]["path"]
    kinds = ["SCD", "D", "SRAM input", "mixed or other"]
    rows = []
    for label in ("tree stage", "ECO, functional", "ECO, shift"):
        counts = Counter(cells[name]["kind"] for name in stage if stage[name] == label)
        rows.append([label] + [counts[kind] for kind in kinds] + [sum(counts.values())])
    counts = Counter(cells[name]["kind"] for name in stage)
    rows.append(["all"] + [counts[kind] for kind in kinds] + [sum(counts.values())])
    print("hold cells of pic_final, by stage and by the pins that they delay (as scripts/cell_breakdown.py)")
    table(["stage", "SCD", "D", "SRAM input", "mixed or other", "cells"], rows)

    untraced = [name for name in stage if cells[name]["path"] is None]
    if untraced:
        fail(f"{len(untraced)} hold cells on no timed path, first {untraced[0]}")
    paths = [cells[name]["path"] for name in stage]
    print("hold cells of pic_final by the endpoint of their worst hold path at fast and by the clock branches "
          "of its launch and capture registers")
    for names, key in ((GROUPS, lambda name: group(cells[name]["path"]["kind"])),
                       (("tree stage", "ECO, functional", "ECO, shift"), lambda name: stage[name])):
        counts = Counter((key(name), cells[name]["path"]["relation"]) for name in stage)
        rows = [[label] + [counts[(label, link)] for link in RELATIONS] +
                [sum(counts[(label, link)] for link in RELATIONS)] for label in names]
        rows.append(["all"] + [sum(counts[(label, link)] for label in names) for link in RELATIONS] + [len(stage)])
        table(["hold cells"] + list(RELATIONS) + ["all"], rows)

    skew_summary("pic_final, hold cells at fast, skew (ns)", paths)
    histogram("pic_final, hold cells, skew at fast (ns)",
              {name: [entry["skew"] for entry in paths if entry["skew"] is not None and group(entry["kind"]) == name]
               for name in GROUPS}, SKEW_BINS)
    histogram("pic_final, hold cells, skew at fast (ns)",
              {link: [entry["skew"] for entry in paths if entry["skew"] is not None and entry["relation"] == link]
               for link in RELATIONS[:3]}, SKEW_BINS)

    # one row per hold cell
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("cell\tstage\tkind\tendpoint\tlaunch\tlaunch gate\tlaunch leaf\tcapture gate\t"
                         "capture leaf\tbranches\tskew\tslack\n")
            for name in sorted(stage, key=lambda item: int(item[4:])):
                entry = cells[name]["path"]
                table_of = final_shift if stage[name] == "ECO, shift" else final_fast
                launch = table_of.get(entry["launch"], {})
                capture = table_of.get(entry["capture"], {})
                handle.write("\t".join([name, stage[name], cells[name]["kind"], entry["end"], str(entry["launch"]),
                                        launch.get("branch", "-"), launch.get("leaf", "-"), capture.get("branch", "-"),
                                        capture.get("leaf", "-"), entry["relation"],
                                        "-" if entry["skew"] is None else f"{entry['skew']:.3f}",
                                        f"{entry['slack']:.3f}"]) + "\n")

    # tree stage before its hold repair
    bare = {}
    for corner in ("fast", "slow"):
        table_of = registers(f"{folder}/registers_8_cts_func_{corner}_bare.tsv")
        bare[corner] = endpoints(f"{folder}/endpoints_8_cts_func_{corner}_bare.tsv", table_of, "func")
        print(f"8_cts without its {len(tree_cells)} hold cells, {corner} corner: {len(bare[corner])} hold endpoints")
        rows = []
        for margin in MARGINS:
            failing = [entry for entry in bare[corner] if entry["slack"] < margin]
            for name in ("SCD", "D", "SRAM input", "port", "other"):
                chosen = [entry for entry in failing if (entry["kind"] if entry["kind"] in ("SCD", "D", "SRAM input", "port")
                                                         else "other") == name]
                if not chosen:
                    continue
                timed = [entry for entry in chosen if entry["skew"] is not None]
                skewed = [entry for entry in timed if entry["zero_skew"] >= margin]
                deficit = sum(margin - entry["slack"] for entry in timed)
                from_skew = sum(min(max(entry["skew"], 0.0), margin - entry["slack"]) for entry in timed)
                rows.append([f"{margin:.2f}", name, len(chosen), len(skewed), len(timed) - len(skewed),
                             len(chosen) - len(timed), f"{deficit:.1f}",
                             f"{100 * from_skew / deficit:.0f}%" if deficit else ""])
            rows.append([f"{margin:.2f}", "all", len(failing), "", "", "", "", ""])
        table(["margin", "endpoint", "failing", "pass at zero skew", "fail at zero skew", "port launch",
               "deficit ns", "deficit from skew"], rows)

    scan = [entry for entry in bare["fast"] if entry["kind"] == "SCD" and entry["skew"] is not None]
    same_leaf = [entry for entry in scan if entry["relation"] == "same leaf"]
    if not same_leaf:
        fail("no scan pair on one leaf")
    rows = []
    for link in RELATIONS[:3]:
        chosen = [entry for entry in scan if entry["relation"] == link]
        skews = [entry["skew"] for entry in chosen]
        rows.append([link, len(chosen), sum(1 for entry in chosen if entry["slack"] < REPAIR_MARGIN),
                     f"{statistics.median(skews):+.3f}", f"{percentile(skews, 0.9):+.3f}",
                     f"{min(entry['data'] for entry in chosen):.3f}",
                     f"{min(entry['zero_skew'] for entry in chosen):+.3f}"])
    print("8_cts without hold cells: scan shift pairs (previous flop's Q to SCD) at fast")
    table(["pair", "pairs", f"under {REPAIR_MARGIN} ns", "skew median", "skew 90%", "shortest data ns",
           "least slack at zero skew"], rows)
    times = [float(fields[5]) for fields in read_table(f"{folder}/endpoints_8_cts_func_fast_bare.tsv", 8)
             if fields[0].endswith("/SCD")]
    print(f"SCD library hold time at fast: median {statistics.median(times):+.3f} ns, {min(times):+.3f} to {max(times):+.3f}")
    print(f"same-leaf pairs: data path (clock to Q and wire) median {statistics.median(e['data'] for e in same_leaf):.3f} ns")
    print(f"D endpoints: least slack at zero skew "
          f"{min(e['zero_skew'] for e in bare['fast'] if e['kind'] == 'D' and e['skew'] is not None):+.3f} ns")
    print()

    # scan hold cells of the tree stage against their pair's branches
    by_end = {entry["end"]: entry for entry in bare["fast"]}
    leaf_skew = percentile([entry["skew"] for entry in same_leaf], 0.9)
    gate_skew = percentile([entry["skew"] for entry in scan if entry["relation"] == "same gate"], 0.9)
    totals = Counter()
    for name in tree_cells:
        entry = tree_cells[name]["path"]
        if entry is None or entry["kind"] != "SCD":
            continue
        before = by_end.get(entry["end"])
        link = before["relation"] if before is not None and before["skew"] is not None else "scan_in port"
        totals[link] += 1
        if link != "scan_in port" and before["zero_skew"] - leaf_skew >= REPAIR_MARGIN:
            totals[(link, "leaf")] += 1
        if link != "scan_in port" and before["zero_skew"] - gate_skew >= REPAIR_MARGIN:
            totals[(link, "gate")] += 1
    links = RELATIONS[:3] + ("scan_in port",)
    rows = [[link, totals[link], totals[(link, "leaf")], totals[(link, "gate")]] for link in links]
    rows.append(["all", sum(totals[link] for link in links), sum(totals[(link, "leaf")] for link in links),
                 sum(totals[(link, "gate")] for link in links)])
    print(f"tree-stage hold cells on SCD paths, by the pair's branches before repair; cells whose pair would pass "
          f"{REPAIR_MARGIN} ns with the 90% skew of a same-leaf pair ({leaf_skew:+.3f} ns) or a same-gate pair "
          f"({gate_skew:+.3f} ns)")
    table(["pair before repair", "hold cells", "pass on one leaf", "pass in one gate"], rows)

    # Chains are followed from Q to SCD. A lockup latch's crossing is not timed in this mode, so a
    # chain falls into runs, and a run ordered by branch crosses a branch boundary once per branch.
    following = {entry["launch"]: entry["capture"] for entry in scan}
    starts = set(following) - set(following.values())
    crossings = grouped = flops = 0
    for start in starts:
        run = [start]
        while run[-1] in following:
            run.append(following[run[-1]])
        branches = [cts_registers[name]["branch"] for name in run]
        crossings += sum(1 for first, second in zip(branches, branches[1:]) if first != second)
        grouped += len(set(branches)) - 1
        flops += len(run)
    cells_per_crossing = totals["other gate"] / max(1, sum(1 for entry in scan if entry["relation"] == "other gate"))
    print(f"scan runs: {len(starts)} runs of {flops} flops cross a gate's branch {crossings} times; ordered by branch "
          f"within each run they would cross {grouped} times, at {cells_per_crossing:.2f} tree-stage hold cells "
          f"per crossing now about {grouped * cells_per_crossing:.0f} cells")
    lockup = [name for name in stage if any(re.match(r"scan_lockup_", str(item))
                                            for item in (cells[name]["path"]["launch"], cells[name]["path"]["capture"]))]
    print(f"hold cells whose worst path starts or ends at a lockup latch: {len(lockup)}")
    print()

    # clock branches of the final database
    rows = []
    for corner, table_of in (("fast", final_fast), ("slow", final_slow)):
        by_branch = defaultdict(list)
        for name, item in table_of.items():
            if item["late"] is not None and item["master"].startswith("sg13g2_sdf"):
                by_branch[item["branch"]].append(item["late"])
        means = [statistics.mean(values) for values in by_branch.values()]
        spans = [max(values) - min(values) for values in by_branch.values()]
        rows.append([corner, len(by_branch), sum(len(values) for values in by_branch.values()),
                     f"{min(means):.3f} to {max(means):.3f}", f"{statistics.pstdev(means):.3f}",
                     f"{statistics.median(spans):.3f}", f"{percentile(spans, 0.9):.3f}"])
    print("pic_final, late clock arrival of the scan flops by branch (a clock gate or the root)")
    table(["corner", "branches", "flops", "branch means ns", "sd of means", "span in a branch, median",
           "span in a branch, 90%"], rows)
    by_branch = defaultdict(list)
    for name, item in final_fast.items():
        if item["late"] is not None and item["master"].startswith("sg13g2_sdf"):
            by_branch[item["branch"]].append(item["late"])
    ranked = sorted(by_branch, key=lambda branch: statistics.mean(by_branch[branch]))
    rows = []
    for branch in ranked[:4] + ranked[-4:]:
        gate = final_fast.get(branch.replace("\\", ""), {}).get("late")
        mean = statistics.mean(by_branch[branch])
        rows.append([branch.replace("\\", ""), len(by_branch[branch]), "" if gate is None else f"{gate:.3f}",
                     "" if gate is None else f"{mean - gate:.3f}", f"{mean:.3f}"])
    gates = {branch: final_fast[branch.replace("\\", "")]["late"] for branch in by_branch if not branch.startswith("root:")}
    depths = [statistics.mean(by_branch[branch]) - arrival for branch, arrival in gates.items()]
    print(f"pic_final at fast: clock gates clocked from {min(gates.values()):.3f} to {max(gates.values()):.3f} ns, "
          f"gate to flops {min(depths):.3f} to {max(depths):.3f} ns; earliest and latest branches")
    table(["branch", "flops", "gate clock ns", "gate to flops ns", "flops mean ns"], rows)

    scan_cells = sum(1 for name in stage if cells[name]["path"]["kind"] == "SCD")
    crossing_cells = sum(1 for name in stage if cells[name]["path"]["kind"] == "SCD"
                         and cells[name]["path"]["relation"] != "same leaf" and cells[name]["path"]["skew"] is not None)
    left = crossing_cells * grouped / max(1, crossings)
    print(f"estimate: {scan_cells} hold cells of pic_final end at SCD, {crossing_cells} of them on pairs under two leaves; "
          f"with {grouped} crossings in place of {crossings}, about {left:.0f} of those would remain, "
          f"{scan_cells - crossing_cells + left:.0f} at SCD and {len(stage) - crossing_cells + left:.0f} hold cells in all")
    print()

    # neighbouring registers at slow: launch and capture of every register-to-register hold path
    slow_ends = endpoints(f"{folder}/endpoints_pic_final_func_slow.tsv", final_slow, "func")
    pairs = defaultdict(list)
    for entry in slow_ends:
        launch, capture = entry["launch"], entry["capture"]
        if entry["relation"] == "port" or entry["kind"] not in ("SCD", "D"):
            continue
        if final_slow[launch]["late"] is None or final_slow[capture]["late"] is None:
            continue
        difference = final_slow[capture]["late"] - final_slow[launch]["late"]
        pairs[entry["kind"]].append(difference)
        pairs[entry["relation"]].append(difference)
    arrivals = [item["late"] for name, item in final_slow.items()
                if item["late"] is not None and re.match(r"sg13g2_s?dfr", item["master"])]
    print(f"pic_final at slow: register clock (late) {min(arrivals):.3f} to {max(arrivals):.3f} ns over "
          f"{len(arrivals)} flops with reset")
    columns = ("D", "SCD", "same leaf", "same gate", "other gate")
    histogram("capture minus launch clock, slow (ns)", {name: pairs[name] for name in columns}, ARRIVAL_BINS)
    rows = [[name, len(pairs[name]), f"{statistics.median(abs(value) for value in pairs[name]):.3f}",
             f"{percentile([abs(value) for value in pairs[name]], 0.9):.3f}", f"{max(abs(value) for value in pairs[name]):.3f}"]
            for name in columns if pairs[name]]
    table(["pairs at slow", "count", "skew size median", "skew size 90%", "skew size max"], rows)


if __name__ == "__main__":
    main()
