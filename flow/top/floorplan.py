#!/usr/bin/env python3
"""Floorplan of the top: tiles, channels, hub, north strip, pin bands and straps."""

import argparse
import os
import sys

FLOW_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, FLOW_DIR)

from tile import ROW_HEIGHT, Tile  # noqa: E402

# Lane origins sit on the site grid and on the M4 and M5 tracks, so that
# lane and bank pins meet top tracks.
X_GRID = 0.432
Y_GRID = 0.048

EDGE = 1.08
CHANNEL_MAX = 12.0

# The side channels take the egress that the lanes' own M7 cannot carry, as
# well as the ring, clocks and scan. At 8.6 um the first global route ran
# short of vertical tracks in the west margin, so they are as wide as the
# limit allows on the grid.
SIDE_CHANNEL = 11.664

# The hub carries each lane's 256 bits to four tributary groups, about 1,024
# horizontal wires in each half, on M4 and M6 at about 60% of their tracks.
HUB_HEIGHT = 45.0

# Eight two-entry slices of 258 bits, about 260 um2 of cells each. Each
# slice sits under its own pins in a fence about 12 um wide, and the strip
# is tall enough for that at about 60%. The lowest 3 um of the strip stay
# out of the fences for the buffers of later steps.
NORTH_HEIGHT = 39.0
NORTH_FREE = 3.0
NORTH_CENTRE = 6.0
NORTH_SLICE = 12.0

# Row 3's ingress would fill the channel above row 3 if it all turned there
# from the bank column. Half of its bits come straight down over the lanes
# of their column on M7 instead, with their pins right above the lane's own
# pins, and the rest keep the bank column, with their pins in a band of this
# width east of the lane. Row 0's slice moves over the side channel to make
# room.
ROW3_OVER_LANES = 1 / 2
ROW3_EAST = 12.0

# The clock switch, the lane clock's test mux and the calendar sit in a
# fence at the south centre, beside the lane clock pins.
SOUTH_CENTRE = (24.0, 20.0)

# Pair of straps (VDD then VSS): width, spacing, pitch, offset from the core
# The M6 offset keeps every pair at least 3 um from the north and south edges
# of the lanes, whose ingress and egress pins sit there on M5. At 2.7 um a
# pair lay on the north edge of row 1, and the router left 31 markers among
# its vias and the ingress wires of lanes 2 and 3.
STRAPS = {
    "M5": (0.12, 0.072, 5.4, 0.3),
    "M6": (0.288, 0.096, 10.8, 9.18),
    "M7": (0.544, 0.096, 10.8, 0.7),
}

# The parent's M8 straps cross ours every 25 um for each rail.
FEED_PITCH = 25.0
FEED_OFFSET = {"VDD": 6.25, "VSS": 18.75}

# Share of M7 over a lane that signals may use
LANE_M7_SHARE = 0.6

COLUMNS = 2
ROWS = 4


def up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 4)


