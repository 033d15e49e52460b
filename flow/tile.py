#!/usr/bin/env python3
"""Geometry of a lane tile, with the lane outline and its two banks."""

import argparse
import glob
import math
import os
import re
import sys

PROJECT_ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_NETLIST = os.path.join(PROJECT_ROOT, "build", "lane", "synth", "fmap_lane.v")

UTILIZATION = 0.54
ASPECT = 2.0

# Placement grid of the kit, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M3_PITCH = 0.036
M5_PITCH = 0.048

# Rows and sites between the die edge and the core
CORE_MARGIN_X = 20 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

# Banks sit on both the row grid and the M4 track grid, so that their pins
# stay on the tracks of every level that places them.
BANK_GRID = 2.16

# Gap between the two banks of a stack. The SRAM's lowest signal pin lies
# 0.048 um above its bottom edge, so with the banks abutting, the router
# could reach the upper bank's rd_out[0] only within spacing of the lower
# bank's obstruction and the upper bank's VSS pin (16 markers, run record
# "Routing the top"). Six M4 tracks keep the banks on the track grid.
STACK_GAP = 0.288

# Bank pins keep this far from the lane's corners.
PIN_MARGIN = 0.54

# Channel between the lane and its banks
# The fan-in jogs on M3 and M5. We count half of their tracks, because the
# top's M5 straps and the vias down to the M4 pins on both edges take the
# rest, and keep 0.5 um clear of each macro edge.
CHANNEL_MAX = 12.0
CHANNEL_GRID = 0.432
FAN_IN_SHARE = 0.5
FAN_IN_CLEARANCE = 0.5

SRAM = "fakeram7_64x256"

LANE_TO_SRAM = {
    "addr": "addr_in",
    "ce": "ce_in",
    "we": "we_in",
    "wd": "wd_in",
    "rd": "rd_out",
}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def platform_lef(*names):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("tile.py: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7", "lef", *names)


def sram_lef():
    return platform_lef(SRAM + ".lef")


def read_sram(path=None):
    """Size of the SRAM and the centre of each of its signal pins."""
    with open(path or sram_lef()) as lef:
        text = lef.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    pattern = r"PIN (\S+)\s+DIRECTION (\w+) ;\s+USE SIGNAL ;.*?LAYER (\w+) ;\s+RECT ([\d. ]+);"
    for name, _, layer, rect in re.findall(pattern, text, re.S):
        x0, y0, x1, y1 = (float(v) for v in rect.split())
        pins[name] = {"layer": layer, "x": x0, "y": round((y0 + y1) / 2, 4)}
    return width, height, pins


