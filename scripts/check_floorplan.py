#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 3.0
LANE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.03
CHANNEL_UM = 12.0
EDGE_TOLERANCE_UM = 1.0
LANE_CHAINS = 4
TOP_CHAINS = 16
TOP_LAYER = {"lane": "M6", "top": "M7"}
LANE_MASTER = "fmap_lane"
SRAM_MASTER = "fakeram7_64x256"

# Pin sides of each level, first matching pattern wins
SIDES = {
    "lane": [
        (r"in_(valid|data|last|ready|stop|busy)\b.*|fec_clk", "north"),
        (r"bank_[ab]_.*", "east"),
        (r"cal_.*|bank_ready|eg_.*", "south"),
        (r"lane_clk|ring_clk|ring_.*|rst_.*|lane_id.*|scan_.*", "west"),
    ],
    "top": [
        (r"s_axis\d+_.*|fec_clk|rst_fec_n", "north"),
        (r"trib\d+_.*|sf_sync|dsp_clk_[ab]|rst_dsp_n", "south"),
        (r"ring_.*|rst_ring_n|scan_.*", "west"),
    ],
}

# Pins through which a scan chain passes, by master prefix
CHAIN_CELLS = {
    "SDF": ("SI", ("QN", "Q")),
    "DLL": ("D", ("Q",)),
    "DHL": ("D", ("Q",)),
}
PASS_CELLS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y")}
# The top gates each lane's scan inputs and its own scan outputs with scan_mode.
MODE_GATES = {"AND2": ("A", "B", "Y")}
SCAN_MODE_PORT = "scan_mode"
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
SITES = {}


class Failures:
    def __init__(self, pending):
        self.rows = []
        self.pending = pending

    def check(self, rule, ok, text):
        self.rows.append((rule, ok, text))
        print(f"{'ok  ' if ok else 'open' if rule in self.pending else 'FAIL'} {rule}: {text}")


def pending_rules(path, level):
    """Rules of this level that signoff/pending lists as floorplan/LEVEL/RULE."""
    if not path:
        return set()
    prefix = f"floorplan/{level}/"
    with open(path) as handle:
        keys = [line.split()[0] for line in handle if line.strip() and not line.lstrip().startswith("#")]
    return {key[len(prefix):] for key in keys if key.startswith(prefix)}


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else ""
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                SITES[name] = (float(size.group(1)), float(size.group(2)))
    return masters


# DEF

