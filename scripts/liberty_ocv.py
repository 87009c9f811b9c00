#!/usr/bin/env python3
"""Block model with its own on-chip variation added to every input setup and hold value."""

import argparse
import os
import re
import sys

# The model's nominal value must be what the session's nominal slack gives, or the slacks
# belong to other paths than the arc.
AGREEMENT_NS = 0.002
# the derates can only take slack away, apart from rounding
ROUNDING_NS = 0.0005
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def fail(message):
    print(f"liberty_ocv: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    if text in ("INF", "-INF"):
        return None
    try:
        return float(text)
    except ValueError:
        return None


def read_slacks(path):
    periods = {}
    slacks = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0].startswith("#"):
                continue
            if words[0] == "period" and len(words) == 3 and number(words[2]):
                periods[words[1]] = number(words[2])
            elif words[0] == "slack" and len(words) == 7 and \
                    all(text in ("INF", "-INF") or number(text) is not None for text in words[5:7]):
                port, clock, check, transition = words[1:5]
                slacks[(port, clock, check, transition)] = (number(words[5]), number(words[6]))
            else:
                fail(f"{path}:{count}: unparsed line")
    if not periods or not slacks:
        fail(f"{path} gives no period or no slack")
    return periods, slacks


def margin(check, period, slack):
    """The setup or hold value that a slack from a zero input delay stands for."""
    return period - slack if check == "setup" else -slack


def adjust_timing(lines, pin, periods, slacks, added):
    """One timing group of an input pin, with the adder on each setup and hold value."""
    text = "".join(lines)
    kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", text)
    related = re.search(r'\brelated_pin\s*:\s*"?([^";]+)"?\s*;', text)
    if not kind:
        fail(f"{pin}: timing group without timing_type")
    kind = kind.group(1)
    if kind not in CHECKS:
        if re.match(r"(setup|hold|recovery|removal|non_seq)_", kind):
            fail(f"{pin}: {kind} arcs are not measured")
        return lines
    check = CHECKS[kind]
    clock = related.group(1) if related else None
    if clock not in periods:
        fail(f"{pin}: {kind} arc on {clock}, which the session did not time")
    result = []
    transition = None
    for line in lines:
        group = re.match(r"\s*(rise|fall)_constraint\s*\(\s*(\w*)\s*\)\s*\{", line)
        if group:
            if group.group(2) != "scalar":
                fail(f"{pin}: {kind} {group.group(1)} table {group.group(2)} is not a scalar")
            transition = group.group(1)
        values = re.match(r'(\s*values\(\s*")([^"]*)("\s*\)\s*;\s*)$', line)
        if re.match(r"\s*values\b", line):
            if not (values and transition):
                fail(f"{pin}: unparsed line {line.strip()}")
            nominal, derated = slacks.get((pin, clock, check, transition), (None, None))
            if nominal is None or derated is None:
                fail(f"{pin}: no {check} slack on {clock} for a {transition} input")
            value = number(values.group(2))
            if value is None:
                fail(f"{pin}: {kind} {transition} value {values.group(2)} is no number")
            expected = margin(check, periods[clock], nominal)
            if abs(value - expected) > AGREEMENT_NS:
                fail(f"{pin}: {kind} {transition} on {clock} is {value:.5f} ns in the model, "
                     f"{expected:.5f} ns from the nominal slack")
            adder = nominal - derated
            if adder < -ROUNDING_NS:
                fail(f"{pin}: the derates give {check} on {clock} {-adder:.5f} ns more slack")
            adder = max(adder, 0.0)
            if check not in added or adder > added[check][0]:
                added[check] = (adder, pin, clock, transition)
            added.setdefault("pins", set()).add(pin)
            added["arcs"] = added.get("arcs", 0) + 1
            line = f"{values.group(1)}{value + adder:.5f}{values.group(3)}"
            transition = None
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--slacks", required=True, help="input slacks with and without the derates")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods, slacks = read_slacks(args.slacks)
    with open(args.model) as handle:
        lines = handle.readlines()

    output = []
    added = {}
    pin = None
    direction = None
    timing = None
    depth = 0
    for line in lines:
        if timing is not None:
            timing.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if direction == "input":
                    timing = adjust_timing(timing, pin, periods, slacks, added)
                output.extend(timing)
                timing = None
            continue
        opened = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if opened:
            pin = opened.group(1)
            direction = None
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and pin:
            direction = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            if direction is None:
                fail(f"{pin}: timing group ahead of the pin's direction")
            timing = [line]
            depth = line.count("{") - line.count("}")
            continue
        output.append(line)
    if timing is not None:
        fail(f"{args.model} ends inside a timing group")
    if "setup" not in added or "hold" not in added:
        fail(f"{args.model} has no input setup or hold arc")

    setup, hold = added["setup"], added["hold"]
    summary = (f"setup up to {setup[0]:.3f} ns ({setup[1]} on {setup[2]}), "
               f"hold up to {hold[0]:.3f} ns ({hold[1]} on {hold[2]})")
    note = [
        f"Generated by scripts/liberty_ocv.py from {os.path.basename(args.model)} and",
        f"{os.path.basename(args.slacks)}, both written by flow/views.tcl; do not edit.",
        "write_timing_model sets the constraints' derates aside, so its setup and hold values",
        "are nominal. Each one here is that value plus the slack that the input loses to the",
        "derates in the same session, timed from a zero input delay on the related clock, so",
        "the checks carry the block's own on-chip variation:",
        f"{summary}.",
        "Delay arcs stay nominal and take the chip's derates.",
    ]
    library = next((index for index, line in enumerate(output) if re.match(r"\s*library\s*\(", line)), None)
    if library is None:
        fail(f"{args.model} has no library group")
    output.insert(library, "/* " + "\n   ".join(note) + " */\n")
    text = "".join(output)
    text, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"\s*;',
                          lambda found: found.group(1) + '"input setup and hold include the block\'s OCV";',
                          text, count=1)
    if not count:
        fail(f"{args.model} has no library comment attribute")

    temporary = args.out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.out)
    print(f"wrote {args.out}: {added['arcs']} setup and hold values of {len(added['pins'])} inputs, {summary}")


if __name__ == "__main__":
    main()
