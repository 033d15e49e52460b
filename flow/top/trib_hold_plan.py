#!/usr/bin/env python3
"""Hold cells for the tributary outputs, sized from flat timing at FF."""

import argparse
import csv
import gzip
import itertools
import re
import sys

# The delay cells, all of the kit's regular and low threshold flavours.
CELLS = [f"HB{size}xp67_ASAP7_75t_{flavour}" for flavour in "RL" for size in (1, 2, 3, 4)]

# Wire loads, fF: each cell drives the next one, or the output's inverter,
# over a short wire; the wire from the register to the inverter stays (7 um
# at the median on release 1.1).
WIRE_LOAD = 0.3
FEEDER_WIRE_LOAD = 1.0
# Input slew at each corner, ps
SLEW = {"fast": 10.0, "slow": 20.0}
# The constraints' derates: early for hold at FF, late for setup at SS.
DERATE = {"fast": 0.95, "slow": 1.05}
LONGEST_CHAIN = 3


class Library:
    """The cells of one corner's Liberty files, read as text."""

    def __init__(self, paths, corner):
        self.corner = corner
        self.texts = []
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.texts.append(handle.read())
        self.bodies = {}

    def body(self, name):
        if name not in self.bodies:
            for text in self.texts:
                found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
                if found:
                    self.bodies[name] = braced(text, found.end() - 1)
                    break
            else:
                sys.exit(f"trib_hold_plan: {name} is in none of the {self.corner} libraries")
        return self.bodies[name]

    def capacitance(self, name):
        found = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{", self.body(name))
        if not found:
            sys.exit(f"trib_hold_plan: {name} has no pin A")
        pin = braced(self.body(name), found.end() - 1)
        return float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin).group(1))

    def delay(self, name, load):
        """The faster edge at FF and the slower at SS, derated, ps."""
        edges = [lookup(table(self.body(name), kind), SLEW[self.corner], load) for kind in ("cell_rise", "cell_fall")]
        return (min if self.corner == "fast" else max)(edges) * DERATE[self.corner]

    def chain(self, cells, inverter, feeder):
        """Delay that a chain adds ahead of the inverter. The cell that fed
        the inverter then drives the first cell of the chain instead, and
        loses the difference of their input loads."""
        loads = [self.capacitance(cell) for cell in cells[1:]] + [self.capacitance(inverter)]
        added = sum(self.delay(cell, load + WIRE_LOAD) for cell, load in zip(cells, loads))
        lost = (self.delay(feeder, FEEDER_WIRE_LOAD + self.capacitance(inverter))
                - self.delay(feeder, FEEDER_WIRE_LOAD + self.capacitance(cells[0])))
        return added - lost


def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unclosed group in Liberty")


def table(body, kind):
    found = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;"
                      r"\s*index_2\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\(([^;]+)\)\s*;", body)
    if not found:
        raise ValueError(f"no {kind} table")
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
    return slews, loads, rows


def linear(x, xs, ys):
    for index in range(len(xs) - 1):
        if x <= xs[index + 1] or index == len(xs) - 2:
            share = (x - xs[index]) / (xs[index + 1] - xs[index])
            return ys[index] + share * (ys[index + 1] - ys[index])
    return ys[0]


def lookup(lut, slew, load):
    slews, loads, rows = lut
    return linear(slew, slews, [linear(load, loads, row) for row in rows])


