#!/usr/bin/env python3
"""Clock arrivals at the flops of the top and its lanes, as an RST table."""

import argparse
import sys
from collections import defaultdict

from clock_insertion import INSTANCES, read

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["m1600", "m800", "shift"]

# Each clock pin is reported in the mode in which it clocks the block.
ROWS = [
    ("dsp_clk_a", "m1600"),
    ("dsp_clk_b", "m800"),
    ("fec_clk", "m1600"),
    ("ring_clk", "m1600"),
    ("scan_clk", "shift"),
]


def figures(sinks):
    """Earliest, mean and latest arrival and the skew of one clock (ps)."""
    earliest = min(early for _, early, _, _ in sinks)
    latest = max(late for _, _, late, _ in sinks)
    mean = sum((early + late) / 2 for _, early, late, _ in sinks) / len(sinks)

    # Skew as the clock check counts it: late against late and early
    # against early, so that the derate of the common path stays out.
    late_skew = latest - min(late for _, _, late, _ in sinks)
    early_skew = max(early for _, early, _, _ in sinks) - earliest
    return earliest, mean, latest, max(late_skew, early_skew)


def table(lines):
    header = ["Clock", "Mode", "Corner", "Registers", "Earliest (ps)", "Mean (ps)", "Latest (ps)", "Skew (ps)"]
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + lines:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="arrivals.tsv of every mode and corner from the flat timing")
    args = parser.parse_args()

    rows, failures = read(args.arrivals)
    failures = [f"clock table: {failure}" for failure in failures]

    seen = {(mode, corner) for mode, corner, _ in rows}
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in seen:
                failures.append(f"clock table: no arrivals in {mode} at {corner}")

    lines = []
    for clock, mode in ROWS:
        for corner, label in CORNERS.items():
            if (mode, corner) not in seen:
                continue
            sinks = rows.get((mode, corner, clock), [])
            if not sinks:
                failures.append(f"clock table: no register of {clock} in {mode} at {corner}")
                continue
            present = {name for name, _, _, _ in sinks}
            missing = [name for name in INSTANCES if name not in present]
            if missing:
                failures.append(f"clock table: no register of {clock} in {mode} at {corner} "
                                f"in {', '.join(missing)}")
                continue
            earliest, mean, latest, skew = figures(sinks)
            lines.append([f"``{clock}``", mode, label, f"{len(sinks):,}",
                          f"{earliest:.1f}", f"{mean:.1f}", f"{latest:.1f}", f"{skew:.1f}"])

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(table(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
