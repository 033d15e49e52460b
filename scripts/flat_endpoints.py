#!/usr/bin/env python3
"""Failing endpoints and tributary outputs of the flat timing check, by kind."""

import argparse
import os
import re
import sys
from collections import defaultdict

from flat_rows import read_rows

ENDPOINT_COLUMNS = ["mode", "corner", "check", "slack_ps", "endpoint", "cell",
                    "end_clock", "startpoint", "start_clock"]
TRIBUTARY_COLUMNS = ["mode", "corner", "port", "setup_ps", "hold_ps",
                     "hold_startpoint", "hold_start_clock"]
TRIBUTARY_OUTPUTS = 2056
SUMMARY = re.compile(r"^(ok  |FAIL) (\S+) +(\S+) +(setup|hold) +WNS +(-?[0-9.]+) ps +TNS +(-?[0-9.]+) ps$")


def kind(row):
    """Where an endpoint is: a port, or a level, a cell class and a pin."""
    name = row["endpoint"]
    if row["cell"] == "port":
        return "tributary output" if name.startswith("trib") else "other output"
    level = "lane" if name.startswith("u_lane") else "top"
    cell = "scan cell" if row["cell"].startswith("SDF") else re.sub(r"x\w+_ASAP7.*$", "", row["cell"])
    return f"{level} {cell} {name.rsplit('/', 1)[-1]}"


def read_summary(path):
    """Worst slack of each check in a session's summary."""
    worst = {}
    try:
        with open(path) as handle:
            for line in handle.read().splitlines():
                match = SUMMARY.match(line)
                if not match:
                    return None
                worst[match.group(4)] = float(match.group(5))
    except OSError:
        return None
    return worst if set(worst) == {"setup", "hold"} else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="session folders CORNER/MODE")
    args = parser.parse_args()

    failures = []
    endpoints = [os.path.join(folder, "endpoints.tsv") for folder in args.folders]
    tributaries = [os.path.join(folder, "tributaries.tsv") for folder in args.folders]
    endpoint_rows, unread = read_rows(endpoints, ENDPOINT_COLUMNS, lambda row: float(row["slack_ps"]), allow_empty=True)
    failures += unread
    tributary_rows, unread = read_rows(tributaries, TRIBUTARY_COLUMNS,
                                       lambda row: (float(row["setup_ps"]), float(row["hold_ps"])))
    failures += unread

    sessions = []
    for folder in args.folders:
        corner, mode = os.path.normpath(folder).split(os.sep)[-2:]
        sessions.append((mode, corner))
        summary = read_summary(os.path.join(folder, "summary.txt"))
        if summary is None:
            failures.append(f"cannot read the summary of {mode} at {corner}")
            continue
        for check, wns in summary.items():
            listed = [slack for row, slack in endpoint_rows
                      if (row["mode"], row["corner"], row["check"]) == (mode, corner, check)]
            if wns < 0 and (not listed or abs(min(listed) - wns) > 0.0105):
                failures.append(f"{mode} {corner} {check}: WNS {wns:.2f} ps but the listing's worst is "
                                f"{min(listed) if listed else 'missing'}")
            if wns >= 0 and listed:
                failures.append(f"{mode} {corner} {check}: met, yet {len(listed)} endpoints are listed")

    # Failing endpoints by kind
    groups = defaultdict(list)
    for row, slack in endpoint_rows:
        groups[(row["mode"], row["corner"], row["check"], kind(row))].append(slack)
    print(f"{'mode':6} {'corner':6} {'check':5} {'endpoints':>9} {'worst_ps':>9}  kind")
    for key in sorted(groups):
        slacks = groups[key]
        print(f"{key[0]:6} {key[1]:6} {key[2]:5} {len(slacks):9d} {min(slacks):9.2f}  {key[3]}")

    # Tributary outputs
    print()
    print(f"{'mode':6} {'corner':6} {'outputs':>7} {'short':>6} {'worst_hold_ps':>13} {'worst_setup_ps':>14}")
    by_session = defaultdict(list)
    for row, value in tributary_rows:
        by_session[(row["mode"], row["corner"])].append(value)
    for mode, corner in sessions:
        values = by_session.get((mode, corner), [])
        if len(values) != TRIBUTARY_OUTPUTS:
            failures.append(f"{mode} {corner}: {len(values)} tributary outputs listed, not {TRIBUTARY_OUTPUTS}")
            continue
        short = sum(1 for _, hold in values if hold < 0)
        print(f"{mode:6} {corner:6} {len(values):7d} {short:6d} {min(h for _, h in values):13.2f} "
              f"{min(s for s, _ in values):14.2f}")

    for failure in failures:
        print(f"FAIL flat endpoints: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
