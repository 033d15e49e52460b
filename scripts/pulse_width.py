#!/usr/bin/env python3
"""High and low pulse widths at every lane's lane_clk pin, from flat timing."""

import argparse
import sys
from collections import defaultdict

from flat_rows import read_rows

LIMIT_PS = 444.0
LANE_CLOCK = {"m1600": "dsp_clk_a", "m800": "dsp_clk_b", "shift": "scan_clk"}
LANES = [f"u_lane{lane}" for lane in range(8)]
COLUMNS = ["mode", "corner", "lane", "port", "clock", "period_ps",
           "rise_early_ps", "rise_late_ps", "fall_early_ps", "fall_late_ps", "pin"]


def widths(row):
    """Narrowest high and low pulse of one pin.

    Both edges of a pulse take the same path, so an early rise is paired
    with an early fall and a late rise with a late fall. Pairing an early
    edge with a late one would count the timing derate as distortion.
    """
    period = float(row["period_ps"])
    highs = []
    for side in ("early", "late"):
        rise, fall = float(row[f"rise_{side}_ps"]), float(row[f"fall_{side}_ps"])
        highs.append((fall - rise) % period)
    return min(highs), period - max(highs)


def read(paths):
    """Rows at lane_clk by mode, corner and lane, and the lines that could not be read."""
    found = defaultdict(list)
    rows, failures = read_rows(paths, COLUMNS, widths)
    for row, _ in rows:
        if row["port"] == "lane_clk" and LANE_CLOCK.get(row["mode"]) == row["clock"]:
            found[(row["mode"], row["corner"], row["lane"])].append(row)
    return found, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_pins", nargs="+", help="lane_pins.tsv of each mode and corner from the flat timing")
    parser.add_argument("--mode", dest="modes", action="append", choices=list(LANE_CLOCK),
                        help="a mode to check, every mode if none is given")
    args = parser.parse_args()
    args.modes = args.modes or list(LANE_CLOCK)

    found, failures = read(args.lane_pins)
    corners = sorted({corner for _, corner, _ in found})
    if not corners:
        failures.append("no lane_clk arrivals in " + " ".join(args.lane_pins))
    for corner in corners:
        for mode in args.modes:
            clock = LANE_CLOCK[mode]
            for lane in LANES:
                rows = found.get((mode, corner, lane))
                if not rows:
                    failures.append(f"{mode} {corner} {lane}: no arrival of {clock} behind lane_clk")
                    continue
                high, high_pin = min((widths(row)[0], row["pin"]) for row in rows)
                low, low_pin = min((widths(row)[1], row["pin"]) for row in rows)
                ok = high >= LIMIT_PS and low >= LIMIT_PS
                print(f"{'ok  ' if ok else 'FAIL'} {mode:6s} {corner:5s} {lane}/lane_clk ({clock}): "
                      f"high {high:.2f} ps, low {low:.2f} ps (limit {LIMIT_PS:g}), "
                      f"narrowest at {high_pin if high <= low else low_pin}")
                if not ok:
                    failures.append(f"{mode} {corner} {lane}: pulse {min(high, low):.2f} ps under {LIMIT_PS:g}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"pulse width at lane_clk: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