def read_slacks(path, column):
    """{port: (slack, inverter, feeder)} from a slack file of the timing sessions."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or column not in rows[0]:
        sys.exit(f"trib_hold_plan: {path} has no {column} column")
    return {row["port"]: (float(row[column]), row["driver"], row["feeder"]) for row in rows}


def plan(args):
    fast = Library(args.fast_libs.split(), "fast")
    slow = Library(args.slow_libs.split(), "slow")
    holds = [read_slacks(path, "hold_ps") for path in args.hold]
    setups = [read_slacks(path, "setup_ps") for path in args.setup]
    ports = sorted(holds[0])
    for slacks in holds + setups:
        if sorted(slacks) != ports:
            sys.exit("trib_hold_plan: the slack files list different outputs")
    shapes = [cells for length in range(1, LONGEST_CHAIN + 1)
              for cells in itertools.combinations_with_replacement(CELLS, length)]

    # The fewest cells that cover the shortfall, and of those the chain with
    # the least delay at SS, which the output's setup pays
    options = {}
    rows = []
    for port in ports:
        hold = min(slacks[port][0] for slacks in holds)
        setup = min(slacks[port][0] for slacks in setups)
        ends = holds[0][port][1:]
        if ends not in options:
            options[ends] = [(cells, fast.chain(cells, *ends), slow.chain(cells, *ends)) for cells in shapes]
        short = args.margin - hold
        cells, gain, cost = (), 0.0, 0.0
        if short > 0:
            fitting = [option for option in options[ends] if option[1] >= short]
            if not fitting:
                sys.exit(f"trib_hold_plan: {port} is {short:.1f} ps short, more than {LONGEST_CHAIN} cells give")
            cells, gain, cost = min(fitting, key=lambda option: (len(option[0]), option[2]))
        rows.append((port, hold, setup, short, cells, gain, cost))

    with open(args.plan, "w") as handle:
        handle.write("port\thold_ps\tsetup_ss_ps\tshort_ps\tdelay_ff_ps\tdelay_ss_ps\tsetup_after_ps\tcells\n")
        for port, hold, setup, short, cells, gain, cost in rows:
            handle.write(f"{port}\t{hold:.2f}\t{setup:.2f}\t{max(short, 0.0):.2f}\t{gain:.1f}\t{cost:.1f}\t"
                         f"{setup - cost:.1f}\t{' '.join(cells)}\n")
    with open(args.commands, "w") as handle:
        for port, _, _, _, cells, _, _ in rows:
            if cells:
                handle.write(f"trib_hold_chain {{{port}}} {' '.join(cells)}\n")

    counts = {}
    for row in rows:
        for cell in row[4]:
            counts[cell] = counts.get(cell, 0) + 1
    area = sum(count * float(re.search(r"\barea\s*:\s*([\d.]+)", fast.body(cell)).group(1))
               for cell, count in counts.items())
    short = [row for row in rows if row[4]]
    print(f"Tributary hold plan: {len(short)} of {len(rows)} outputs short of {args.margin:g} ps, "
          f"worst {min(row[1] for row in rows):.1f} ps; {sum(counts.values())} cells, {area:.1f} um2")
    for cell in CELLS:
        print(f"Tributary hold plan: {counts.get(cell, 0):5d} {cell}")
    worst = min(rows, key=lambda row: row[2] - row[6])
    print(f"Tributary hold plan: setup at SS {min(row[2] for row in rows):.1f} ps before, "
          f"about {worst[2] - worst[6]:.1f} ps after ({worst[0]})")


def compare(args):
    """Worst slack and the outputs below zero, before and after the ECO."""
    print(f"{'check':16s} {'worst before':>14s} {'worst after':>14s} {'missed before':>14s} {'missed after':>13s}")
    for label, column, before, after in zip(("hold FF m1600", "hold FF m800", "setup SS m1600", "setup SS m800"),
                                            ("hold_ps", "hold_ps", "setup_ps", "setup_ps"), args.before, args.after):
        first = {port: value[0] for port, value in read_slacks(before, column).items()}
        second = {port: value[0] for port, value in read_slacks(after, column).items()}
        if sorted(first) != sorted(second):
            sys.exit("trib_hold_plan: the slack files list different outputs")
        low = min(second, key=second.get)
        print(f"{label:16s} {min(first.values()):11.1f} ps {second[low]:11.1f} ps "
              f"{sum(value < 0 for value in first.values()):14d} {sum(value < 0 for value in second.values()):13d}   {low}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    planning = commands.add_parser("plan")
    planning.add_argument("--hold", nargs="+", required=True, help="hold slack files at FF, one a mode")
    planning.add_argument("--setup", nargs="+", required=True, help="setup slack files at SS, one a mode")
    planning.add_argument("--fast-libs", required=True)
    planning.add_argument("--slow-libs", required=True)
    planning.add_argument("--margin", type=float, required=True, help="hold slack that every output must reach, ps")
    planning.add_argument("--plan", required=True, help="the plan as a table")
    planning.add_argument("--commands", required=True, help="the plan as commands for the ECO")
    comparing = commands.add_parser("compare")
    comparing.add_argument("--before", nargs=4, required=True, help="hold m1600, hold m800, setup m1600, setup m800")
    comparing.add_argument("--after", nargs=4, required=True)
    args = parser.parse_args()
    {"plan": plan, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
