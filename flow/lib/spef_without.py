#!/usr/bin/env python3
# ============================================================================
# spef_without.py  Copy of a SPEF without the listed nets
# ============================================================================
"""Writes a SPEF without the D_NET sections of the nets named in a file."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        dropped = {line.strip() for line in handle if line.strip()}
    names = {}
    kept = 0
    skipped = 0
    skipping = False
    with open(arguments.spef) as source, open(arguments.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = names.get(net, net) in dropped
                if skipping:
                    skipped += 1
                else:
                    kept += 1
            elif not skipping:
                match = re.match(r"^(\*\d+) (\S+)$", line.rstrip("\n"))
                if match and not kept and not skipped:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef_without: {kept} nets kept, {skipped} left out")
    if skipped == 0 and dropped:
        sys.exit("spef_without: none of the listed nets was found")


if __name__ == "__main__":
    main()
