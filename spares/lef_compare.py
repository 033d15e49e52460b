#!/usr/bin/env python3
"""Compares two LEF abstracts of one block: the pins must be equal, and
every other difference is listed."""

import argparse
import difflib
import re
import sys


def fail(text):
    print(f"FAIL LEF compare: {text}")
    sys.exit(1)


def sections(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip() for line in handle]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    pins = {}
    rest = []
    pin = None
    for line in lines:
        start = re.match(r"\s*PIN (\S+)", line)
        if start and pin is None:
            pin = start.group(1)
            pins[pin] = []
        if pin is None:
            rest.append(line)
            continue
        pins[pin].append(line)
        if re.match(rf"\s*END {re.escape(pin)}\s*$", line):
            pin = None
    if pin is not None:
        fail(f"{path}: pin {pin} has no END")
    if not pins:
        fail(f"{path} holds no pin")
    return pins, rest


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

pins_before, rest_before = sections(args.before)
pins_after, rest_after = sections(args.after)
if set(pins_before) != set(pins_after):
    missing = sorted(set(pins_before) ^ set(pins_after))
    fail(f"{len(missing)} pins are in one LEF only, such as {missing[0]}")
changed = sorted(name for name in pins_before if pins_before[name] != pins_after[name])
if changed:
    fail(f"{len(changed)} pins differ in shape or layer, such as {changed[0]}")
print(f"LEF compare: {len(pins_before)} pins equal")
other = [line for line in difflib.unified_diff(rest_before, rest_after, lineterm="", n=0)
         if not line.startswith(("---", "+++", "@@"))]
print(f"LEF compare: {len(other)} other lines differ")
for line in other:
    print(f"  {line}")
