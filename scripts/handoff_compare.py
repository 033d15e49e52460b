#!/usr/bin/env python3
"""Compares the port slacks of a level's resolved constraints with those of
its committed ones, port by port."""

import argparse
import json
import math
import sys

KINDS = ("input", "output", "clock", "constant", "unconnected")


def fail(text):
    print(f"FAIL hand-off check: {text}")
    sys.exit(1)


def slack(text, path, number):
    if text == "INF":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        fail(f"cannot read line {number} of {path}")
    if not math.isfinite(value):
        fail(f"cannot read line {number} of {path}")
    return value


def read_slacks(path):
    """Returns {port: (kind, setup, hold)} from a session's table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    ports = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in KINDS or fields[0] in ports:
            fail(f"cannot read line {number} of {path}")
        ports[fields[0]] = (fields[1], slack(fields[2], path, number), slack(fields[3], path, number))
    if not ports:
        fail(f"{path} holds no ports")
    return ports


def worst(ports, kind, side):
    values = [entry[side] for entry in ports.values() if entry[0] == kind]
    return min(values, default=math.inf)


def show(value):
    return "untimed" if value == math.inf else f"{value:.2f}"


def signoff_figures(path, mode, corner):
    """Worst output setup and hold of the sign-off's report, in ps, where it
    has them."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError):
        return None
    names = {item["name"]: item["text"] for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    figures = []
    for check in ("output_setup", "output_hold"):
        text = names.get(f"{check}/{mode}/{corner}")
        if text is None:
            return None
        try:
            figures.append(float(text.split()[0]) * 1000)
        except ValueError:
            return None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="level, mode and corner, for the report")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--signoff", help="the sign-off's report.json, whose output slacks are shown beside")
    parser.add_argument("--signoff-scene", nargs=2, metavar=("MODE", "CORNER"),
                        help="the sign-off's names of the mode and corner (such as m1600 SS)")
    parser.add_argument("reference", help="slacks with the committed constraints")
    parser.add_argument("resolved", help="slacks with the resolved constraints")
    arguments = parser.parse_args()

    reference = read_slacks(arguments.reference)
    resolved = read_slacks(arguments.resolved)
    if set(reference) != set(resolved):
        missing = sorted(set(reference) ^ set(resolved))
        fail(f"{arguments.label}: the two sessions have different ports, such as {missing[0]}")

    misses = []
    largest = (0.0, None)
    for port in sorted(reference):
        kind, *expected = reference[port]
        if resolved[port][0] != kind:
            fail(f"{arguments.label}: {port} is {kind} in one session and {resolved[port][0]} in the other")
        if kind in ("clock", "constant", "unconnected"):
            continue
        for name, want, got in zip(("setup", "hold"), expected, resolved[port][1:]):
            if want == math.inf or got == math.inf:
                if want != got:
                    misses.append(f"{port} {name} {show(got)} against {show(want)}")
                continue
            difference = abs(got - want)
            if difference > largest[0]:
                largest = (difference, f"{port} {name}")
            if difference > arguments.tolerance:
                misses.append(f"{port} {name} {got:.2f} ps against {want:.2f} ps")

    figures = []
    for kind in ("input", "output"):
        for side, name in ((1, "setup"), (2, "hold")):
            figures.append(f"{kind}s {name} {show(worst(resolved, kind, side))}")
    where = f" ({largest[1]})" if largest[1] else ""
    result = "FAIL" if misses else "ok  "
    print(f"{result} {arguments.label}: {', '.join(figures)} ps; "
          f"largest difference {largest[0]:.3f} ps{where}, tolerance {arguments.tolerance:g} ps")
    for miss in misses[:10]:
        print(f"FAIL {arguments.label}: {miss}")
    if len(misses) > 10:
        print(f"FAIL {arguments.label}: and {len(misses) - 10} more")

    if arguments.signoff:
        scene = arguments.signoff_scene or ("", "")
        signoff = signoff_figures(arguments.signoff, *scene)
        if signoff is None:
            print(f"note {arguments.label}: no output slacks of {' '.join(scene)} in {arguments.signoff}")
        else:
            print(f"note {arguments.label}: the sign-off's outputs setup {signoff[0]:.2f}, hold {signoff[1]:.2f} ps; "
                  f"here {show(worst(reference, 'output', 1))}, {show(worst(reference, 'output', 2))} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
