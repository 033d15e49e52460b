#!/usr/bin/env python3
"""Spare cells of a routed level by function and cluster, and their reach."""

import argparse
import sys
from collections import defaultdict

from spare_check import SPARE_COLUMNS, InputError, convert_spare, read_table

COMBINATIONAL = ["inverter", "buffer", "nand2", "nor2", "aoi", "oai", "xor"]
FLOP_KINDS = {"SDFHx": "sdfh", "DFFASRHQNx": "dffasrhqn", "DFFHQNx": "dffhqn", "DFFLQNx": "dfflqn"}


def convert_register(row):
    row["x_um"] = float(row["x_um"])
    row["y_um"] = float(row["y_um"])


def convert_band(row):
    row["low_um"] = float(row["low_um"])
    row["high_um"] = float(row["high_um"])


def convert_cluster(row):
    row["x_um"] = float(row["x_um"])
    row["y_um"] = float(row["y_um"])
    row["spares"] = int(row["spares"])
    row["cluster"] = f"{int(row['cluster']):02d}"


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="level name")
    parser.add_argument("--spares", required=True, help="spares.tsv of the dump")
    parser.add_argument("--registers", required=True, help="registers.tsv of the dump")
    parser.add_argument("--clusters", required=True, help="clusters.tsv of the spare stage")
    parser.add_argument("--bound-um", type=float, required=True, help="largest distance from a register to a spare")
    parser.add_argument("--channels", help="channels.tsv of the spare stage: the band between the macros' lowest and highest edge")
    parser.add_argument("--channel-bound-um", type=float, help="largest distance from a register in that band to a spare")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    try:
        rows = read_table(args.spares, SPARE_COLUMNS, convert_spare)
        registers = read_table(args.registers, ["register", "master", "x_um", "y_um"], convert_register)
        clusters = read_table(args.clusters, ["cluster", "unit", "anchor", "x_um", "y_um", "spares"], convert_cluster)
        band = None
        if args.channels:
            band = read_table(args.channels, ["low_um", "high_um"], convert_band)
            if len(band) != 1 or args.channel_bound_um is None:
                raise InputError(f"{args.channels} must hold one band, with --channel-bound-um")
            band = (band[0]["low_um"], band[0]["high_um"])
    except InputError as error:
        print(f"FAIL spare report: {args.label}: {error}")
        return 1

    # Registers in the channels between lane rows, where no cluster may go,
    # have a bound of their own.
    def in_channels(register):
        return band is not None and band[0] < register["y_um"] < band[1]
    groups = [("", [row for row in registers if not in_channels(row)], args.bound_um)]
    if band is not None:
        groups.append((" (channels)", [row for row in registers if in_channels(row)], args.channel_bound_um))

    cells = {row["cell"]: row for row in rows if not row["tie"]}
    places = {row["cluster"]: row for row in clusters}
    failures = []
    if not registers:
        failures.append("no register in the dump")
    missing = sorted({row["cluster"] for row in cells.values()} - set(places))
    if missing:
        failures.append(f"clusters {' '.join(missing)} are not in {args.clusters}")

    # Functions the level needs
    functions = list(COMBINATIONAL)
    for prefix, kind in FLOP_KINDS.items():
        if any(row["master"].startswith(prefix) for row in registers):
            functions.append(kind)
    by_function = defaultdict(list)
    for row in cells.values():
        by_function[row["function"]].append(row)
    functions += sorted(set(by_function) - set(functions))

    # Farthest register from the nearest spare of each function
    function_rows = []
    for function in functions:
        spares = by_function[function]
        masters = " ".join(sorted({row["master"] for row in spares}))
        if not spares:
            failures.append(f"no spare {function}")
            function_rows.append([function, 0, "-", "-", "-", "-"])
            continue
        for suffix, members, bound in groups:
            worst, farthest = 0.0, "-"
            for register in members:
                distance = min(abs(register["x_um"] - spare["x_um"]) + abs(register["y_um"] - spare["y_um"])
                               for spare in spares)
                if distance > worst:
                    worst, farthest = distance, register["register"].replace("\\", "")
            if worst > bound:
                failures.append(f"{function}{suffix}: {farthest} is {worst:.1f} um from the nearest spare, bound {bound:g} um")
            function_rows.append([function + suffix, len(spares), masters, f"{bound:g}", f"{worst:.1f}", farthest])

    # Clusters
    by_cluster = defaultdict(list)
    for row in cells.values():
        by_cluster[row["cluster"]].append(row)
    cluster_rows = []
    for number in sorted(set(places) | set(by_cluster)):
        members = by_cluster[number]
        place = places.get(number, {"unit": "-", "anchor": "-", "x_um": float("nan"), "y_um": float("nan")})
        box = "-"
        if members:
            xs = [row["x_um"] for row in members]
            ys = [row["y_um"] for row in members]
            box = f"{min(xs):.1f} {min(ys):.1f} {max(xs):.1f} {max(ys):.1f}"
        cluster_rows.append([number, place["unit"], len(members), f"{place['x_um']:.1f}", f"{place['y_um']:.1f}",
                             box, place["anchor"]])

    lines = [f"Spare cells of the {args.label}: {len(cells)} spares in {len(by_cluster)} clusters, "
             f"{len(registers)} registers, bound {args.bound_um:g} um",
             "Distances are Manhattan, between cell origins.", ""]
    if band is not None:
        lines.insert(2, f"{len(groups[1][1])} registers lie in the channels between y = {band[0]:g} and {band[1]:g} um, "
                        f"with a bound of {args.channel_bound_um:g} um.")
    lines += table(["function", "spares", "master", "bound (um)", "farthest (um)", "register"], function_rows)
    lines += [""]
    lines += table(["cluster", "unit", "spares", "anchor x", "anchor y", "box x0 y0 x1 y1 (um)", "anchor"],
                   cluster_rows)
    lines += [""]
    lines += [f"FAIL spare report: {args.label}: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS spare report: {args.label}: every function within its bound of every register")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        with open(args.out, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"FAIL spare report: {args.label}: cannot write {args.out}: {error.strerror}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
