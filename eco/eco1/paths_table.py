#!/usr/bin/env python3
"""Before-and-after table of the ECO's register paths at each corner."""

import argparse
import csv
import sys


def fail(message):
    print(f"FAIL ECO paths: {message}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["group", "register", "setup_ps", "hold_ps"]:
                fail(f"{path} has the columns {reader.fieldnames}")
            for row in reader:
                values = []
                for key in ("setup_ps", "hold_ps"):
                    text = row[key]
                    if text == "none":
                        values.append(None)
                        continue
                    try:
                        values.append(float(text))
                    except ValueError:
                        fail(f"{path}: unread slack {text!r} of {row['register']}")
                rows[(row["group"], row["register"])] = values
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} holds no path")
    return rows


def worst(rows, group, index):
    values = [v[index] for (g, _), v in rows.items() if g == group and v[index] is not None]
    return min(values) if values else None


def text(value):
    return "none" if value is None else f"{value:+.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "BEFORE", "AFTER"), required=True)
    args = parser.parse_args()

    print("corner  paths                          setup before  setup after  hold before  hold after")
    negative = []
    for name, before_path, after_path in args.corner:
        before, after = read(before_path), read(after_path)
        if set(before) != set(after):
            fail(f"{before_path} and {after_path} list other registers")
        for group, label in (("into", "into the changed registers"), ("from", "out of the select registers")):
            print(f"{name:7} {label:30} {text(worst(before, group, 0)):>12}  {text(worst(after, group, 0)):>11}"
                  f"  {text(worst(before, group, 1)):>11}  {text(worst(after, group, 1)):>10}")
        for key, values in after.items():
            if any(value is None for value in values):
                negative.append(f"{name} {key[0]} {key[1]}: no path")
            elif min(values) < 0:
                negative.append(f"{name} {key[0]} {key[1]}: {text(values[0])} / {text(values[1])} ps")
    if negative:
        for line in negative:
            print(f"  short: {line}")
        fail(f"{len(negative)} paths after the ECO are short or missing")
    print("ECO paths: every path after the ECO meets setup and hold")


if __name__ == "__main__":
    main()
