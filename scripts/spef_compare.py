#!/usr/bin/env python3
"""Checks that a hand-off SPEF equals the sign-off's extraction of the same
layout and corner, line by line, apart from the date in the header."""

import argparse
import itertools
import sys


def fail(text):
    print(f"FAIL hand-off SPEF: {text}")
    sys.exit(1)


def lines(path):
    """The file's lines without the date, numbered as in the file."""
    try:
        with open(path) as spef:
            for number, line in enumerate(spef, 1):
                if not line.startswith("*DATE "):
                    yield number, line.rstrip("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="level and corner, for the report")
    parser.add_argument("handoff", help="the hand-off's SPEF")
    parser.add_argument("signoff", help="the sign-off's SPEF of the corner")
    arguments = parser.parse_args()

    nets = 0
    for ours, theirs in itertools.zip_longest(lines(arguments.handoff), lines(arguments.signoff)):
        if ours is None or theirs is None:
            shorter = arguments.handoff if ours is None else arguments.signoff
            fail(f"{arguments.label}: {shorter} ends first")
        if ours[1] != theirs[1]:
            fail(f"{arguments.label}: line {ours[0]} of {arguments.handoff} differs from "
                 f"line {theirs[0]} of {arguments.signoff}: '{ours[1]}' against '{theirs[1]}'")
        nets += ours[1].startswith("*D_NET ")
    if not nets:
        fail(f"{arguments.label}: {arguments.handoff} holds no net")
    print(f"ok   {arguments.label}: the SPEF equals {arguments.signoff} apart from its date, {nets} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
