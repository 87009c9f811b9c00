#!/usr/bin/env python3
"""Exit 1 when the placed block misses a floorplan or scan target, 2 when its facts can't be read."""

import json
import sys
from pathlib import Path

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 3.0
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 6
SIGNAL_LAYERS = ["Metal1", "Metal5"]

NORTH_ROW = ["u_ring0_even", "u_ring0_odd", "u_context"]
SOUTH_ROW = ["u_ring1_even", "u_ring1_odd", "u_decisions", "u_fingers"]
ORIENTATION = {"north": "R0", "south": "MX"}


def wrapper(name):
    parts = name.replace("/", ".").split(".")
    return parts[-2] if len(parts) >= 2 and parts[-1] == "u_sram" else name


def pin_group(name):
    if name.startswith("smp_"):
        return "samples"
    if name.startswith("soft_"):
        return "soft"
    return "west"


def check(facts_dir):
    floorplan = json.loads((facts_dir / "2_floorplan.json").read_text())
    chains = json.loads((facts_dir / "6_scan_chains.json").read_text())["chains"]
    placed = json.loads((facts_dir / "7_placed.json").read_text())
    failures = []

    # outline
    utilization = floorplan["utilization_pct"]
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"floorplan utilization {utilization:.2f}% is not {UTILIZATION_PCT}%")
    left, bottom, right, top = placed["core_um"]
    aspect = (right - left) / (top - bottom)
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        failures.append(f"core aspect {aspect:.3f} is not {ASPECT}:1")

    # macro rows
    macros = {wrapper(m["name"]): m for m in placed["macros"]}
    expected = NORTH_ROW + SOUTH_ROW
    if sorted(macros) != sorted(expected):
        failures.append(f"macros {sorted(macros)} are not {sorted(expected)}")
    halo = floorplan["halo_um"]
    if halo <= 0:
        failures.append("the flow sets no macro halo")
    for row, names in (("north", NORTH_ROW), ("south", SOUTH_ROW)):
        previous_east = None
        for name in names:
            if name not in macros:
                continue
            macro = macros[name]
            x_min, y_min, x_max, y_max = macro["box_um"]
            if macro["orient"] != ORIENTATION[row]:
                failures.append(f"{name} is {macro['orient']}, the {row} row is {ORIENTATION[row]}")
            flush = abs(y_max - top) if row == "north" else abs(y_min - bottom)
            if flush > 0.001:
                failures.append(f"{name} is {flush:.3f} um off the {row} core edge")
            if x_min < left - 0.001 or x_max > right + 0.001:
                failures.append(f"{name} lies outside the core")
            if previous_east is not None and x_min < previous_east:
                failures.append(f"{name} is out of order or overlaps its west neighbour")
            previous_east = x_max
            if macro["clearance_um"] < halo - 0.001:
                failures.append(f"a cell lies {macro['clearance_um']:.3f} um from {name}, inside its {halo} um halo")

    # pins
    gaps = {}
    if {"u_ring0_odd", "u_context", "u_fingers"} <= set(macros):
        gaps["samples"] = (macros["u_ring0_odd"]["box_um"][2], macros["u_context"]["box_um"][0])
        gaps["soft"] = (macros["u_fingers"]["box_um"][2], right)
    sides = {"samples": "north", "soft": "south", "west": "west"}
    for pin in placed["pins"]:
        group = pin_group(pin["name"])
        if pin["side"] != sides[group]:
            failures.append(f"pin {pin['name']} is on the {pin['side']} side, not {sides[group]}")
        elif group in gaps:
            low, high = gaps[group]
            x = pin.get("x_um")
            if x is not None and not low <= x <= high:
                failures.append(f"pin {pin['name']} at x {x:.2f} um is outside its gap {low:.2f} to {high:.2f} um")

    # scan chains
    if len(chains) != SCAN_CHAINS:
        failures.append(f"{len(chains)} scan chains, not {SCAN_CHAINS}")
    if chains:
        lengths = [chain["flops"] for chain in chains]
        if max(lengths) - min(lengths) > 1:
            failures.append(f"scan chains are unbalanced: {lengths}")
    for chain in chains:
        if chain["last_first_stage"]:
            failures.append(f"scan chain {chain['chain']} ends on a synchronizer's first stage ({chain['last']})")
        if chain["last_domain"] != "clk":
            failures.append(f"scan chain {chain['chain']} ends in the {chain['last_domain']} domain")

    # routing layers
    if placed["signal_layers"] != SIGNAL_LAYERS:
        failures.append(f"signal routing is {placed['signal_layers']}, not {SIGNAL_LAYERS}")

    return failures


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py FACTS_DIR", file=sys.stderr)
        return 2
    try:
        failures = check(Path(sys.argv[1]))
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"check_floorplan: cannot read the facts: {error!r}", file=sys.stderr)
        return 2
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} targets missed")
        return 1
    print("check_floorplan: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
