#!/usr/bin/env python3
"""Spare cells of a routed level: ties, open outputs, dont_touch and clocks."""

import argparse
import re
import sys

SPARE_COLUMNS = ["cell", "master", "x_um", "y_um", "dont_touch", "pin", "direction", "net",
                 "driver", "driver_master", "loads", "net_dont_touch"]
CLOCK_COLUMNS = ["cell", "master", "clock_sink"]
FLOP_FUNCTIONS = {"sdfh", "dffasrhqn", "dffhqn", "dfflqn"}
TIE_NAME = re.compile(r"^spare_c(\d+)_tie(lo|hi)\d+$")
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_\d+$")
TIE_MASTER = re.compile(r"^TIE(LO|HI)x1_ASAP7_75t_")


class InputError(Exception):
    pass


def read_table(path, columns, convert=None):
    """Rows of a TSV file as dicts; lines starting with # are comments."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    header = None
    rows = []
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            missing = [column for column in columns if column not in fields]
            if missing:
                raise InputError(f"{path} lacks the columns {' '.join(missing)}")
            header = fields
            continue
        if len(fields) != len(header):
            raise InputError(f"cannot read line {number} of {path}: {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        try:
            if convert:
                convert(row)
        except ValueError as error:
            raise InputError(f"cannot read line {number} of {path}: {error}")
        rows.append(row)
    if header is None:
        raise InputError(f"{path} has no header")
    return rows


def flag(text):
    if text not in ("0", "1"):
        raise ValueError(f"{text!r} is no flag")
    return text == "1"


def convert_spare(row):
    row["x_um"] = float(row["x_um"])
    row["y_um"] = float(row["y_um"])
    row["dont_touch"] = flag(row["dont_touch"])
    row["loads"] = int(row["loads"])
    row["net_dont_touch"] = flag(row["net_dont_touch"]) if row["net"] else None
    if row["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
        raise ValueError(f"{row['direction']!r} is no direction")
    tie = TIE_NAME.match(row["cell"])
    spare = SPARE_NAME.match(row["cell"])
    if tie:
        row["cluster"], row["function"] = tie.group(1), "tie" + tie.group(2)
    elif spare:
        row["cluster"], row["function"] = spare.group(1), spare.group(2)
    else:
        raise ValueError(f"{row['cell']} is no spare or tie name")
    row["tie"] = bool(tie)


def convert_clock(row):
    row["clock_sink"] = flag(row["clock_sink"])


def first(items, count=3):
    text = ", ".join(items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="level name for the messages")
    parser.add_argument("--spares", required=True, help="spares.tsv of the dump")
    parser.add_argument("--clock-sinks", required=True, help="clock_sinks.tsv of the dump")
    args = parser.parse_args()
    try:
        rows = read_table(args.spares, SPARE_COLUMNS, convert_spare)
        clocks = read_table(args.clock_sinks, CLOCK_COLUMNS, convert_clock)
    except InputError as error:
        print(f"FAIL spare check: {args.label}: {error}")
        return 1

    spares = {}
    ties = {}
    for row in rows:
        (ties if row["tie"] else spares)[row["cell"]] = row
    tie_nets = {row["net"]: row for row in rows if row["tie"] and row["direction"] == "OUTPUT" and row["net"]}
    failures = []

    # Inputs on their own cluster's ties
    loose = []
    for row in rows:
        if row["tie"] or row["direction"] == "OUTPUT":
            continue
        tie = TIE_NAME.match(row["driver"])
        if not row["net"]:
            loose.append(f"{row['cell']}/{row['pin']} unconnected")
        elif not tie or not TIE_MASTER.match(row["driver_master"]) or tie.group(1) != row["cluster"]:
            loose.append(f"{row['cell']}/{row['pin']} on {row['net']} from {row['driver'] or 'no driver'}")
    if loose:
        failures.append(f"{len(loose)} spare inputs not tied in their cluster: {first(loose)}")

    # Outputs without loads
    loaded = [f"{row['cell']}/{row['pin']} drives {row['loads']} pins on {row['net']}"
              for row in rows if not row["tie"] and row["direction"] == "OUTPUT" and row["loads"] > 0]
    if loaded:
        failures.append(f"{len(loaded)} spare outputs have loads: {first(loaded)}")

    # dont_touch on cells and tie nets
    touchable = sorted({row["cell"] for row in rows if not row["dont_touch"]})
    touchable += sorted(net for net, row in tie_nets.items() if not row["net_dont_touch"])
    if touchable:
        failures.append(f"{len(touchable)} spare cells or tie nets not dont_touch: {first(touchable)}")

    # Spare registers off every clock
    timed = {row["cell"]: row for row in clocks}
    untimed = sorted(name for name, row in spares.items() if row["function"] in FLOP_FUNCTIONS and name not in timed)
    if untimed:
        failures.append(f"{len(untimed)} spare registers not found as registers by the timer: {first(untimed)}")
    clocked = sorted(name for name, row in timed.items() if row["clock_sink"])
    if clocked:
        failures.append(f"{len(clocked)} spare registers are clock sinks: {first(clocked)}")

    if not spares:
        failures.append("no spare cell")

    if failures:
        for failure in failures:
            print(f"FAIL spare check: {args.label}: {failure}")
        return 1
    clusters = len({row["cluster"] for row in spares.values()})
    registers = sum(1 for row in spares.values() if row["function"] in FLOP_FUNCTIONS)
    print(f"PASS spare check: {args.label}: {len(spares)} spares in {clusters} clusters, {registers} of them "
          f"registers off every clock, {len(ties)} tie cells on {len(tie_nets)} tie nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
