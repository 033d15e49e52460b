#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the 32% limit."""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavours(path):
    counts = Counter()
    with open(path) as netlist:
        text = netlist.read()
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", text, re.M):
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.netlist:
        counts = flavours(path)
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {path}: no ASAP7 cells found")
            failed += 1
            continue
        share = 100.0 * counts["SL"] / total
        ok = share <= LIMIT_PCT
        mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
        print(f"{'ok  ' if ok else 'FAIL'} {path}: {share:.1f}% SLVT of {total} cells ({mix}), limit {LIMIT_PCT:g}%")
        failed += not ok
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
