#!/usr/bin/env python3
"""Delay buffers of the scan clock's branches and of the top's lane-clock tap, planned on the routed wires."""

import argparse
import csv
import itertools
import sys
from collections import defaultdict

ROOTS = ("lane", "fec", "ring")
MUXES = {"lane": "u_lane_clk_mux", "fec": "u_fec_clk_mux", "ring": "u_ring_clk_mux"}
PORTS = {"lane": "lane_clk", "fec": "fec_clk", "ring": "ring_clk"}
CORNERS = ("slow", "fast")

# The tree step meets the top's registers to the lanes' flops within 12 ps
# at the slow corner, and so do we where the insertion allows it.
TOP_TOLERANCE_PS = 12.0

# Changes beyond these would mean that the layout, not the branches, is off.
MOST_ADDED = 8
MOST_TOP_ADDED = 4


def fail(text):
    print(f"FAIL clock match plan: {text}")
    sys.exit(1)


def read(path):
    table = {"group": {}, "pin": {}, "cell": {}, "setup": {}, "hold": {}}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                kind = row["kind"]
                if kind == "group":
                    table["group"][(row["root"], row["group"])] = (
                        int(row["count"]), float(row["late_ps"]), float(row["early_min_ps"]), float(row["late_max_ps"]))
                elif kind == "pin":
                    table["pin"][(row["group"], row["name"])] = (float(row["early_min_ps"]), float(row["late_max_ps"]))
                elif kind == "cell":
                    table["cell"][row["name"]] = (row["root"], row["group"], float(row["late_ps"]),
                                                  float(row["late_max_ps"]))
                elif kind in ("setup", "hold"):
                    table[kind][(row["root"], row["group"])] = (float(row["late_ps"]), row["name"])
                else:
                    fail(f"{path}: unknown line kind {kind}")
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path}: {error}")
    lanes = [f"u_lane{lane}" for lane in range(8)]
    missing = [f"{root} {group}" for root in ROOTS for group in ["top"] + lanes if (root, group) not in table["group"]]
    missing += [f"{lane} {PORTS[root]}" for root in ROOTS for lane in lanes if (lane, PORTS[root]) not in table["pin"]]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return table


def mean(groups, keys):
    count = sum(groups[key][0] for key in keys)
    return sum(groups[key][0] * groups[key][1] for key in keys) / count, count


def lane_groups(groups, root):
    return [key for key in groups if key[0] == root and key[1] != "top"]


