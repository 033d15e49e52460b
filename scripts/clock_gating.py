#!/usr/bin/env python3
"""Setup and hold of the clock switch's enables at its two gates, from the gating sessions."""

import argparse
import sys

from flat_rows import read_rows

GATES = ["u_gate_a", "u_gate_b"]
CHECKS = ["setup", "hold"]
COLUMNS = ["gate", "corner", "check", "slack_ps", "startpoint", "clock"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="gating.tsv of each corner")
    parser.add_argument("--corner", dest="corners", action="append",
                        help="a corner that must be there, slow and fast if none is given")
    parser.add_argument("--table", help="where to write the table of slacks")
    args = parser.parse_args()
    corners = args.corners or ["slow", "fast"]

    rows, failures = read_rows(args.tables, COLUMNS, lambda row: float(row["slack_ps"]))
    slacks = {}
    for row, slack in rows:
        key = (row["gate"], row["corner"], row["check"])
        if key in slacks:
            failures.append(f"{' '.join(key)} is listed twice")
        slacks[key] = slack

    lines = [f"{'gate':10s} {'corner':6s} {'setup_ps':>9s} {'hold_ps':>9s}"]
    for gate in GATES:
        for corner in corners:
            cells = []
            for check in CHECKS:
                slack = slacks.get((gate, corner, check))
                if slack is None:
                    failures.append(f"no {check} slack of {gate} at {corner}")
                    cells.append(f"{'-':>9s}")
                    continue
                if slack < 0:
                    failures.append(f"{gate} {corner} {check} slack {slack:.2f} ps")
                cells.append(f"{slack:+9.2f}")
            lines.append(f"{gate:10s} {corner:6s} {' '.join(cells)}")
    extra = sorted(set(slacks) - {(g, c, k) for g in GATES for c in corners for k in CHECKS})
    failures.extend(f"{' '.join(key)} is not a check of this table" for key in extra)

    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL clock gating: {failure}")
    count = len(GATES) * len(corners) * len(CHECKS)
    if failures:
        print(f"FAIL clock gating: {len(failures)} failures over {count} checks")
        return 1
    worst = min(slacks.values())
    print(f"PASS clock gating: {count} checks, worst slack {worst:+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
