#!/usr/bin/env python3
"""Tables of the wires and tracks in the channels between lane rows."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLASSES = ["ingress", "egress", "ring", "bank", "calendar", "clock", "other"]
PARTS = {"side": "side channel", "lane": "lanes", "lane-bank": "lane to banks", "banks": "bank gap"}


def fail(message):
    sys.exit(f"FAIL channel count: {message}")


def read_count(path):
    """Records of one session of scripts/channel_count.tcl, by kind."""
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    count = {"run": None, "channels": {}, "tracks": {}, "parts": {}, "nets": defaultdict(dict),
             "lengths": defaultdict(lambda: defaultdict(dict)), "cuts": defaultdict(dict)}
    for number, row in enumerate(rows, 1):
        kind = row[0]
        try:
            if kind == "run" and len(row) == 3:
                count["run"] = (row[1], row[2])
            elif kind == "channel" and len(row) == 6:
                count["channels"][row[1]] = tuple(float(v) for v in row[2:])
            elif kind == "tracks" and len(row) == 11:
                count["tracks"][(row[1], row[2])] = {
                    "direction": row[3], "tracks": int(row[4]), "power": float(row[5]),
                    "macros": float(row[6]), "free": float(row[7]), "free_um": float(row[8]),
                    "wire_um": float(row[9]), "wrong_um": float(row[10])}
            elif kind == "part" and len(row) == 13:
                count["parts"][(row[1], row[2], row[3])] = {
                    "tracks": int(row[6]), "free": float(row[7]), "free_um": float(row[8]),
                    "wire_um": float(row[9]), "wires": int(row[10]), "cut_free": int(row[11]),
                    "at": float(row[12])}
            elif kind == "nets" and len(row) == 7:
                count["nets"][row[1]][(row[2], row[3])] = tuple(int(v) for v in row[4:])
            elif kind == "cut" and len(row) == 7:
                count["cuts"][(row[1], row[2], row[3])][(row[4], row[5])] = int(row[6])
            elif kind == "length" and len(row) == 7:
                count["lengths"][row[1]][(row[2], row[3])][row[4]] = float(row[5]) + float(row[6])
            else:
                raise ValueError
        except ValueError:
            fail(f"cannot read line {number} of {path}")
    if count["run"] is None:
        fail(f"{path} names no run")
    if len(count["channels"]) != 6:
        fail(f"{path} holds {len(count['channels'])} channels, not 6")
    for channel in count["channels"]:
        for layer in LAYERS:
            if (channel, layer) not in count["tracks"]:
                fail(f"{path} has no tracks of {layer} in channel {channel}")
        if not count["nets"][channel]:
            fail(f"{path} has no nets in channel {channel}")
    return count


def read_congestion(path, channels):
    """Gcells over the global router's adjusted capacity, by channel and
    direction: markers and the tracks that they are over."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pattern = (r"violation type: (Horizontal|Vertical) congestion.*?congestion:(\d+).*?"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    markers = re.findall(pattern, text, re.S)
    if text.count("violation type:") != len(markers):
        fail(f"cannot read every marker of {path}")
    found = defaultdict(lambda: [0, 0])
    for direction, over, x0, y0, x1, y1 in markers:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        for name, (cx0, cy0, cx1, cy1) in channels.items():
            if cx0 <= x <= cx1 and cy0 <= y <= cy1:
                found[(name, direction[0].lower())][0] += 1
                found[(name, direction[0].lower())][1] += int(over)
    return found


def lanes_label(served):
    return "all" if served == "0,1,2,3,4,5,6,7" else served


def class_order(key):
    class_name, served = key
    return (CLASSES.index(class_name) if class_name in CLASSES else len(CLASSES), served)


def share(wires, free):
    return f"{100.0 * wires / free:5.0f}%" if free > 0 else "  full" if wires > 0 else "     -"