def synthesized_cell_area(netlist=None):
    """Cell area of the synthesized lane, from its netlist and the cell LEFs."""
    netlist = netlist or os.environ.get("LANE_NETLIST") or LANE_NETLIST
    if not os.path.exists(netlist):
        sys.exit(f"tile.py: no synthesized lane at {netlist}, so the outline is unknown")
    areas = {}
    for path in glob.glob(platform_lef("asap7sc7p5t_28_*_1x_*.lef")):
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            areas[name] = float(size.group(1)) * float(size.group(2))
    with open(netlist) as handle:
        text = handle.read()
    area, cells, unknown = 0.0, 0, set()
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(", text, re.M):
        if master in areas:
            area += areas[master]
            cells += 1
        elif master != "module":
            unknown.add(master)
    if unknown or cells == 0:
        sys.exit(f"tile.py: {netlist} has {cells} kit cells and unknown masters {sorted(unknown)[:5]}")
    return round(area, 3)


def isotonic(values):
    """Least-squares fit of a non-decreasing sequence, by pooling neighbours."""
    blocks = []
    for value in values:
        blocks.append([value, 1])
        while len(blocks) > 1 and blocks[-2][0] > blocks[-1][0]:
            mean, count = blocks.pop()
            blocks[-1] = [(blocks[-1][0] * blocks[-1][1] + mean * count) / (blocks[-1][1] + count),
                          blocks[-1][1] + count]
    fitted = []
    for mean, count in blocks:
        fitted.extend([mean] * count)
    return fitted


class Tile:
    def __init__(self, cell_area=None, sram_path=None):
        self.cell_area = cell_area or synthesized_cell_area()
        self.sram_width, self.sram_height, self.sram_pins = read_sram(sram_path)

        # Outline
        # Of the row counts around a 2:1 core, the one whose outline comes
        # nearest 2:1 wins, with the width that keeps 54% utilization.
        core_area = self.cell_area / UTILIZATION
        middle = round(math.sqrt(core_area * ASPECT) / ROW_HEIGHT)
        best = None
        for rows in range(max(1, middle - 40), middle + 41):
            core_height = round(rows * ROW_HEIGHT, 4)
            core_width = snap(core_area / core_height, SITE_WIDTH)
            height = round(core_height + 2 * CORE_MARGIN_Y, 4)
            width = round(core_width + 2 * CORE_MARGIN_X, 4)
            error = abs(height / width - ASPECT)
            if best is None or error < best[0] - 1e-9:
                best = (error, core_width, core_height, width, height)
        _, core_width, core_height, self.width, self.height = best
        self.core = (CORE_MARGIN_X, CORE_MARGIN_Y,
                     round(CORE_MARGIN_X + core_width, 4),
                     round(CORE_MARGIN_Y + core_height, 4))

        # Banks, centred on the lane
        self.stack_height = round(2 * self.sram_height + STACK_GAP, 4)
        bank_b_y = snap((self.height - self.stack_height) / 2, BANK_GRID)
        self.stack_centre = round(bank_b_y + self.stack_height / 2, 4)
        self.bank_y = {"b": bank_b_y, "a": round(bank_b_y + self.sram_height + STACK_GAP, 4)}

        # Bank pins and the channel that their jogs need
        self.nets = self._fan_in()
        self.fan_in_tracks = self._fan_in_density()
        tracks_per_um = FAN_IN_SHARE * (1 / M3_PITCH + 1 / M5_PITCH)
        self.channel_needed = round(self.fan_in_tracks / tracks_per_um + 2 * FAN_IN_CLEARANCE, 3)
        self.channel = snap_up(self.channel_needed, CHANNEL_GRID)

        bank_x = round(self.width + self.channel, 4)
        self.banks = {bank: (bank_x, y) for bank, y in self.bank_y.items()}

        # Box around the lane and both banks, in lane coordinates
        self.bounds = (0.0, min(0.0, bank_b_y), round(bank_x + self.sram_width, 4),
                       round(max(self.height, bank_b_y + self.stack_height), 4))
        self.check()

    def core_utilization(self, cell_area=None):
        x0, y0, x1, y1 = self.core
        return (cell_area or self.cell_area) / ((x1 - x0) * (y1 - y0))

    def sram_pin_y(self, bank, pin):
        """Centre of an SRAM pin in lane coordinates."""
        return round(self.bank_y[bank] + self.sram_pins[pin]["y"], 4)

    def _sram_side(self):
        """Each lane bank pin with the y of its SRAM pin, bottom to top."""
        rows = []
        for bank in ("b", "a"):
            for lane_name, sram_name in LANE_TO_SRAM.items():
                port = f"bank_{bank}_{lane_name}"
                bits = sorted(
                    int(p[len(sram_name) + 1:-1])
                    for p in self.sram_pins if p.startswith(sram_name + "[")
                )
                if not bits:
                    if sram_name not in self.sram_pins:
                        sys.exit(f"tile.py: the SRAM has no pin {sram_name}")
                    rows.append((port, self.sram_pin_y(bank, sram_name)))
                for bit in bits:
                    rows.append((f"{port}[{bit}]", self.sram_pin_y(bank, f"{sram_name}[{bit}]")))
        return sorted(rows, key=lambda row: row[1])

    def _fan_in(self):
        """Lane pin, lane y and SRAM y of every bank net.

        The SRAM pins' offsets from the stack centre are scaled onto the
        lane's east edge, and the pins then take the nearest M4 tracks that
        keep their order, one pin a track."""
        sram_side = self._sram_side()
        half = self.height / 2 - PIN_MARGIN
        reach = max(abs(y - self.stack_centre) for _, y in sram_side)
        scale = min(1.0, half / reach)
        targets = [(self.height / 2 + scale * (y - self.stack_centre) - M4_OFFSET) / M4_PITCH
                   for _, y in sram_side]

        # Track t + i for pin i keeps one pin a track when t never falls.
        lowest = math.ceil((PIN_MARGIN - M4_OFFSET) / M4_PITCH)
        highest = math.floor((self.height - PIN_MARGIN - M4_OFFSET) / M4_PITCH) - (len(targets) - 1)
        offsets = isotonic([target - index for index, target in enumerate(targets)])
        nets = []
        for index, ((port, sram_y), offset) in enumerate(zip(sram_side, offsets)):
            track = min(max(round(offset), lowest), highest) + index
            nets.append((port, round(M4_OFFSET + track * M4_PITCH, 4), sram_y))
        return nets

    def _fan_in_density(self):
        """Most jogs that one horizontal cut through the channel crosses."""
        events = []
        for _, lane_y, sram_y in self.nets:
            if abs(lane_y - sram_y) > 1e-6:
                events.append((min(lane_y, sram_y), 0))
                events.append((max(lane_y, sram_y), 1))
        crossing = most = 0
        for _, kind in sorted(events):
            crossing += 1 if kind == 0 else -1
            most = max(most, crossing)
        return most

    def check(self):
        """Lane pins on M4 tracks of the east edge, in SRAM pin order, and a fan-in that fits."""
        previous = None
        for port, lane_y, sram_y in self.nets:
            for side, y in (("lane", lane_y), ("SRAM", sram_y)):
                track = (y - M4_OFFSET) / M4_PITCH
                if abs(track - round(track)) > 1e-6:
                    sys.exit(f"tile.py: {side} pin of {port} at y {y} is off the M4 tracks")
            if not PIN_MARGIN - 1e-6 <= lane_y <= self.height - PIN_MARGIN + 1e-6:
                sys.exit(f"tile.py: {port} at y {lane_y} is outside the lane's east edge")
            if previous is not None and lane_y <= previous[1] + 1e-6:
                sys.exit(f"tile.py: {port} at y {lane_y} is not above {previous[0]}, against the SRAM pin order")
            previous = (port, lane_y)
        if self.channel > CHANNEL_MAX:
            sys.exit(f"tile.py: the fan-in needs {self.fan_in_tracks} vertical tracks, "
                     f"a channel of {self.channel} um, over {CHANNEL_MAX}")

    def bank_pins(self):
        """Each lane bank pin with its y on the lane's east edge."""
        return [(port, lane_y) for port, lane_y, _ in self.nets]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["die", "core", "banks", "bank-pins", "fan-in", "summary"])
    parser.add_argument("--cell-area", type=float)
    parser.add_argument("--netlist")
    parser.add_argument("--sram-lef")
    args = parser.parse_args()
    cell_area = args.cell_area or synthesized_cell_area(args.netlist)
    tile = Tile(cell_area, args.sram_lef)

    if args.what == "die":
        print(f"0 0 {tile.width} {tile.height}")
    elif args.what == "core":
        print(" ".join(str(v) for v in tile.core))
    elif args.what == "banks":
        for bank, (x, y) in tile.banks.items():
            print(f"{bank} {x} {y} R0")
    elif args.what == "bank-pins":
        for port, y in tile.bank_pins():
            print(f"{port} {y}")
    elif args.what == "fan-in":
        for port, lane_y, sram_y in tile.nets:
            print(f"{port} {lane_y} {sram_y} {round(sram_y - lane_y, 4)}")
    else:
        jogs = [abs(sram_y - lane_y) for _, lane_y, sram_y in tile.nets]
        x0, y0, x1, y1 = tile.core
        print(f"cell area     {tile.cell_area:.1f} um2")
        print(f"lane outline  {tile.width} x {tile.height} um, aspect {tile.height / tile.width:.3f}")
        print(f"core          {' '.join(str(v) for v in tile.core)}, aspect {(y1 - y0) / (x1 - x0):.3f}")
        print(f"utilization   {100 * tile.core_utilization():.2f} %")
        for bank, (x, y) in tile.banks.items():
            print(f"bank {bank}        at {x} {y}, R0")
        print(f"fan-in        {len(jogs)} nets, longest jog {max(jogs):.3f} um, "
              f"{sum(j > 1e-6 for j in jogs)} with a jog")
        print(f"channel       {tile.fan_in_tracks} vertical tracks at the densest cut, "
              f"{tile.channel_needed} um needed, {tile.channel} um used")


if __name__ == "__main__":
    main()
