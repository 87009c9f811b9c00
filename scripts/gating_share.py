#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate cell."""

import argparse
import os
import re
import sys
from collections import Counter

import netlist as verilog

GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLOP_CELL = re.compile(r"^sg13g2_s?df")


def constant(design, net, aliases):
    net = aliases.get(net, net)
    if re.match(r"\d+'", net):
        return True
    driver = design.drivers.get(net)
    return driver is not None and driver[0].cell.startswith("sg13g2_tie")


def clock_source(design, net, aliases):
    """The gate or port that a clock pin hangs from, through buffers and inverters."""
    gated = None
    for _ in range(64):
        net = aliases.get(net, net)
        if net in design.drivers:
            instance, _ = design.drivers[net]
            if GATE_CELL.match(instance.cell):
                # a gate whose enable is tied never stops its clock
                if not constant(design, design.net(instance, "GATE"), aliases):
                    gated = gated or instance.name
                net = design.net(instance, "CLK")
            elif TREE_CELL.match(instance.cell):
                net = design.net(instance, "A")
            else:
                return gated, f"logic {instance.cell}"
        else:
            root = re.sub(r"\[\d+\]$", "", net)
            if design.ports.get(root) == "input":
                return gated, net
            return gated, f"undriven {net}"
    return gated, "loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--target", type=float, default=85.0, help="the specification's share in percent")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        print(f"GATING FAIL cannot read {args.netlist}")
        return 2

    design = verilog.Netlist(args.netlist)
    aliases = {}
    for left, right in design.aliases:
        for target, source in zip(left, right):
            aliases[target] = source

    flops = [instance for instance in design.instances if FLOP_CELL.match(instance.cell) and "CLK" in instance.pins]
    if not flops:
        print(f"GATING FAIL no flip-flops in {args.netlist}")
        return 1
    gates = [instance for instance in design.instances if GATE_CELL.match(instance.cell)]
    behind = Counter()
    roots = Counter()
    for flop in flops:
        gate, root = clock_source(design, design.net(flop, "CLK"), aliases)
        roots[(root, gate is not None)] += 1
        if gate is not None:
            behind[gate] += 1

    gated = sum(behind.values())
    share = 100.0 * gated / len(flops)
    print(f"netlist {args.netlist}: {len(flops)} flip-flops, {len(gates)} clock gates, "
          f"{len(gates) - len(behind)} of them gate no flip-flop")
    print(f"{'clock source':<24} {'gated':>8} {'ungated':>8}")
    for root in sorted({root for root, _ in roots}):
        print(f"{root:<24} {roots[(root, True)]:>8} {roots[(root, False)]:>8}")
    verdict = "PASS" if share >= args.target else "FAIL"
    print(f"GATING {verdict} {gated} of {len(flops)} flip-flops behind clock gates, {share:.1f}% "
          f"(target at least {args.target:g}%), {args.netlist}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"GATING FAIL cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
