#!/usr/bin/env python3
"""Scan DEF and chain list of the final database, for test-pattern generation."""

import argparse
import json
import sys

SHIFT_PERIOD_NS = 40.0

# what the tester holds during shift and capture, as the shift constraints and the
# integration notes give it
PROTOCOL = {
    "test_mode": {"shift": 1, "capture": 1,
                  "note": "static; both resets bypass their synchronizers and come straight from rst_n and apb_presetn"},
    "scan_en": {"shift": 1, "capture": 0,
                "note": "selects SCD on every scan flop and opens every clock gate through its SCE pin"},
    "rst_n": {"shift": 1, "capture": "free", "note": "active low, asynchronous in test_mode"},
    "apb_presetn": {"shift": 1, "capture": "free", "note": "active low, asynchronous in test_mode"},
    "clocks": {"ports": ["clk", "apb_pclk"], "period_ns": SHIFT_PERIOD_NS, "waveform_ns": [0.0, SHIFT_PERIOD_NS / 2],
               "note": "one test clock on both ports, delivered within 0.20 ns of each other at the pins; chain 4 passes from clk flops to apb_pclk flops and back"},
    "scan_in": {"sampled": "rising edge of the test clock", "input_delay_ns": [0.0, 16.0]},
    "scan_out": {"changes": "after the rising edge of the test clock", "output_delay_ns": [0.0, 16.0]},
}


def fail(message):
    print(f"scan_description: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """The instance name as the Verilog netlist spells it, without the database's escapes."""
    return name.replace("\\", "")


def segments(chain):
    """A chain split at its lockup latches, because a scan DEF chain has one clock and edge."""
    parts = []
    start = ("PIN", chain["scan_in"])
    ordered = []
    for cell in chain["cells"]:
        if cell["kind"] == "lockup":
            parts.append((start, ordered, (cell["instance"], cell["in"])))
            start = (cell["instance"], cell["out"])
            ordered = []
        else:
            ordered.append(cell)
    parts.append((start, ordered, ("PIN", chain["scan_out"])))
    return parts


def write_def(path, design, chains):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {design} ;",
        "",
    ]
    entries = []
    for chain in chains:
        parts = segments(chain)
        for index, (start, ordered, stop) in enumerate(parts):
            if not ordered:
                fail(f"chain {chain['chain']} has an empty segment between lockup latches")
            clocks = {(cell["clock"], cell["edge"]) for cell in ordered}
            if len(clocks) != 1:
                fail(f"chain {chain['chain']} segment {index} mixes clocks {sorted(clocks)} without a lockup latch")
            clock, edge = clocks.pop()
            name = f"chain{chain['chain']}" if len(parts) == 1 else f"chain{chain['chain']}_{index}"
            text = [f"- {name}", f"  + PARTITION {clock}_{edge}", "  + COMMONSCANPINS ( IN SCD ) ( OUT Q )"]
            text.append(f"  + START {start[0]} {start[1]}")
            text.append("  + ORDERED")
            text += [f"    {cell['instance']}" for cell in ordered]
            text.append(f"  + STOP {stop[0]} {stop[1]} ;")
            entries.append("\n".join(text))
    lines.append(f"SCANCHAINS {len(entries)} ;")
    lines += entries
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--traced", required=True, help="chains traced in the final database by flow/views.tcl")
    parser.add_argument("--stitched", required=True, help="chain report of the scan stitching")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", dest="list_path", required=True)
    parser.add_argument("--design", default="pic_top")
    args = parser.parse_args()

    try:
        with open(args.traced) as handle:
            traced = json.load(handle)
        with open(args.stitched) as handle:
            stitched = {chain["chain"]: chain for chain in json.load(handle)["chains"]}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chains: {error}")

    # The database must still hold the chains as the stitching made them: same lengths,
    # lockup latches and ends. A difference means a later stage rewired a chain.
    chains = traced["chains"]
    if sorted(chain["chain"] for chain in chains) != sorted(stitched):
        fail(f"traced chains {[chain['chain'] for chain in chains]} against stitched {sorted(stitched)}")
    for chain in chains:
        expected = stitched[chain["chain"]]
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        lockups = [cell for cell in chain["cells"] if cell["kind"] == "lockup"]
        found = {
            "flops": len(flops),
            "lockups": len(lockups),
            "first": flops[0]["instance"] if flops else None,
            "last": flops[-1]["instance"] if flops else None,
        }
        for key, value in found.items():
            if expected[key] != value:
                fail(f"chain {chain['chain']}: {key} is {value} in the database and {expected[key]} in the stitching")

    write_def(args.def_path, args.design, chains)

    listing = {
        "design": args.design,
        "generator": "scripts/scan_description.py from flow/views.tcl (view scan)",
        "database": traced["database"],
        "order": "cells from scan_in to scan_out; the cell next to scan_out is unloaded first",
        "protocol": PROTOCOL,
        "chains": [],
    }
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["kind"] == "flop"]
        listing["chains"].append({
            "chain": chain["chain"],
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "length": len(flops),
            "shift_cycles": len(flops),
            "lockup_latches": [
                {"instance": plain(cell["instance"]), "cell": cell["cell"], "position": index,
                 "gate_clock": cell["clock"], "transparent": cell["transparent"]}
                for index, cell in enumerate(chain["cells"]) if cell["kind"] == "lockup"
            ],
            "cells": [
                {"instance": plain(cell["instance"]), "cell": cell["cell"], "kind": cell["kind"],
                 "in": cell["in"], "out": cell["out"], "clock": cell["clock"],
                 **({"edge": cell["edge"]} if cell["kind"] == "flop" else {"transparent": cell["transparent"]})}
                for cell in chain["cells"]
            ],
        })
    with open(args.list_path, "w") as handle:
        json.dump(listing, handle, indent=1)
        handle.write("\n")

    for chain in listing["chains"]:
        print(f"chain {chain['chain']}: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops, "
              f"{len(chain['lockup_latches'])} lockup latches")


if __name__ == "__main__":
    main()
