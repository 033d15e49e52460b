#!/usr/bin/env python3
"""Geometry of a lane tile, with the lane outline and its two banks."""

import argparse
import math
import os
import re
import sys

# Cell area of the lane synthesized at DEPTH 6, as the sizing run records it.
# The outline is frozen with the RTL, so a new synthesis does not move it.
SYNTHESIZED_CELL_AREA = 1688.8

UTILIZATION = 0.54
ASPECT = 2.0

# Placement grid of the kit, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012

# Rows and sites between the die edge and the core
CORE_MARGIN_X = 20 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT

# Banks sit on both the row grid and the M4 track grid, so that their pins
# stay on the tracks of every level that places them.
BANK_GRID = 2.16
CHANNEL = 4.32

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


def sram_lef():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("tile.py: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7", "lef", SRAM + ".lef")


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


class Tile:
    def __init__(self, cell_area=SYNTHESIZED_CELL_AREA, sram_path=None):
        self.cell_area = cell_area
        self.sram_width, self.sram_height, self.sram_pins = read_sram(sram_path)
        top_pin = max(p["y"] for p in self.sram_pins.values()) + self.sram_height

        # The 2:1 outline first. A lane too short to face every bank pin is
        # made taller, row by row, and narrower at the same utilization.
        core_area = cell_area / UTILIZATION
        core_height = snap(math.sqrt(core_area * ASPECT), ROW_HEIGHT)
        while True:
            core_width = snap(core_area / core_height, SITE_WIDTH)
            self.height = round(core_height + 2 * CORE_MARGIN_Y, 4)
            self.width = round(core_width + 2 * CORE_MARGIN_X, 4)
            bank_b_y = snap((self.height - 2 * self.sram_height) / 2, BANK_GRID)
            if bank_b_y >= 0 and bank_b_y + top_pin <= self.height:
                break
            core_height = round(core_height + ROW_HEIGHT, 4)
        self.core = (CORE_MARGIN_X, CORE_MARGIN_Y,
                     round(CORE_MARGIN_X + core_width, 4),
                     round(CORE_MARGIN_Y + core_height, 4))

        bank_x = round(self.width + CHANNEL, 4)
        self.banks = {
            "b": (bank_x, bank_b_y),
            "a": (bank_x, round(bank_b_y + self.sram_height, 4)),
        }

    def core_utilization(self, cell_area=None):
        x0, y0, x1, y1 = self.core
        return (cell_area or self.cell_area) / ((x1 - x0) * (y1 - y0))

    def sram_pin_y(self, bank, pin):
        """Centre of an SRAM pin in lane coordinates."""
        return round(self.banks[bank][1] + self.sram_pins[pin]["y"], 4)

    def bank_pins(self):
        """Each lane bank pin with the y of the SRAM pin it faces."""
        rows = []
        for bank in ("b", "a"):
            for lane_name, sram_name in LANE_TO_SRAM.items():
                port = f"bank_{bank}_{lane_name}"
                bits = sorted(
                    int(p[len(sram_name) + 1:-1])
                    for p in self.sram_pins if p.startswith(sram_name + "[")
                )
                if not bits:
                    rows.append((port, self.sram_pin_y(bank, sram_name)))
                for bit in bits:
                    y = self.sram_pin_y(bank, f"{sram_name}[{bit}]")
                    rows.append((f"{port}[{bit}]", y))
        for port, y in rows:
            track = (y - M4_OFFSET) / M4_PITCH
            if abs(track - round(track)) > 1e-6:
                sys.exit(f"tile.py: {port} at y {y} is off the M4 tracks")
        return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["die", "core", "banks", "bank-pins", "summary"])
    parser.add_argument("--cell-area", type=float, default=SYNTHESIZED_CELL_AREA)
    parser.add_argument("--sram-lef")
    args = parser.parse_args()
    tile = Tile(args.cell_area, args.sram_lef)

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
    else:
        print(f"cell area     {tile.cell_area:.1f} um2")
        print(f"lane outline  {tile.width} x {tile.height} um")
        print(f"core          {' '.join(str(v) for v in tile.core)}")
        print(f"utilization   {100 * tile.core_utilization():.1f} %")
        print(f"aspect        {tile.height / tile.width:.2f}")
        for bank, (x, y) in tile.banks.items():
            print(f"bank {bank}        at {x} {y}, R0")


if __name__ == "__main__":
    main()
