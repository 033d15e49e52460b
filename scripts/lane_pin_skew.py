#!/usr/bin/env python3
"""Skew between each lane's three clock pins in shift, from flat timing."""

import argparse
import re
import sys
from collections import defaultdict

from flat_rows import read_rows

COLUMNS = ["mode", "corner", "lane", "port", "clock", "period_ps",
           "rise_early_ps", "rise_late_ps", "fall_early_ps", "fall_late_ps", "pin"]
PORTS = ["lane_clk", "fec_clk", "ring_clk"]
LANES = [f"u_lane{lane}" for lane in range(8)]
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -hold ([0-9.]+) (?:-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]|\[all_clocks\])$")


def read_budgets(path):
    """The lane's hold uncertainty of each ordered pair of clocks, and its own."""
    budgets = {}
    base = None
    with open(path) as handle:
        for line in handle:
            match = UNCERTAINTY.match(line.strip())
            if match and match.group(2):
                budgets[(match.group(2), match.group(3))] = float(match.group(1))
            elif match:
                base = float(match.group(1))
    return base, budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", required=True, help="the lane's shift constraints")
    parser.add_argument("files", nargs="+", help="lane_pins.tsv of the shift sessions")
    args = parser.parse_args()
    try:
        base, budgets = read_budgets(args.budgets)
    except OSError as error:
        print(f"FAIL lane pin skew: cannot read {args.budgets}: {error.strerror}")
        return 1

    rows, failures = read_rows(args.files, COLUMNS,
                               lambda row: (float(row["rise_early_ps"]), float(row["rise_late_ps"])))
    early = defaultdict(lambda: float("inf"))
    late = defaultdict(lambda: float("-inf"))
    corners = []
    for row, (rise_early, rise_late) in rows:
        if row["mode"] != "shift" or row["clock"] != "scan_clk":
            continue
        key = (row["corner"], row["lane"], row["port"])
        early[key] = min(early[key], rise_early)
        late[key] = max(late[key], rise_late)
        if row["corner"] not in corners:
            corners.append(row["corner"])
    if not corners:
        failures.append("no shift arrival at a lane pin")

    # A capture pin's latest arrival less a launch pin's earliest, which is
    # what hold between the two clocks must cover
    pairs = [(launch, capture) for launch in PORTS for capture in PORTS if launch != capture]
    print(f"{'corner':7}{'lane':9}" + "".join(f"{launch[:4] + '>' + capture[:4]:>11}" for launch, capture in pairs))
    for corner in corners:
        worst = defaultdict(float)
        for lane in LANES:
            values = []
            for launch, capture in pairs:
                if (corner, lane, launch) not in early or (corner, lane, capture) not in late:
                    failures.append(f"{corner} {lane}: no shift arrival at {launch} or {capture}")
                    values.append(float("nan"))
                    continue
                value = late[(corner, lane, capture)] - early[(corner, lane, launch)]
                worst[(launch, capture)] = max(worst[(launch, capture)], value)
                values.append(value)
            print(f"{corner:7}{lane:9}" + "".join(f"{value:11.1f}" for value in values))
        print(f"{corner:7}{'worst':9}" + "".join(f"{worst[pair]:11.1f}" for pair in pairs))

        # The lane times each pair with its own hold uncertainty, which must
        # cover this skew and the uncertainty of the clocks themselves.
        for pair in pairs:
            if pair not in budgets or base is None:
                failures.append(f"{args.budgets} gives no hold uncertainty from {pair[0]} to {pair[1]}")
            elif worst[pair] + base > budgets[pair]:
                failures.append(f"{corner}: {pair[0]} to {pair[1]} needs {worst[pair] + base:.1f} ps, "
                                f"the lane allows {budgets[pair]:g}")

    for failure in failures:
        print(f"FAIL lane pin skew: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
