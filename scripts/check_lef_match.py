#!/usr/bin/env python3
"""Compare a release's abstract with an earlier one: size, class, site of origin, every pin with
its direction, use, layers and shapes, in the same order, and the obstructions.

python3 scripts/check_lef_match.py --reference tests/cases/lef_1_3/pic_top.lef --lef build/views/pic_top.lef
"""
import argparse
import re
import sys


def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"LEF MATCH FAIL: {error}")
    macro = None
    facts = {}
    pins = []
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                sys.exit(f"LEF MATCH FAIL: {path}:{number}: a second MACRO")
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] in ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and pin is None and not in_obs:
            facts[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = {"name": words[1], "facts": {}, "shapes": []}
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "END" and len(words) == 1:
            in_obs = False
            layer = None
        elif words[0] == "END" and pin is not None and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
        elif words[0] == "END" and words[1] == macro:
            break
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shape = (layer, words[0], tuple(round(float(value), 4) for value in words[1:]))
            if pin is not None:
                pin["shapes"].append(shape)
            elif in_obs:
                obstructions.append(shape)
            else:
                sys.exit(f"LEF MATCH FAIL: {path}:{number}: shape outside a pin or OBS")
        elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin["facts"][words[0]] = " ".join(words[1:])
        elif words[0] in ("PORT", "END"):
            continue
        else:
            sys.exit(f"LEF MATCH FAIL: {path}:{number}: unparsed line: {line}")
    if macro is None or not pins:
        sys.exit(f"LEF MATCH FAIL: {path}: no macro or no pins")
    return macro, facts, pins, obstructions


parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

reference = parse(arguments.reference)
current = parse(arguments.lef)
differences = []
if reference[0] != current[0]:
    differences.append(f"macro {current[0]} against {reference[0]}")
for key in sorted(set(reference[1]) | set(current[1])):
    if reference[1].get(key) != current[1].get(key):
        differences.append(f"{key} {current[1].get(key)} against {reference[1].get(key)}")
names = [pin["name"] for pin in reference[2]]
current_names = [pin["name"] for pin in current[2]]
if names != current_names:
    differences.append("pin order or names differ: "
                       f"missing {sorted(set(names) - set(current_names))[:5]}, "
                       f"new {sorted(set(current_names) - set(names))[:5]}")
for old, new in zip(reference[2], current[2]):
    if old != new:
        differences.append(f"pin {new['name']}: {new['facts']} {new['shapes']} against {old['facts']} {old['shapes']}")
if reference[3] != current[3]:
    differences.append(f"obstructions differ: {len(current[3])} shapes against {len(reference[3])}")

print(f"reference {arguments.reference}: {len(reference[2])} pins, size {reference[1].get('SIZE')}")
print(f"compared  {arguments.lef}: {len(current[2])} pins, size {current[1].get('SIZE')}")
for difference in differences[:20]:
    print(f"  {difference}")
if differences:
    print(f"LEF MATCH FAIL: {len(differences)} differences")
    sys.exit(1)
print("LEF MATCH PASS: outline, pins with their shapes and order, and obstructions equal")
