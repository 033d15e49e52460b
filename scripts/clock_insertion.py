#!/usr/bin/env python3
"""Clock insertion and skew over the top and its eight lanes, from flat timing."""

import argparse
import sys
from collections import defaultdict

from flat_rows import read_rows

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
LANE_CLOCK = {"m1600": "dsp_clk_a", "m800": "dsp_clk_b"}
INSTANCES = ["top"] + [f"u_lane{lane}" for lane in range(8)]
COLUMNS = ["mode", "corner", "clock", "edge", "early_ps", "late_ps", "cell", "pin"]

# The banks are tapped ahead of the flops on purpose, so they are no sinks
# of the balanced tree.
SKIPPED_CELLS = {"fakeram7_64x256"}

# The clock switch's synchronizers run on the source clocks ahead of the
# switch, outside the lane clock's tree.
SOURCE_SIDE = ("u_clk_switch.",)


def instance(pin):
    head = pin.split("/")[0]
    return head if head in INSTANCES and "/" in pin else "top"


def read(paths):
    """Arrivals by mode, corner and clock, and the lines that could not be read."""
    found = defaultdict(list)
    rows, failures = read_rows(paths, COLUMNS, lambda row: (float(row["early_ps"]), float(row["late_ps"])))
    for row, (early, late) in rows:
        if row["cell"] in SKIPPED_CELLS or row["pin"].startswith(SOURCE_SIDE):
            continue
        found[(row["mode"], row["corner"], row["clock"])].append((instance(row["pin"]), early, late, row["pin"]))
    return found, failures


def check_clock(rows, mode, corner, clock, limit_insertion):
    """Print one clock's figures and return its failures."""
    sinks = rows.get((mode, corner, clock), [])
    failures = []
    if not sinks:
        return [f"{mode} {corner} {clock}: no register has an arrival"]

    by_instance = defaultdict(list)
    for name, early, late, pin in sinks:
        by_instance[name].append((early, late, pin))
    missing = [name for name in INSTANCES if name not in by_instance]
    if missing:
        failures.append(f"{mode} {corner} {clock}: no register of {', '.join(missing)}")

    latest = max(sinks, key=lambda sink: sink[2])
    # Skew compares like with like: the late arrivals among themselves, and
    # the early ones, so that the derate of a common path does not count.
    late_skew = latest[2] - min(sink[2] for sink in sinks)
    early_skew = max(sink[1] for sink in sinks) - min(sink[1] for sink in sinks)
    skew = max(late_skew, early_skew)

    insertion_text = f"insertion {latest[2]:.1f} ps at {latest[3]}"
    if limit_insertion:
        insertion_text += f" (limit {INSERTION_LIMIT_PS:g})"
        if latest[2] > INSERTION_LIMIT_PS:
            failures.append(f"{mode} {corner} {clock}: insertion {latest[2]:.1f} ps over {INSERTION_LIMIT_PS:g}")
    if skew > SKEW_LIMIT_PS:
        failures.append(f"{mode} {corner} {clock}: skew {skew:.1f} ps over {SKEW_LIMIT_PS:g}")
    verdict = "FAIL" if failures else "ok  "
    print(f"{verdict} {mode} {corner} {clock}: {insertion_text}, skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:g}) "
          f"over {len(sinks)} registers")
    for name in INSTANCES:
        if name in by_instance:
            lates = [late for _, late, _ in by_instance[name]]
            print(f"       {name:8s} {len(lates):6d} registers, late arrival {min(lates):8.1f} to {max(lates):8.1f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="arrivals.tsv of each mode and corner from the flat timing")
    parser.add_argument("--mode", dest="modes", action="append", choices=list(LANE_CLOCK),
                        help="a mode to check, every mode if none is given")
    args = parser.parse_args()
    args.modes = args.modes or list(LANE_CLOCK)

    rows, failures = read(args.arrivals)
    corners = sorted({corner for _, corner, _ in rows})
    if not corners:
        failures.append("no arrivals in " + " ".join(args.arrivals))
    for corner in corners:
        for mode in args.modes:
            failures += check_clock(rows, mode, corner, LANE_CLOCK[mode], True)
            for clock in ("fec_clk", "ring_clk"):
                failures += check_clock(rows, mode, corner, clock, False)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock insertion and skew: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
