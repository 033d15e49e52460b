#!/usr/bin/env python3
"""Nets whose wires differ between a start DEF and a final DEF."""

import argparse
import re
import sys


def fail(text):
    print(f"FAIL rerouted nets: {text}")
    sys.exit(1)


def read_nets(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        fail(f"{path} has no NETS section")
    nets = {}
    for statement in match.group(2).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"- (\S+)", statement)
        if not head:
            fail(f"{path}: cannot read the net statement {statement[:60]!r}")
        pins, _, wires = statement.partition("+ ROUTED")
        nets[head.group(1)] = (" ".join(pins.split()), " ".join(wires.split()))
    if len(nets) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} nets and holds {len(nets)}")
    return nets


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--label", required=True)
parser.add_argument("--prefix", default="spare_", help="name prefix of the nets that the stage adds")
parser.add_argument("start")
parser.add_argument("final")
args = parser.parse_args()

start = read_nets(args.start)
final = read_nets(args.final)
added = sorted(name for name in final if name not in start)
removed = sorted(name for name in start if name not in final)
strange = [name for name in added if not name.startswith(args.prefix)]
if removed:
    fail(f"{args.label}: {len(removed)} nets of the start are gone, such as {removed[0]}")
if strange:
    fail(f"{args.label}: {len(strange)} new nets lack the prefix {args.prefix}, such as {strange[0]}")
repinned = sorted(name for name in start if start[name][0] != final[name][0])
rerouted = sorted(name for name in start if start[name][1] != final[name][1])
print(f"{args.label}: {len(added)} new nets, {len(rerouted)} nets of the start rerouted, "
      f"{len(repinned)} with other pins")
for name in rerouted[:20]:
    print(f"  rerouted {name}")
if repinned:
    fail(f"{args.label}: {len(repinned)} nets of the start changed their pins, such as {repinned[0]}")