def down(value, grid):
    return round((round(value / grid, 6) // 1) * grid, 4)


class Floorplan:
    def __init__(self, tile=None):
        self.tile = tile or Tile()
        t = self.tile
        self.bank_x = t.banks["a"][0]
        self.tile_width = round(self.bank_x + t.sram_width, 4)
        stack_bottom = min(y for _, y in t.banks.values())
        stack_height = t.stack_height

        # Columns: west margin, tile, middle channel, tile, east margin
        lane_x0 = up(EDGE + SIDE_CHANNEL, X_GRID)
        step_x = up(self.tile_width + SIDE_CHANNEL, X_GRID)
        east = lane_x0 + step_x + self.tile_width
        self.width = up(east + 2 * EDGE, X_GRID)

        # Rows: the lanes and the bank stacks of neighbouring rows face each
        # other across the channel between rows, so the shorter of the two
        # sets the row pitch.
        step_y = down(min(t.height, stack_height) + CHANNEL_MAX, Y_GRID)
        if step_y < max(t.height, stack_height):
            sys.exit(f"floorplan.py: a row pitch of {step_y} um overlaps the macros")
        lane_y3 = up(EDGE + HUB_HEIGHT - min(0.0, stack_bottom), Y_GRID)

        self.lanes = {}
        self.banks = {}
        for lane in range(COLUMNS * ROWS):
            column, row = lane % COLUMNS, lane // COLUMNS
            x = round(lane_x0 + column * step_x, 4)
            y = round(lane_y3 + (ROWS - 1 - row) * step_y, 4)
            self.lanes[lane] = (x, y)
            for bank, (bx, by) in t.banks.items():
                self.banks[(lane, bank)] = (round(x + bx, 4), round(y + by, 4))

        self.row_spans = []
        for row in range(ROWS):
            lane = self.lane_box(COLUMNS * row)
            low = self.bank_box(COLUMNS * row, "b")
            high = self.bank_box(COLUMNS * row, "a")
            self.row_spans.append((min(lane[1], low[1]), max(lane[3], high[3])))
        self.columns = [(self.lanes[c][0], round(self.lanes[c][0] + self.tile_width, 4))
                        for c in range(COLUMNS)]

        top = self.row_spans[0][1]
        self.height = up(top + NORTH_HEIGHT + EDGE, ROW_HEIGHT)
        self.die = (0.0, 0.0, self.width, self.height)
        self.core = (EDGE, EDGE, round(self.width - EDGE, 4), round(self.height - EDGE, 4))
        self.hub = (EDGE, EDGE, self.core[2], self.row_spans[-1][0])
        self.north = (EDGE, top, self.core[2], self.core[3])

    def lane_box(self, lane):
        x, y = self.lanes[lane]
        return (x, y, round(x + self.tile.width, 4), round(y + self.tile.height, 4))

    def bank_box(self, lane, bank):
        x, y = self.banks[(lane, bank)]
        return (x, y, round(x + self.tile.sram_width, 4), round(y + self.tile.sram_height, 4))

    def column_west(self, column):
        """West edge of the space that a column's lanes face."""
        return self.core[0] if column == 0 else self.bank_box(column - 1, "a")[2]

    def channels(self):
        """Widths of the channels between macros, and of the hub and strip."""
        lane, lower = self.lane_box(0), self.lane_box(COLUMNS)
        widths = {
            "west margin": self.columns[0][0] - self.core[0],
            "middle": self.columns[1][0] - self.columns[0][1],
            "east margin": self.core[2] - self.columns[1][1],
            "lane to bank": self.bank_x - self.tile.width,
            "lane to lane": lane[1] - lower[3],
            "bank to bank": self.bank_box(0, "b")[1] - self.bank_box(COLUMNS, "a")[3],
            "hub height": self.hub[3] - self.core[1],
            "north strip": self.core[3] - self.north[1],
        }
        return {k: round(v, 4) for k, v in widths.items()}

    def side_channels(self):
        """Narrow channels beside the lanes: wires only, no cells."""
        boxes = []
        for lane in self.lanes:
            x0, y0, x1, y1 = self.lane_box(lane)
            boxes.append((self.column_west(lane % COLUMNS), y0, x0, y1))
            boxes.append((x1, y0, self.banks[(lane, "a")][0], y1))
        # The east margin beside each bank stack, but not beside the gaps
        # between stacks, whose rows run to the core edge.
        for row in range(ROWS):
            lane = COLUMNS * row + COLUMNS - 1
            low, high = self.bank_box(lane, "b"), self.bank_box(lane, "a")
            boxes.append((self.columns[-1][1], low[1], self.core[2], high[3]))
        return [tuple(round(v, 4) for v in b) for b in boxes]

    def row_channels(self):
        """Channels between the rows, from the column's west edge across the
        lane and on through the gap between the bank stacks: repeaters only."""
        boxes = []
        for lane in range(COLUMNS * (ROWS - 1)):
            above = self.lane_box(lane)
            below = self.lane_box(lane + COLUMNS)
            column = lane % COLUMNS
            east = self.bank_box(lane, "a")[2]
            boxes.append((self.column_west(column), below[3], east, above[1]))
        return [tuple(round(v, 4) for v in b) for b in boxes]

    def bank_gaps(self):
        """Gap between a lower row's bank stack and the stack above it,
        across the bank column, for each lane below the north row."""
        gaps = {}
        for lane in range(COLUMNS, COLUMNS * ROWS):
            upper = self.bank_box(lane - COLUMNS, "b")
            lower = self.bank_box(lane, "a")
            gaps[lane] = (lower[0], lower[3], lower[2], upper[1])
        return {k: tuple(round(v, 4) for v in box) for k, box in gaps.items()}

    def north_spans(self, column, west, east):
        """West to east parts of a column's strip between west and east, by
        row: row 0 above the side channel, row 3 above the lane and the
        band east of it, and rows 1 and 2 above the rest of the bank column."""
        lane_west, lane_east = self.lane_box(column)[0], self.lane_box(column)[2]
        row0_end = max(lane_west, self.north_edges(column)[0] + NORTH_SLICE)
        row3_end = lane_east + ROW3_EAST
        width = (east - row3_end) / 2
        return {0: (west, row0_end), 3: (row0_end, row3_end),
                1: (row3_end, row3_end + width), 2: (row3_end + width, east)}

    def north_edges(self, column):
        """West and east edge of a column's fences in the strip."""
        middle = self.width / 2
        if column == 0:
            return (self.core[0], middle - NORTH_CENTRE / 2)
        return (middle + NORTH_CENTRE / 2, self.core[2])

    def north_bands(self):
        """Part of the north edge for each lane's ingress pins. Row 0's band
        ends at its lane and row 3's holds only the pins of the bits that keep
        the bank column, since the others sit right above the lane's own pins.
        The encoder clock and reset take the centre."""
        middle = self.width / 2
        bands = {"centre": (middle - 1.0, middle + 1.0)}
        for column in range(COLUMNS):
            west, east = (self.core[0], middle - 1.0) if column == 0 else (middle + 1.0, self.core[2])
            for row, span in self.north_spans(column, west, east).items():
                bands[row * COLUMNS + column] = span
            lane_west, lane_east = self.lane_box(column)[0], self.lane_box(column)[2]
            bands[column] = (west, lane_west)
            bands[3 * COLUMNS + column] = (lane_east, lane_east + ROW3_EAST)
        return {k: (round(a, 4), round(b, 4)) for k, (a, b) in bands.items()}

    def north_regions(self):
        """Fences of the slices in the north strip, each under its lane's
        pins, and of the encoder clock's logic at the centre."""
        middle = self.width / 2
        y0 = self.north[1] + NORTH_FREE
        y1 = self.core[3]
        regions = {"centre": (middle - NORTH_CENTRE / 2, y0, middle + NORTH_CENTRE / 2, y1)}
        for column in range(COLUMNS):
            for row, (x0, x1) in self.north_spans(column, *self.north_edges(column)).items():
                regions[row * COLUMNS + column] = (x0, y0, x1, y1)
        return {k: tuple(round(v, 4) for v in box) for k, box in regions.items()}

    def south_region(self):
        """Fence of the lane clock's root and the calendar at the south centre."""
        middle = self.width / 2
        width, height = SOUTH_CENTRE
        box = (middle - width / 2, self.core[1], middle + width / 2, self.core[1] + height)
        return tuple(round(v, 4) for v in box)

    def south_bands(self):
        """Halves of the south edge for the tributary labels, and the centre."""
        middle = self.width / 2
        centre = 6.0
        return {
            "west": (self.core[0], round(middle - centre / 2, 4)),
            "centre": (round(middle - centre / 2, 4), round(middle + centre / 2, 4)),
            "east": (round(middle + centre / 2, 4), self.core[2]),
        }

    def west_band(self):
        """Ring and scan pins beside the hub, at the south-west."""
        row = self.row_spans[-1]
        return (self.core[1], round((row[0] + row[1]) / 2, 4))

    def strap_positions(self, layer, net):
        """Left edge of every strap of a net on a vertical layer."""
        width, spacing, pitch, offset = STRAPS[layer]
        first = self.core[0] + offset + (0 if net == "VDD" else width + spacing)
        xs = []
        x = first
        while x + width <= self.core[2] + 1e-6:
            xs.append(round(x, 4))
            x += pitch
        return xs

    def feed_points(self, net):
        """Crossings of the parent's M8 straps with our M7 straps of a net."""
        width = STRAPS["M7"][0]
        points = []
        y = FEED_OFFSET[net]
        while y < self.height:
            if self.core[1] <= y <= self.core[3]:
                for x in self.strap_positions("M7", net):
                    points.append((round(x + width / 2, 4), round(y, 4)))
            y += FEED_PITCH
        return points


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def tcl_array(fp):
    """Pairs for Tcl's array set."""
    pairs = {
        "die": tcl_list(fp.die),
        "core": tcl_list(fp.core),
        "hub": tcl_list(fp.hub),
        "north": tcl_list(fp.north),
        "side_channels": "{" + " ".join(tcl_list(b) for b in fp.side_channels()) + "}",
        "row_channels": "{" + " ".join(tcl_list(b) for b in fp.row_channels()) + "}",
        "lane_m7_share": f"{LANE_M7_SHARE:g}",
        "row3_over_lanes": f"{ROW3_OVER_LANES:g}",
        "west_band": tcl_list(fp.west_band()),
    }
    for lane, origin in fp.lanes.items():
        pairs[f"lane,{lane}"] = tcl_list(origin)
        pairs[f"lane_box,{lane}"] = tcl_list(fp.lane_box(lane))
    for (lane, bank), origin in fp.banks.items():
        pairs[f"bank,{lane},{bank}"] = tcl_list(origin)
    for lane, box in fp.bank_gaps().items():
        pairs[f"bank_gap,{lane}"] = tcl_list(box)
    for lane, band in fp.north_bands().items():
        pairs[f"north_band,{lane}"] = tcl_list(band)
    for name, band in fp.south_bands().items():
        pairs[f"south_band,{name}"] = tcl_list(band)
    for name, box in fp.north_regions().items():
        pairs[f"north_region,{name}"] = tcl_list(box)
    pairs["south_region"] = tcl_list(fp.south_region())
    for layer, values in STRAPS.items():
        pairs[f"straps,{layer}"] = tcl_list(values)
    return "\n".join(f"{key} {value}" for key, value in pairs.items())


def feed_points_toml(fp):
    lines = [
        "# Feed points for the IR drop of the top: crossings of the parent's M8",
        f"# straps ({FEED_PITCH:g} um apart for each rail) with the top's M7 straps.",
        "# Generated by: flow/top/floorplan.py feed-points",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M7", {x:g}, {y:g}]' for x, y in fp.feed_points(net))
        lines.append(f"sources.{net} = [{points}]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["die", "core", "tcl", "feed-points", "summary"])
    args = parser.parse_args()
    fp = Floorplan()

    if args.what == "die":
        print(" ".join(f"{v:g}" for v in fp.die))
    elif args.what == "core":
        print(" ".join(f"{v:g}" for v in fp.core))
    elif args.what == "tcl":
        print(tcl_array(fp))
    elif args.what == "feed-points":
        print(feed_points_toml(fp))
    else:
        print(f"die           {fp.width} x {fp.height} um")
        print(f"lane          {fp.tile.width} x {fp.tile.height} um, banks from "
              f"{fp.bank_x} um")
        for name, width in fp.channels().items():
            print(f"{name:14s}{width} um")
        for net in ("VDD", "VSS"):
            print(f"feed points   {len(fp.feed_points(net))} on {net}")

    for name, width in fp.channels().items():
        if not name.startswith(("hub", "north")) and width > CHANNEL_MAX:
            sys.exit(f"floorplan.py: {name} is {width} um, over {CHANNEL_MAX}")


if __name__ == "__main__":
    main()
