#!/usr/bin/env python3
"""A SPEF file without the nets named in a list."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("nets", help="one net name a line, as the database gives it")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {plain(line.strip()) for line in handle if line.strip()}
    indices = set()
    skipping = False
    count = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            entry = re.match(r"\*(\d+) (\S+)$", line)
            if entry and plain(entry.group(2)) in dropped:
                indices.add("*" + entry.group(1))
            if line.startswith("*D_NET "):
                name = line.split()[1]
                skipping = name in indices or plain(name) in dropped
                count += skipping
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"{args.output}: {count} of {len(dropped)} nets left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