def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = [float(v) / units for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    xs, ys = points[0::2], points[1::2]
    design = {"die": (min(xs), min(ys), max(xs), max(ys))}

    rows = []
    for x, y, orient, count_x, count_y, step_x, step_y, site in (
        (m.group(3), m.group(4), m.group(5), m.group(6), m.group(7), m.group(8), m.group(9), m.group(2))
        for m in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    ):
        site_width, site_height = SITES.get(site, (0.0, 0.0))
        width = (int(count_x) - 1) * int(step_x) / units + site_width
        height = (int(count_y) - 1) * int(step_y) / units + site_height
        rows.append((float(x) / units, float(y) / units, width, height))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = plain(words[1]), words[2]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else "",
            "halo": tuple(float(v) / units for v in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = plain(statement.split()[1])
        layers = re.findall(r"\+\s*LAYER\s+(\w+)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pins[name] = {
            "layers": layers,
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        words = statement.split()
        name = plain(words[1])
        head = statement.split("+")[0]
        nets[name] = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+)", statement))
    design["special_layers"] = special_layers

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in statement and "SOFT" not in statement and "PARTIAL" not in statement:
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                x0, y0, x1, y1 = (float(v) / units for v in rect)
                blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    design["blockages"] = blockages
    return design


def outline(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


# Flow settings

def flow_settings(config, names):
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={os.path.abspath(config)}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            values[name] = value.strip()
    if result.returncode != 0 or len(values) != len(names):
        sys.exit(f"check_floorplan: could not read {', '.join(names)} from {config}\n{result.stderr[-2000:]}")
    return values


def netlist_area(path, masters):
    area, unknown = 0.0, set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as handle:
        for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", handle.read(), re.M):
            master = match.group(1)
            if master in keywords:
                continue
            if master not in masters:
                unknown.add(master)
                continue
            if masters[master]["class"].startswith("CORE"):
                area += masters[master]["width"] * masters[master]["height"]
    return area, unknown


# Checks

# The 2:1 is the lane's outline, which flow/tile.py aims at. The core's
# aspect is higher by the margins, and is only printed.
def check_outline(design, results):
    core = core_box(design)
    if core is None:
        results.check("aspect", False, "the DEF has no rows")
        return
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ok = abs(height / width - LANE_ASPECT) <= LANE_ASPECT * ASPECT_TOLERANCE
    results.check("aspect", ok, f"outline {width:.2f} x {height:.2f} um, height to width {height / width:.3f} "
                  f"(target {LANE_ASPECT:g}); core {core_width:.2f} x {core_height:.2f} um, {core_height / core_width:.3f}")


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows))


def check_utilization(design, masters, netlist, results):
    core = core_box(design)
    if core is None:
        results.check("utilization", False, "the DEF has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = sum(
        masters[c["master"]]["width"] * masters[c["master"]]["height"]
        for c in design["components"].values()
        if c["master"] in masters and masters[c["master"]]["class"].startswith("CORE")
        and not masters[c["master"]]["class"].startswith(PHYSICAL_CLASSES)
    )
    print(f"     placed cells cover {100 * placed / core_area:.1f}% of the core")
    if not netlist:
        results.check("utilization", False, "no synthesized netlist given, so the floorplan utilization is unknown")
        return
    area, unknown = netlist_area(netlist, masters)
    if unknown:
        results.check("utilization", False, f"cells without a LEF in {netlist}: {', '.join(sorted(unknown)[:5])}")
        return
    pct = 100 * area / core_area
    ok = abs(pct - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    results.check("utilization", ok, f"synthesized cells {area:.1f} um2 on a core of {core_area:.1f} um2: {pct:.1f}% (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


def check_pin_sides(design, level, results):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in SIDES[level] if re.fullmatch(pattern, name)), None)
        if not pin["placed"]:
            wrong.append(f"{name} unplaced")
            continue
        distance = {"north": y1 - pin["y"], "south": pin["y"] - y0, "east": x1 - pin["x"], "west": pin["x"] - x0}
        # A pin in a corner touches two edges, and either may be its planned one.
        sides = [side for side, gap in distance.items() if gap <= EDGE_TOLERANCE_UM]
        if not sides:
            wrong.append(f"{name} off the die edge")
        elif wanted is None:
            wrong.append(f"{name} has no side in the plan")
        elif wanted not in sides:
            wrong.append(f"{name} on the {' and '.join(sides)} edge, planned {wanted}")
    count = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    results.check("pins", not wrong and count > 0, f"{count} signal pins, " + (f"{len(wrong)} misplaced: {'; '.join(wrong[:6])}" if wrong else "each on its planned edge"))


def check_keepouts(design, masters, halo_default, results):
    keepouts = list(design["blockages"])
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            box = outline(component, masters)
            halo = component["halo"] or halo_default
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("CORE") or not component["placed"]:
            continue
        box = outline(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            inside.append(name)
    results.check("keepouts", not inside, f"{len(keepouts)} keep-outs, " + (f"{len(inside)} cells inside: {', '.join(inside[:5])}" if inside else "no cell inside"))


def pins_of(design):
    """{(instance, pin): net} and {net: [(instance, pin)]}, with ports as ('PIN', name)."""
    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    return by_pin


def chain_role(master):
    for prefix, pins in CHAIN_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def pass_role(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def mode_gate_role(master):
    for prefix, pins in MODE_GATES.items():
        if master.startswith(prefix):
            return pins
    return None


def scan_mode_nets(design, by_pin):
    """Nets that carry the scan_mode port, through buffers."""
    start = by_pin.get(("PIN", SCAN_MODE_PORT))
    waiting, found = [start] if start else [], set()
    while waiting:
        net = waiting.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design["nets"].get(net, []):
            master = design["components"].get(instance, {}).get("master", "")
            if master.startswith(("BUF", "HB")) and pin == "A" and (instance, "Y") in by_pin:
                waiting.append(by_pin[(instance, "Y")])
    return found


def next_element(design, by_pin, net, level, seen, mode_nets=frozenset()):
    """The next chain element on a net, following buffers, inverters and the
    scan_mode gates."""
    waiting, found, visited = [net], [], set()
    while waiting:
        current = waiting.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in design["nets"].get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = design["components"].get(instance, {}).get("master", "")
            role = chain_role(master)
            if role and pin == role[0]:
                found.append((instance, pin))
            elif level == "top" and master == LANE_MASTER and pin.startswith("scan_in"):
                found.append((instance, pin))
            elif (buffer := pass_role(master)) and pin == buffer[0] and (instance, buffer[1]) in by_pin:
                waiting.append(by_pin[(instance, buffer[1])])
            elif (gate := mode_gate_role(master)) and pin in gate[:2] and (instance, gate[2]) in by_pin:
                other = gate[1] if pin == gate[0] else gate[0]
                if by_pin.get((instance, other)) in mode_nets:
                    waiting.append(by_pin[(instance, gate[2])])
    found = [item for item in dict.fromkeys(found) if item not in seen]
    return found


def trace_chains(design, level):
    """{chain: (flops, lane_hops, end, problem)} from each scan_in port."""
    by_pin = pins_of(design)
    mode_nets = scan_mode_nets(design, by_pin) if level == "top" else frozenset()
    chains = {}
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        index = int(re.search(r"\d+", port).group())
        net = by_pin.get(("PIN", port))
        flops, hops, seen, problem, end = 0, [], set(), None, None
        while net is not None and problem is None:
            found = next_element(design, by_pin, net, level, seen, mode_nets)
            if len(found) != 1:
                problem = f"{'no' if not found else len(found)} next elements after net {net}"
                break
            element = found[0]
            seen.add(element)
            instance, pin = element
            if instance == "PIN":
                end = pin
                break
            master = design["components"][instance]["master"]
            if master == LANE_MASTER:
                hops.append((instance, pin))
                net = by_pin.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            if master.startswith("SDF"):
                flops += 1
            outputs = chain_role(master)[1]
            net = next((by_pin[(instance, out)] for out in outputs if (instance, out) in by_pin), None)
            if net is None:
                problem = f"{instance} drives nothing"
        if problem is None and end is None:
            problem = "the chain stops before a scan output"
        chains[index] = (flops, hops, end, problem)
    return chains


def check_scan(design, level, results):
    chains = trace_chains(design, level)
    wanted = LANE_CHAINS if level == "lane" else TOP_CHAINS
    results.check("scan/count", len(chains) == wanted, f"{len(chains)} chains (planned {wanted})")
    broken = [f"chain {i}: {c[3]}" for i, c in sorted(chains.items()) if c[3]]
    misrouted = [f"chain {i} ends at {c[2]}" for i, c in sorted(chains.items()) if not c[3] and plain(c[2]) != f"scan_out[{i}]"]
    results.check("scan/ends", not broken and not misrouted and bool(chains), "; ".join(broken + misrouted)[:400] or "every chain runs from scan_in[i] to scan_out[i]")
    lengths = [c[0] for c in chains.values() if not c[3]]
    total = sum(1 for c in design["components"].values() if c["master"].startswith("SDF"))
    results.check("scan/stitched", total > 0 and sum(lengths) == total, f"{sum(lengths)} of {total} scan flops on the chains")
    if lengths:
        results.check("scan/balance", max(lengths) - min(lengths) <= 1, f"{'top segments' if level == 'top' else 'chains'} of {min(lengths)} to {max(lengths)} flops")
    if level == "top":
        lanes = sorted(name for name, c in design["components"].items() if c["master"] == LANE_MASTER)
        wrong = []
        for index, (_, hops, _, problem) in sorted(chains.items()):
            if problem:
                continue
            lane = lanes[index // 2] if index // 2 < len(lanes) else None
            planned = [(lane, f"scan_in[{2 * (index % 2)}]"), (lane, f"scan_in[{2 * (index % 2) + 1}]")]
            if hops != planned:
                wrong.append(f"chain {index} passes {hops}")
        results.check("scan/lanes", not wrong, "; ".join(wrong[:4]) or "each chain passes its lane's two chains")


def lane_of_banks(design):
    """{sram instance: (lane instance, bank letter)} from the nets between them."""
    found = {}
    for connections in design["nets"].values():
        lanes = [(i, p) for i, p in connections if design["components"].get(i, {}).get("master") == LANE_MASTER and p.startswith("bank_")]
        srams = [i for i, p in connections if design["components"].get(i, {}).get("master") == SRAM_MASTER]
        for lane, pin in lanes:
            for sram in srams:
                found.setdefault(sram, (lane, pin[5]))
    return found


def check_macros(design, masters, results):
    components = design["components"]
    lanes = {n: c for n, c in components.items() if c["master"] == LANE_MASTER}
    srams = {n: c for n, c in components.items() if c["master"] == SRAM_MASTER}
    results.check("macros/count", len(lanes) == 8 and len(srams) == 16, f"{len(lanes)} lanes and {len(srams)} banks (planned 8 and 16)")
    wrong = [f"{n} is {c['orient']}" for n, c in sorted(lanes.items()) if c["orient"] != "N"]
    results.check("macros/lanes", not wrong and bool(lanes), "; ".join(wrong) or "every lane is placed N")

    owners = lane_of_banks(design)
    wrong, tiles = [], defaultdict(list)
    for name, sram in sorted(srams.items()):
        if name not in owners:
            wrong.append(f"{name} is wired to no lane")
            continue
        lane, letter = owners[name]
        box, lane_box = outline(sram, masters), outline(components[lane], masters)
        pin_side = {"N": "west", "FS": "west", "S": "east", "FN": "east"}.get(sram["orient"], "rotated")
        if pin_side != "west":
            wrong.append(f"{name} is {sram['orient']}, its pins face {pin_side}")
        gap = box[0] - lane_box[2]
        if not 0 <= gap <= CHANNEL_UM:
            wrong.append(f"{name} stands {gap:.2f} um east of {lane}")
        tiles[lane].append((letter, box))
    for lane, banks in sorted(tiles.items()):
        letters = {letter: box for letter, box in banks}
        if sorted(letters) != ["a", "b"] or letters["a"][1] < letters["b"][3] - 1e-6:
            wrong.append(f"{lane} lacks bank A stacked over bank B")
    results.check("macros/banks", not wrong and bool(srams), "; ".join(wrong[:6]) or "each bank faces its lane with A over B")

    boxes = []
    for lane, banks in tiles.items():
        box = outline(components[lane], masters)
        for _, bank in banks:
            box = (min(box[0], bank[0]), min(box[1], bank[1]), max(box[2], bank[2]), max(box[3], bank[3]))
        boxes.append((lane, box))
    wide = []
    for lane, box in boxes:
        for other, other_box in boxes:
            if other == lane:
                continue
            beside = box[1] < other_box[3] and other_box[1] < box[3] and other_box[0] >= box[2]
            above = box[0] < other_box[2] and other_box[0] < box[2] and other_box[1] >= box[3]
            gap = other_box[0] - box[2] if beside else other_box[1] - box[3] if above else None
            if gap is None:
                continue
            between = any(overlaps(third, (box[2], box[1], other_box[0], box[3]) if beside else (box[0], box[3], box[2], other_box[1]))
                          for name, third in boxes if name not in (lane, other))
            if not between and gap > CHANNEL_UM + 1e-6:
                wide.append(f"{lane} to {other}: {gap:.2f} um")
    results.check("channels", not wide and len(boxes) == 8, "; ".join(wide[:6]) or f"every channel between the {len(boxes)} tiles is at most {CHANNEL_UM:g} um")


def check_layers(design, level, settings, results):
    top = TOP_LAYER[level]
    results.check("layers/flow", settings["MAX_ROUTING_LAYER"] == top, f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']} (planned {top})")
    used = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    used |= design["routed_layers"] | design["special_layers"]
    above = sorted(layer for layer in used if layer_number(layer) > layer_number(top))
    results.check("layers/def", not above, f"pins and wires use {', '.join(sorted(used, key=layer_number)) or 'no layer'}" + (f", above {top}: {', '.join(above)}" if above else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--netlist", help="the synthesized netlist that the floorplan was sized for")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the lane's at the top")
    parser.add_argument("--pending", help="list of open items, whose floorplan/LEVEL/RULE rows are not counted as failures")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef"))) + args.lef
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    settings = flow_settings(args.config, ["MAX_ROUTING_LAYER", "MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    halo = [float(v) for v in settings["MACRO_PLACE_HALO"].split()[:2]]
    halo = halo * 2 if len(halo) == 2 else [float(settings[f"MACRO_ROWS_HALO_{axis}"] or 0) for axis in "XYXY"]

    missing = sorted({c["master"] for c in design["components"].values()} - masters.keys())
    if missing:
        sys.exit(f"check_floorplan: no LEF for {', '.join(missing[:5])}")

    results = Failures(pending_rules(args.pending, args.level))
    if args.level == "lane":
        check_outline(design, results)
        check_utilization(design, masters, args.netlist, results)
    check_pin_sides(design, args.level, results)
    check_keepouts(design, masters, halo, results)
    if args.level == "top":
        check_macros(design, masters, results)
    check_scan(design, args.level, results)
    check_layers(design, args.level, settings, results)

    failed = [rule for rule, ok, _ in results.rows if not ok and rule not in results.pending]
    stale = sorted(results.pending - {rule for rule, ok, _ in results.rows if not ok})
    for rule in stale:
        print(f"FAIL floorplan/{args.level}/{rule}: the pending row covers nothing that fails, so it must go")
    print(f"check_floorplan on the {args.level}: {len(results.rows)} rules, {len(failed)} failed, "
          f"{len(results.pending) - len(stale)} open")
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
