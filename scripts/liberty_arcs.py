#!/usr/bin/env python3
"""Timing arcs of a block's Liberty view, counted by related clock."""

import argparse
import re
import sys
from collections import Counter, defaultdict

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')



def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_arcs(path):
    """Returns the clock pins and a counter of (related pin, timing type)
    over the arcs of the file's one cell. An arc's early times stand in a
    second timing group of the same pin, related pin and type, which is
    counted once."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    stack = []
    clocks = set()
    arcs = set()
    cells = 0
    timing = None
    for number, line in enumerate(lines, 1):
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell":
                cells += 1
            if kind == "timing":
                timing = {}
            continue
        if line.strip().startswith("}"):
            if not stack:
                fail(f"{path}: line {number} closes a group that was never opened")
            kind, name = stack.pop()
            if kind == "timing":
                pin = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                related = timing.get("related_pin", pin)
                arcs.add((pin, related, timing.get("timing_type", "combinational")))
                timing = None
            continue
        attribute = ATTRIBUTE.match(line)
        if not attribute or not stack:
            continue
        key, value = attribute.groups()
        if timing is not None and stack[-1][0] == "timing":
            timing[key] = value
        elif key == "clock" and value == "true" and stack[-1][0] == "pin":
            clocks.add(stack[-1][1])
    if stack:
        fail(f"{path}: the file ends inside the group {stack[-1][0]}")
    if cells != 1:
        fail(f"{path}: {cells} cells, not one")
    return clocks, Counter((related, timing_type) for pin, related, timing_type in arcs)


def kind_of(timing_type):
    if timing_type.startswith("setup") or timing_type.startswith("recovery"):
        return "setup"
    if timing_type.startswith("hold") or timing_type.startswith("removal"):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge"):
        return "edge"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--require", action="append", default=[], metavar="CLOCK",
                        help="fail unless a data pin has arcs from this clock")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.files:
        clocks, arcs = read_arcs(path)
        by_clock = defaultdict(Counter)
        combinational = 0
        for (related, timing_type), count in arcs.items():
            if related in clocks:
                kind = kind_of(timing_type)
                if kind:
                    by_clock[related][kind] += count
            elif timing_type == "combinational":
                combinational += count
        words = []
        for clock in sorted(by_clock):
            counts = by_clock[clock]
            words.append(f"{clock} {sum(counts.values())} (setup {counts['setup']}, hold {counts['hold']}, "
                         f"clock to output {counts['edge']})")
        words.append(f"combinational {combinational}")
        print(f"{path}: " + ", ".join(words))
        for clock in arguments.require:
            if not sum(by_clock[clock].values()):
                print(f"FAIL {path}: no arcs from {clock}")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
