#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design.

Registers, ports and macro pins keep their names from one synthesis to the
next, and the gates between them do not. Both netlists are simulated on the
same random values at those leaves, and every register input, macro input
and output whose function changed is a changed point. Its new cone is then
built from the patched netlist, reusing any net of the released layout that
already computes a wanted function, and the dead gates that the change leaves
in the released layout are counted. The plan goes out as a table, a text
summary and Tcl edits for the layout ECO.
"""

import argparse
import collections
import gzip
import hashlib
import re
import sys


def fail(message):
    print(f"FAIL netlist patch: {message}")
    sys.exit(1)


# Liberty

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
BUS_RE = re.compile(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')
STATE_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*true\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = False

    @property
    def combinational(self):
        return not self.state and self.outputs and all(f is not None for f in self.outputs.values())


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line) or BUS_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if STATE_RE.match(line):
                    cell.state = True
                    continue
                if pin is None:
                    continue
                match = DIRECTION_RE.match(line)
                if match:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = FUNCTION_RE.match(line)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                if CLOCK_RE.match(line):
                    cell.clocks.add(pin)
    return cells


def compile_function(text, inputs):
    expression = text.strip()
    if expression in ("0", "1"):
        return None, int(expression)
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return compile(python, text, "eval"), None


# Verilog

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = text.find("module ")
        if start < 0:
            fail(f"{path} holds no module")
        body = text[text.index(";", start) + 1:text.index("endmodule", start)]
        for statement in body.split(";"):
            tokens = TOKEN_RE.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, tokens[1:], statement)
            elif head == "assign":
                fail(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            else:
                self.instance(tokens, statement)

    def declare(self, kind, tokens, statement):
        if kind == "wire":
            return
        low = high = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        names = [token for token in tokens if token != ","]
        target = self.inputs if kind == "input" else self.outputs
        if kind == "inout":
            fail(f"{self.path}: inout ports are not read")
        for name in names:
            name = name.lstrip("\\")
            if high is None:
                target.append(name)
            else:
                step = 1 if high >= low else -1
                target.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))

    def instance(self, tokens, statement):
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{self.path}: unread statement {statement.strip()[:80]}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1].lstrip("\\")
                if tokens[position + 2] != "(":
                    fail(f"{self.path}: unread connection in {name}")
                depth, close = 0, position + 2
                while True:
                    if tokens[close] == "(":
                        depth += 1
                    elif tokens[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                nets = self.net_names(tokens[position + 3:close], name)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                position = close + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def net_names(self, tokens, instance):
        """The nets of one connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{" and tokens[-1] == "}":
            nets = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    nets.extend(self.net_names(part, instance))
                    part = []
                else:
                    part.append(token)
            return nets
        if len(tokens) == 1:
            token = tokens[0]
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if any(c in "xXzZ" for c in digits):
                    fail(f"{self.path}: constant {token} on {instance}")
                number = int(digits, base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            return [token.lstrip("\\")]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{tokens[0].lstrip(chr(92))}[{tokens[2]}]"]
        fail(f"{self.path}: unread net {' '.join(tokens)} on {instance}")

    def connect(self, library):
        unknown = sorted({cell for cell, pins in self.instances.values() if pins and cell not in library})
        if unknown:
            fail(f"{self.path}: cells without a library view: {', '.join(unknown[:10])}")
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue
            view = library[cell]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in view.outputs or (pin not in view.inputs and base in view.outputs):
                    if net in self.drivers:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                elif pin in view.inputs or base in view.inputs:
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{self.path}: {cell} has no pin {pin}")


# Random simulation

class Simulation:
    def __init__(self, netlist, library, width):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.compiled = {}

    def leaf_value(self, key):
        digest = hashlib.shake_256(key.encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")

    def leaf_key(self, net):
        """The name of a net that is a leaf in both netlists, or None."""
        if net in ("1'b0", "1'b1"):
            return net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return f"port {net}"
            return f"undriven {net}"
        name, pin = driver
        cell = self.library[self.netlist.instances[name][0]]
        if cell.combinational:
            return None
        return f"{name}/{pin}"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key == "1'b0":
                    self.values[current] = 0
                elif key == "1'b1":
                    self.values[current] = self.mask
                else:
                    self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell_name, pins = self.netlist.instances[name]
            cell = self.library[cell_name]
            missing = [pins[i] for i in cell.inputs if i in pins and pins[i] not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: combinational loop through {name}")
                stack.extend(missing)
                continue
            code, constant = self.function(cell, pin)
            if code is None:
                result = self.mask if constant else 0
            else:
                inputs = {i: self.values[pins[i]] if i in pins else 0 for i in cell.inputs}
                result = eval(code, {}, {"v": inputs}) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.compiled[key]


def compare_points(netlist, library):
    """Every input of a register, latch or macro, and every output port."""
    points = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = library[cell_name]
        if cell.combinational:
            continue
        for pin in cell.inputs:
            if pin in pins:
                points[f"{name}/{pin}"] = pins[pin]
    for port in netlist.outputs:
        points[f"port {port}"] = port
    return points


# Patch

class Patch:
    def __init__(self, patched, released, final, library, new_sim, old_sim, prefix):
        self.patched = patched
        self.released = released
        self.final = final
        self.library = library
        self.new_sim = new_sim
        self.old_sim = old_sim
        self.prefix = prefix
        self.by_value = collections.defaultdict(list)
        self.cells = []
        self.built = {}
        self.reused = {}
        self.count = 0

    def index_released(self):
        for net in list(self.released.drivers) + self.released.inputs:
            if self.final_net(net) is None:
                continue
            self.by_value[self.old_sim.value(net)].append(net)

    def final_net(self, net):
        """The released layout's net that carries a released netlist's net."""
        if net in self.final.drivers or net in self.final.loads:
            if net in self.final.inputs:
                return self.port_buffer_output(net)
            return net
        return None

    def port_buffer_output(self, port):
        loads = self.final.loads.get(port, [])
        if len(loads) == 1:
            name, _ = loads[0]
            cell_name, pins = self.final.instances[name]
            cell = self.library[cell_name]
            if cell.combinational and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                output = next(iter(cell.outputs))
                if cell.outputs[output] == cell.inputs[0]:
                    return pins[output]
        return port

    def leaf_net(self, net):
        """A leaf of the patched netlist as the released layout names it."""
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.patched.drivers.get(net)
        if driver is None:
            if net in self.patched.inputs:
                return self.final_net(net) or fail(f"port {net} is not in the released layout")
            fail(f"net {net} of the patched netlist has no driver")
        name, pin = driver
        cell_name, pins = self.final.instances.get(name, (None, None))
        if cell_name is None:
            fail(f"{name} of the patched netlist is not in the released layout")
        if pin not in pins:
            fail(f"{name}/{pin} is not connected in the released layout")
        return pins[pin]

    def realize(self, net):
        """The released layout's net that carries net, built where needed."""
        if net in self.built:
            return self.built[net]
        value = self.new_sim.value(net)
        key = self.new_sim.leaf_key(net)
        if key is not None and key not in ("1'b0", "1'b1"):
            result = self.leaf_net(net)
        elif self.by_value.get(value) and not self.single_input(net):
            candidates = self.by_value[value]
            result = self.final_net(sorted(candidates, key=lambda n: (n not in self.released.drivers, n))[0])
            self.reused[net] = result
        else:
            result = self.copy(net)
        self.built[net] = result
        return result

    def single_input(self, net):
        """Buffers and inverters are copied beside their loads rather than reused
        from the release, where they may stand far away."""
        driver = self.patched.drivers.get(net)
        if driver is None:
            return False
        cell = self.library[self.patched.instances[driver[0]][0]]
        return cell.combinational and len(cell.inputs) == 1

    def copy(self, net):
        name, pin = self.patched.drivers.get(net, (None, None))
        if name is None:
            fail(f"constant {net} is not carried by any net of the released layout")
        cell_name, pins = self.patched.instances[name]
        cell = self.library[cell_name]
        if len(cell.outputs) != 1:
            fail(f"{name} ({cell_name}) has more than one output")
        self.count += 1
        new_name = f"{self.prefix}_cell_{self.count}"
        new_net = f"{self.prefix}_net_{self.count}"
        self.built[net] = new_net
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.realize(pins[input_pin])
        connections[pin] = new_net
        self.cells.append((new_name, cell_name, connections, name))
        return new_net


def dead_cells(final, library, reconnects, cells):
    """Cells of the released layout that the patch leaves without a load."""
    loads = collections.defaultdict(set, {net: set(pins) for net, pins in final.loads.items()})
    for instance, pin, old, new in reconnects:
        loads[old].discard((instance, pin))
        loads[new].add((instance, pin))
    for name, cell_name, connections, _ in cells:
        for pin, net in connections.items():
            if pin in library[cell_name].inputs:
                loads[net].add((name, pin))
    outputs = set(final.outputs)
    dead = []
    work = [old for _, _, old, _ in reconnects]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or loads[net] or net in outputs or net not in final.drivers:
            continue
        seen.add(net)
        name, _ = final.drivers[net]
        cell_name, pins = final.instances[name]
        cell = library[cell_name]
        if not cell.combinational:
            continue
        if any(loads[pins[p]] or pins[p] in outputs for p in cell.outputs if p in pins):
            continue
        dead.append((name, cell_name))
        for input_pin in cell.inputs:
            if input_pin in pins:
                input_net = pins[input_pin]
                loads[input_net].discard((name, input_pin))
                work.append(input_net)
    return dead


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="the released synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--final", required=True, help="the released layout's netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of every cell")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--table", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    released = Netlist(args.released)
    patched = Netlist(args.patched)
    final = Netlist(args.final)
    for netlist in (released, patched, final):
        netlist.connect(library)

    if sorted(released.inputs) != sorted(patched.inputs) or sorted(released.outputs) != sorted(patched.outputs):
        fail("the two netlists have different ports")
    old_sim = Simulation(released, library, args.patterns)
    new_sim = Simulation(patched, library, args.patterns)
    old_points = compare_points(released, library)
    new_points = compare_points(patched, library)
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        fail(f"registers or pins added or removed: {(only_old + only_new)[:10]}")

    changed = sorted(p for p in new_points if new_sim.value(new_points[p]) != old_sim.value(old_points[p]))
    print(f"Compare points: {len(new_points)}, of which {len(changed)} changed")
    if not changed:
        fail("no compare point changed, so the patched netlist equals the released one")

    patch = Patch(patched, released, final, library, new_sim, old_sim, args.prefix)
    patch.index_released()
    reconnects = []
    for point in changed:
        if point.startswith("port "):
            fail(f"output {point} changed; the patch handles register and macro inputs only")
        instance, pin = point.rsplit("/", 1)
        final_cell = final.instances.get(instance)
        if final_cell is None or pin not in final_cell[1]:
            fail(f"{point} is not in the released layout")
        old = final_cell[1][pin]
        new = patch.realize(new_points[point])
        if new == old:
            fail(f"{point} would keep its net {old}")
        reconnects.append((instance, pin, old, new))
    dead = dead_cells(final, library, reconnects, patch.cells)

    cone_sizes = {}
    for point in changed:
        for netlist, points, label in ((released, old_points, "released"), (patched, new_points, "patched")):
            seen, work = set(), [points[point]]
            while work:
                net = work.pop()
                driver = netlist.drivers.get(net)
                if driver is None or driver[0] in seen:
                    continue
                cell_name, pins = netlist.instances[driver[0]]
                if not library[cell_name].combinational:
                    continue
                seen.add(driver[0])
                work.extend(pins[p] for p in library[cell_name].inputs if p in pins)
            cone_sizes[(point, label)] = len(seen)

    with open(args.table, "w") as table:
        table.write("kind\tname\tcell\tdetail\n")
        for point in changed:
            table.write(f"changed\t{point}\t{final.instances[point.rsplit('/', 1)[0]][0]}\t"
                        f"cone {cone_sizes[(point, 'released')]} gates released, {cone_sizes[(point, 'patched')]} patched\n")
        for name, cell_name, connections, source in patch.cells:
            table.write(f"add\t{name}\t{cell_name}\tcopy of {source}\n")
        for instance, pin, old, new in reconnects:
            table.write(f"reconnect\t{instance}/{pin}\t\t{old} -> {new}\n")
        for name, cell_name in sorted(dead):
            table.write(f"remove\t{name}\t{cell_name}\tno load left\n")

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by eco/eco1/netlist_patch.py from {args.patched}; do not edit.\n")
        for name, cell_name, connections, source in patch.cells:
            pins = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(connections.items()))
            tcl.write(f"eco_patch_cell {tcl_name(name)} {cell_name} {{{pins}}}\n")
        for instance, pin, old, new in reconnects:
            tcl.write(f"eco_patch_reconnect {tcl_name(instance)} {pin} {tcl_name(old)} {tcl_name(new)}\n")
        tcl.write(f"eco_patch_expect {len(patch.cells)} {len(reconnects)} {len(dead)}\n")

    registers = sorted({point.rsplit("/", 1)[0] for point in changed})
    print(f"Changed registers: {len(registers)}")
    for point in changed:
        print(f"  {point}: cone of {cone_sizes[(point, 'released')]} gates released, "
              f"{cone_sizes[(point, 'patched')]} patched")
    nets = set()
    for _, _, connections, _ in patch.cells:
        nets.update(connections.values())
    for _, _, old, new in reconnects:
        nets.update((old, new))
    for name, _ in dead:
        nets.update(net for net in final.instances[name][1].values() if net not in ("1'b0", "1'b1"))
    added = collections.Counter(cell_name for _, cell_name, _, _ in patch.cells)
    removed = collections.Counter(cell_name for _, cell_name in dead)
    print(f"Plan: {len(patch.cells)} cells to add, {len(dead)} to remove, 0 to resize, "
          f"{len(reconnects)} pins to reconnect, {len(patch.reused)} nets of the released layout reused, "
          f"{len(nets)} nets with pins changed")
    for label, counter in (("add", added), ("remove", removed)):
        for cell_name, count in sorted(counter.items()):
            print(f"  {label} {count} {cell_name}")


if __name__ == "__main__":
    main()
