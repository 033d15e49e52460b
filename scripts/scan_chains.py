#!/usr/bin/env python3
"""Length and inversion of every scan chain of a gate-level netlist."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

# Kit cells that a chain passes or ends at
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
# The top gates each lane scan input and each scan output with scan_mode; in
# scan mode the gate passes the chain, which the shift simulation checks.
AND_GATE = re.compile(r"^AND2x\d")
PLAIN_FLOP = re.compile(r"^DFF")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.assigns = defaultdict(list)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule") and not statement:
            yield [token]
        else:
            statement.append(token)


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def expression_bits(module, items):
    """Bits of a connection, most significant first."""
    bits, position = [], 0

    def one(position):
        kind, value = items[position]
        if (kind, value) == ("symbol", "{"):
            found, position = [], position + 1
            while items[position] != ("symbol", "}"):
                if items[position] == ("symbol", ","):
                    position += 1
                    continue
                part, position = one(position)
                found += part
            return found, position + 1
        if kind == "const":
            return constant_bits(value), position + 1
        if kind != "name":
            raise ValueError(f"unexpected '{value}' in a connection of {module.name}")
        position += 1
        if position < len(items) and items[position] == ("symbol", "["):
            high = int(items[position + 1][1])
            if items[position + 2] == ("symbol", ":"):
                low = int(items[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{value}[{high}]"], position + 3
        if value in module.widths:
            high, low = module.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
        return [value], position

    while position < len(items):
        part, position = one(position)
        bits += part
    return bits


def declare(module, words):
    direction = words[0][1]
    rest = words[1:]
    width = None
    if rest and rest[0] == ("symbol", "["):
        width = (int(rest[1][1]), int(rest[3][1]))
        rest = rest[5:]
    for kind, value in rest:
        if kind != "name":
            continue
        if width:
            module.widths[value] = width
        if direction in ("input", "output", "inout"):
            module.directions[value] = direction


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                module = Module(statement[1][1])
                modules[module.name] = module
                module.ports = [value for kind, value in statement[2:] if kind == "name"]
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                declare(module, statement)
            elif head == "assign":
                equals = statement.index(("symbol", "="))
                left = expression_bits(module, statement[1:equals])
                right = expression_bits(module, statement[equals + 1:])
                for target, source in zip(left, right):
                    module.assigns[source].append(target)
            else:
                master, name = head, statement[1][1]
                pins, body, position = {}, statement[3:-1], 0
                while position < len(body):
                    if body[position] == ("symbol", "."):
                        pin = body[position + 1][1]
                        depth, end = 0, position + 2
                        while True:
                            if body[end] == ("symbol", "("):
                                depth += 1
                            elif body[end] == ("symbol", ")"):
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = body[position + 3:end]
                        position = end + 1
                    else:
                        position += 1
                module.instances[name] = (master, pins)
    return modules


def link(modules):
    """Pin to net and net to load maps of each module, with ports bit by bit."""
    for module in modules.values():
        module.pin_nets = {}
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, items in pins.items():
                if not items:
                    continue
                bits = expression_bits(module, items)
                if child and pin in child.widths:
                    high, low = child.widths[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                else:
                    names = [pin]
                for pin_bit, net in zip(names, bits):
                    module.pin_nets[(name, pin_bit)] = net
                    module.loads[net].append((name, pin_bit))


def endpoints(modules, module, net, parity):
    """Next chain elements on a net, through buffers, inverters and assigns."""
    waiting, seen = [(net, parity)], set()
    found, latches = [], []
    while waiting:
        net, parity = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.directions.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
            found.append(("port", net, parity))
        for target in module.assigns.get(net, []):
            waiting.append((target, parity))
        for name, pin in module.loads.get(net, []):
            master = module.instances[name][0]
            if master in modules:
                if pin.startswith("scan_in"):
                    found.append(("child", (name, pin), parity))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity))
            elif LATCH.match(master) and pin == "D":
                latches.append(("latch", name, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = module.pin_nets.get((name, "Y"))
                if output:
                    waiting.append((output, parity ^ bool(INVERTER.match(master))))
            elif AND_GATE.match(master) and pin in ("A", "B"):
                output = module.pin_nets.get((name, "Y"))
                if output:
                    waiting.append((output, parity))
    if not found and latches:
        # A latch is a lockup latch only if the chain goes on behind it.
        found = [latch for latch in latches
                 if endpoints(modules, module, module.pin_nets.get((latch[1], "Q"), ""), latch[2])]
    return found


def trace(modules, module, start, cache, chained):
    """(flops, inverted, end port, instances passed) from an input port bit."""
    key = (module.name, start)
    if key in cache:
        return cache[key]
    net, parity, flops, passed, visited = start, 0, 0, [], set()
    while True:
        found = endpoints(modules, module, net, parity)
        if len(found) != 1:
            where = f"{module.name} after net {net}"
            raise ValueError(f"{'no' if not found else len(found)} next chain elements in {where}")
        kind, element, parity = found[0]
        if kind == "port":
            cache[key] = (flops, parity, element, passed)
            return cache[key]
        if element in visited:
            raise ValueError(f"the chain loops at {element} in {module.name}")
        visited.add(element)
        if kind == "child":
            name, pin = element
            child = modules[module.instances[name][0]]
            child_flops, child_parity, child_end, _ = trace(modules, child, pin, cache, chained)
            if child_end != pin.replace("scan_in", "scan_out"):
                raise ValueError(f"{name} takes its chain in at {pin} and out at {child_end}")
            flops += child_flops
            parity ^= child_parity
            passed.append(f"{name}/{pin}")
            net = module.pin_nets.get((name, child_end))
        elif kind == "flop":
            flops += 1
            chained[module.name].add(element)
            if (element, "QN") in module.pin_nets:
                net, parity = module.pin_nets[(element, "QN")], parity ^ 1
            else:
                net = module.pin_nets.get((element, "Q"))
        else:
            net = module.pin_nets.get((element, "Q"))
        if net is None:
            raise ValueError(f"{element} in {module.name} drives nothing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--args", help="file for the testbench's chain plusargs")
    parser.add_argument("--spares", metavar="PREFIX",
                        help="name prefix of spare cells, whose flops must stay off the chains")
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL scan chains: no module {args.top} in {' '.join(args.netlist)}")
    link(modules)
    top = modules[args.top]

    cache, chained, rows, failed = {}, defaultdict(set), [], 0
    for chain in range(args.chains):
        port = f"scan_in[{chain}]"
        try:
            flops, inverted, end, passed = trace(modules, top, port, cache, chained)
            if end != f"scan_out[{chain}]":
                raise ValueError(f"it ends at {end}")
        except ValueError as problem:
            print(f"FAIL chain {chain}: {problem}")
            failed += 1
            continue
        rows.append((chain, flops, inverted))
        print(f"ok   chain {chain}: {flops} flops, {'inverted' if inverted else 'not inverted'}"
              + (f", through {', '.join(passed)}" if passed else ""))

    # A scan flop that no chain reaches would go untested by the shift.
    for module in modules.values():
        scan = {name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)}
        plain = sum(1 for master, _ in module.instances.values() if PLAIN_FLOP.match(master))
        if module.name != args.top and not scan:
            continue
        # Spare flops have their inputs tied and belong on no chain.
        spares = {name for name in scan if args.spares and name.startswith(args.spares)}
        left = sorted(scan - spares - chained[module.name])
        stitched = sorted(spares & chained[module.name])
        print(f"{'FAIL' if left or stitched else 'ok  '} {module.name}: {len(scan)} scan flops, {len(left)} off the chains"
              + (f" ({', '.join(left[:3])})" if left else "") + f", {plain} flops without scan"
              + (f", {len(spares) - len(stitched)} spares off the chains" if args.spares else "")
              + (f", {len(stitched)} spares on a chain ({', '.join(stitched[:3])})" if stitched else ""))
        failed += bool(left) + bool(stitched)

    if failed:
        print(f"FAIL scan chains: {failed} faults")
        return 1
    if args.args:
        with open(args.args, "w") as handle:
            handle.write(f"+chains={args.chains}\n")
            for chain, flops, inverted in rows:
                handle.write(f"+length{chain}={flops}\n+invert{chain}={int(inverted)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