def root_mean(groups, root):
    return mean(groups, [key for key in groups if key[0] == root])[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--functional", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="tables of the 1.6T mode at the slow and fast corner")
    parser.add_argument("--shift", nargs=2, required=True, metavar=("SLOW", "FAST"),
                        help="tables of the shift mode at the slow and fast corner")
    parser.add_argument("--plan", required=True, help="the plan's commands, written here")
    args = parser.parse_args()
    functional = dict(zip(CORNERS, map(read, args.functional)))
    shift = dict(zip(CORNERS, map(read, args.shift)))

    # One more delay buffer, at each corner, as the branches' own buffers
    # read now
    step = {}
    for corner in CORNERS:
        delays = [delay for root, group, delay, _ in shift[corner]["cell"].values() if group == "scan"]
        if not delays:
            fail(f"no delay buffer on any scan clock branch at the {corner} corner")
        step[corner] = sum(delays) / len(delays)
    chains = {root: sorted((name for name, (cell_root, group, _, _) in shift["slow"]["cell"].items()
                            if cell_root == root and group == "scan"),
                           key=lambda name: -shift["slow"]["cell"][name][3]) for root in ROOTS}
    top_cells = [name for name, (_, group, _, _) in functional["slow"]["cell"].items() if group == "top"]

    # The top's registers on the lane clock against the lanes' flops
    print("Lane clock in 1.6T mode, mean late arrival (ps):")
    print(f"  {'corner':8s}{'top':>9s}{'lanes':>9s}{'top - lanes':>13s}")
    top_gap = {}
    for corner in CORNERS:
        groups = functional[corner]["group"]
        top = groups[("lane", "top")][1]
        lanes = mean(groups, lane_groups(groups, "lane"))[0]
        top_gap[corner] = top - lanes
        print(f"  {corner:8s}{top:9.1f}{lanes:9.1f}{top - lanes:13.1f}")
    # Removing a tap buffer takes back its own delay, adding one gives a
    # branch buffer's.
    def top_shift(count, corner):
        if count >= 0:
            return count * step[corner]
        removed = sorted(top_cells, key=lambda name: -functional["slow"]["cell"][name][3])[:-count]
        return -sum(functional[corner]["cell"][name][2] for name in removed)

    groups = functional["slow"]["group"]
    headroom = max(groups[key][3] for key in lane_groups(groups, "lane")) - groups[("lane", "top")][3]
    allowed = [count for count in range(-len(top_cells), MOST_TOP_ADDED + 1)
               if count <= 0 or top_shift(count, "slow") <= headroom]
    top_added = min(allowed, key=lambda count: (abs(top_gap["slow"] + top_shift(count, "slow")), abs(count)))
    # The lanes' latest flop bounds the insertion, so the top's registers may
    # stay early; the tributary outputs' hold cells then cover the rest.
    if abs(top_gap["slow"] + top_shift(top_added, "slow")) > TOP_TOLERANCE_PS:
        print(f"  the top's lane-clock registers stay {top_gap['slow'] + top_shift(top_added, 'slow'):.1f} ps from "
              f"the lanes' flops at the slow corner, as close as the lanes' latest flop allows")
    print(f"  {top_added:+d} delay buffers at the tap ({len(top_cells)} there now), which leaves top - lanes at "
          + " and ".join(f"{top_gap[corner] + top_shift(top_added, corner):.1f} ps {corner}" for corner in CORNERS)
          + f", with the top's latest register {headroom:.1f} ps before the lanes' latest flop now")

    # Each root's mean over all its registers in shift, with the top's change
    now = {}
    base = {}
    for corner in CORNERS:
        groups = shift[corner]["group"]
        top_share = groups[("lane", "top")][0] / mean(groups, [key for key in groups if key[0] == "lane"])[1]
        now[corner] = {root: root_mean(groups, root) for root in ROOTS}
        base[corner] = dict(now[corner])
        base[corner]["lane"] += top_share * top_shift(top_added, corner)

    def shifts(counts, corner):
        moved = {root: counts[root] * step[corner] for root in ROOTS}
        moved["lane_top"] = moved["lane"] + top_shift(top_added, corner)
        return moved

    def spread(counts, start=base):
        return max(max(start[corner][root] + counts[root] * step[corner] for root in ROOTS)
                   - min(start[corner][root] + counts[root] * step[corner] for root in ROOTS) for corner in CORNERS)

    def worst_hold(counts):
        worst = None
        for corner in CORNERS:
            moved = shifts(counts, corner)
            for (launch, capture), (slack, _) in shift[corner]["hold"].items():
                if launch != capture:
                    value = slack + moved[launch] - moved[capture]
                    worst = value if worst is None else min(worst, value)
        return worst if worst is not None else 0.0

    # The roots meet as closely as both corners allow; among equal choices
    # the one with the best hold across roots, then the fewest buffers, wins.
    choices = []
    for values in itertools.product(*(range(-len(chains[root]), MOST_ADDED + 1) for root in ROOTS)):
        counts = dict(zip(ROOTS, values))
        choices.append((round(spread(counts), 1), -round(worst_hold(counts), 1),
                        sum(len(chains[root]) + counts[root] for root in ROOTS), values))
    choices.sort()
    counts = dict(zip(ROOTS, choices[0][3]))

    print("Scan clock in shift, mean late arrival over each root's registers (ps):")
    print(f"  {'root':6s}{'buffers':>9s}{'change':>8s}" + "".join(f"{corner + ' now':>11s}{corner + ' plan':>11s}"
                                                               for corner in CORNERS))
    for root in ROOTS:
        print(f"  {root:6s}{len(chains[root]):9d}{counts[root]:+8d}" + "".join(
            f"{now[corner][root]:11.1f}{base[corner][root] + counts[root] * step[corner]:11.1f}"
            for corner in CORNERS))
    print(f"  spread {spread(dict.fromkeys(ROOTS, 0), now):.1f} ps now, {spread(counts):.1f} ps planned "
          f"(the worse corner), one buffer {step['slow']:.1f} ps at slow and {step['fast']:.1f} ps at fast")

    print("Worst hold in shift between registers of two roots (ps):")
    for corner in CORNERS:
        moved = shifts(counts, corner)
        for (launch, capture), (slack, path) in sorted(shift[corner]["hold"].items()):
            if launch != capture:
                print(f"  {corner:5s} {launch:8s} -> {capture:8s} {slack:8.1f} now {slack + moved[launch] - moved[capture]:8.1f}"
                      f" planned   {path}")

    print("Latest arrival at one lane clock pin less the earliest at another, in shift (ps):")
    for corner in CORNERS:
        pins = shift[corner]["pin"]
        lanes = sorted({lane for lane, _ in pins})
        for late_root, early_root in itertools.permutations(ROOTS, 2):
            values = [(pins[(lane, PORTS[late_root])][1] - pins[(lane, PORTS[early_root])][0], lane) for lane in lanes]
            value, lane = max(values)
            print(f"  {corner:5s} {PORTS[late_root]:8s} - {PORTS[early_root]:8s} {value:8.1f} ({lane})")

    # Commands for the ECO
    with open(args.plan, "w") as plan:
        for root in ROOTS:
            if counts[root] < 0:
                for name in chains[root][:-counts[root]]:
                    plan.write(f"clock_match_remove {name}\n")
            elif counts[root] > 0:
                plan.write(f"clock_match_scan_delay {MUXES[root]} {counts[root]}\n")
        if top_added < 0:
            for name in sorted(top_cells, key=lambda name: -functional["slow"]["cell"][name][3])[:-top_added]:
                plan.write(f"clock_match_remove {name}\n")
        elif top_added > 0:
            plan.write(f"clock_match_top_delay {top_added}\n")
    changes = sum(abs(value) for value in counts.values()) + abs(top_added)
    print(f"Clock match plan: {changes} delay buffers added or removed")


if __name__ == "__main__":
    main()