def print_channel(name, counts, labels, congestion):
    box = counts[0]["channels"][name]
    print(f"Channel {name} ({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um)")
    print()

    for count, label in zip(counts, labels):
        print(f"  Nets by class, {label}: nets along (east-west) and across (north-south),")
        print("  signals (a repeated wire counted once), and wire in the box by layer (um)")
        print(f"    {'class':9s} {'lanes':6s} {'along':>6s} {'across':>6s} {'signals':>7s} "
              + " ".join(f"{layer:>7s}" for layer in LAYERS) + f" {'total':>8s}")
        nets = count["nets"][name]
        lengths = count["lengths"][name]
        for key in sorted(nets, key=class_order):
            along, across, signals = nets[key]
            layer_lengths = [lengths[key].get(layer, 0.0) for layer in LAYERS]
            print(f"    {key[0]:9s} {lanes_label(key[1]):6s} {along:6d} {across:6d} {signals:7d} "
                  + " ".join(f"{value:7.1f}" for value in layer_lengths) + f" {sum(layer_lengths):8.1f}")
        print()

    print("  Tracks by layer: tracks across the layer's direction, those taken by the")
    print("  power grid and by macros, free tracks, and the share of the free track")
    print("  length that the wires in the layer's direction take")
    print(f"    {'layer':5s} {'dir':3s} {'tracks':>6s} {'power':>6s} {'macros':>6s} {'free':>7s} "
          + " ".join(f"{label + ' um':>14s} {'use':>6s}" for label in labels))
    for layer in LAYERS:
        tracks = counts[0]["tracks"][(name, layer)]
        cells = []
        for count in counts:
            own = count["tracks"][(name, layer)]
            cells.append(f"{own['wire_um']:14.1f} {share(own['wire_um'], own['free_um'])}")
        print(f"    {layer:5s} {tracks['direction']:3s} {tracks['tracks']:6d} {tracks['power']:6.1f} "
              f"{tracks['macros']:6.1f} {tracks['free']:7.1f} " + " ".join(cells))
    print()

    print("  Parts of the channel: free tracks on average, and the densest cut across")
    print("  the direction, as wires on the free tracks at the cut and its place (x for")
    print("  horizontal layers, y for vertical ones, in um)")
    print(f"    {'part':13s} {'layers':10s} {'free':>7s} "
          + " ".join(f"{label:>27s}" for label in labels))
    for part, part_name in PARTS.items():
        for layer in ["horizontal", "vertical"] + LAYERS:
            key = (name, layer, part)
            if key not in counts[0]["parts"]:
                continue
            cells = []
            for count in counts:
                own = count["parts"][key]
                cells.append(f"{own['wires']:5d} / {own['cut_free']:5d} {share(own['wires'], own['cut_free'])}"
                             f" {own['at']:8.2f}")
            print(f"    {part_name:13s} {layer:10s} {counts[0]['parts'][key]['free']:7.1f} " + " ".join(cells))
    print()

    print("  Wires at the densest cut of each part, by class")
    for count, label in zip(counts, labels):
        for part, part_name in PARTS.items():
            for direction in ["horizontal", "vertical"]:
                cut = count["cuts"].get((name, direction, part))
                if not cut:
                    continue
                wires = sorted(cut.items(), key=lambda item: -item[1])
                text = ", ".join(f"{key[0]}{'' if key[1] == '-' else ' ' + lanes_label(key[1])}: {value}"
                                 for key, value in wires if value >= 5)
                rest = sum(value for _, value in wires if value < 5)
                if rest:
                    text += f", classes under 5 wires: {rest}"
                print(f"    {label}, {part_name}, {direction}: {text}")
    print()

    if congestion is not None:
        h_markers, h_over = congestion.get((name, "h"), [0, 0])
        v_markers, v_over = congestion.get((name, "v"), [0, 0])
        print(f"  Global router's congestion report: {h_markers} gcells over the adjusted horizontal "
              f"capacity by {h_over} tracks, {v_markers} over the vertical by {v_over}")
        print()


def print_summary(counts, labels, congestion, channels):
    print("Densest cut of each part of a channel: wires on the free tracks at the cut,")
    print("with the layers of each direction taken together (horizontal M2, M4, M6,")
    print("vertical M3, M5, M7)")
    print()
    cell = 19
    print(f"{'channel':14s} {'part':13s} "
          + " ".join(f"{'horizontal ' + label:>{cell}s}" for label in labels) + " "
          + " ".join(f"{'vertical ' + label:>{cell}s}" for label in labels))
    for name in channels:
        for part, part_name in PARTS.items():
            cells = []
            for direction in ["horizontal", "vertical"]:
                for count in counts:
                    own = count["parts"].get((name, direction, part))
                    cells.append(f"{own['wires']:4d} / {own['cut_free']:4d} {share(own['wires'], own['cut_free'])}"
                                 .rjust(cell) if own else "-".rjust(cell))
            print(f"{name:14s} {part_name:13s} " + " ".join(cells))
    if congestion is not None:
        print()
        print("Gcells over the global router's adjusted capacity (congestion report), and")
        print("the tracks by which they are over")
        for name in channels:
            h_markers, h_over = congestion.get((name, "h"), [0, 0])
            v_markers, v_over = congestion.get((name, "v"), [0, 0])
            print(f"{name:14s} horizontal {h_markers:4d} by {h_over:5d}, vertical {v_markers:4d} by {v_over:5d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts", nargs="+", help="output of each session, global route first")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--details", help="file for the tables of every channel")
    args = parser.parse_args()

    counts = [read_count(path) for path in args.counts]
    channels = counts[0]["channels"]
    for count in counts[1:]:
        for name, box in channels.items():
            other = count["channels"].get(name)
            if other is None or max(abs(a - b) for a, b in zip(box, other)) > 0.001:
                fail(f"{count['run'][0]} places channel {name} elsewhere than {counts[0]['run'][0]}")
    labels = [count["run"][1] for count in counts]
    congestion = read_congestion(args.congestion, channels) if args.congestion else None
    names = sorted(channels, key=lambda n: (n.split()[-1] == "east", n))

    for count in counts:
        print(f"Routes: {count['run'][1]} from {count['run'][0]}")
    print()
    print_summary(counts, labels, congestion, names)
    if args.details:
        with open(args.details, "w") as handle:
            stdout = sys.stdout
            sys.stdout = handle
            for count in counts:
                print(f"Routes: {count['run'][1]} from {count['run'][0]}")
            print()
            for name in names:
                print_channel(name, counts, labels, congestion)
            sys.stdout = stdout
        print()
        print(f"Tables of every channel: {args.details}")


if __name__ == "__main__":
    main()
