#!/usr/bin/env python3
"""Proof that the pins which a level's shift constraints except are never sampled in shift"""

import argparse
import gzip
import itertools
import os
import re
import sys


def fail(text):
    print(f"FAIL shift exceptions: {text}")
    sys.exit(1)


# Liberty groups

def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def group_body(text, start):
    """The text between the brace at start and the brace that closes it."""
    depth = 0
    quoted = False
    for at in range(start, len(text)):
        char = text[at]
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:at]
    return None


def find_group(text, kind, name=None):
    """The body of the first group of a kind (and name), with its arguments."""
    label = r'"?(\w+)"?' if name is None else rf'"?{re.escape(name)}"?'
    pattern = rf'\b{kind}\s*\(\s*{label}\s*(?:,\s*"?(\w+)"?\s*)?\)\s*\{{'
    match = re.search(pattern, text)
    if not match:
        return None, None
    body = group_body(text, match.end() - 1)
    return match.groups(), body


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = set(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
        self.state = None
        self.next_state = None
        arguments, ff = find_group(body, "ff")
        if ff is not None:
            self.state = arguments[0]
            next_state = re.search(r'\bnext_state\s*:\s*"([^"]*)"', ff)
            self.next_state = next_state.group(1) if next_state else None


texts = {}
cells = {}


def liberty_cell(name, path):
    key = (name, path)
    if key not in cells:
        if path not in texts:
            texts[path] = read_text(path)
        _, body = find_group(texts[path], "cell", name)
        cells[key] = Cell(name, body) if body is not None else None
    return cells[key]


# Liberty functions
# Inversion binds first, then XOR, AND and OR, as the Liberty format gives
# them; a space between two operands is an AND.

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, other in TOKEN.findall(text):
            if name or constant:
                self.tokens.append(("value", name or constant))
            elif other.strip():
                self.tokens.append(("op", other))
        self.at = 0
        self.tree = self.either()
        if self.at != len(self.tokens):
            raise ValueError(f"cannot read '{text}'")
        self.variables = sorted({token for kind, token in self.tokens if kind == "value" and token not in "01"})

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.at += 1
        return token

    def either(self):
        terms = [self.both()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        terms = [self.exclusive()]
        while True:
            token = self.peek()
            if token in (("op", "*"), ("op", "&")):
                self.take()
            elif not (token[0] == "value" or token in (("op", "!"), ("op", "("))):
                break
            terms.append(self.exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", [self.unary()])
        kind, token = self.take()
        if kind == "value":
            node = ("const", token == "1") if token in "01" else ("var", token)
        elif token == "(":
            node = self.either()
            if self.take() != ("op", ")"):
                raise ValueError(f"cannot read '{self.text}'")
        else:
            raise ValueError(f"cannot read '{self.text}'")
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", [node])
        return node

    def value(self, values, node=None):
        kind, part = node if node is not None else self.tree
        if kind == "const":
            return part
        if kind == "var":
            return values[part]
        results = [self.value(values, child) for child in part]
        if kind == "not":
            return not results[0]
        if kind == "and":
            return all(results)
        if kind == "or":
            return any(results)
        return sum(results) % 2 == 1


def stored_with_scan_enable(cell):
    """'SI' or '!SI' where the next state with SE at 1 is SI or its
    complement whatever the other inputs are, else the reason it is not."""
    if cell.next_state is None:
        return None, "its Liberty has no ff group with a next_state"
    if not {"SE", "SI"} <= cell.pins:
        return None, "its Liberty has no SE and SI pins"
    try:
        function = Function(cell.next_state)
    except ValueError as error:
        return None, str(error)
    if not {"SE", "SI"} <= set(function.variables):
        return None, f"its next state {cell.next_state} reads no SE and SI"
    others = [name for name in function.variables if name != "SE"]
    follows = inverts = True
    for bits in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, bits), SE=True)
        state = function.value(values)
        follows &= state == values["SI"]
        inverts &= state == (not values["SI"])
    if follows:
        return "SI", None
    if inverts:
        return "!SI", None
    return None, f"its next state {cell.next_state} is not SI with SE at 1"


# Rows of the session

COLUMNS = ["kind", "name", "cell", "pin", "side", "scan_enable", "data", "liberty", "site"]


def read_rows(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in ("excepted", "register"):
            fail(f"cannot read line {number} of {path}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--list", required=True, help="file for the list of excepted pins")
    parser.add_argument("rows")
    arguments = parser.parse_args()

    rows = read_rows(arguments.rows)
    faults = []

    # Scan cells and their enable
    scan_cells = unheld = tied = 0
    for row in rows:
        if row["kind"] != "register":
            continue
        cell = liberty_cell(row["cell"], row["liberty"])
        if cell is None:
            faults.append(f"{row['name']}: no cell {row['cell']} in {row['liberty']}")
            continue
        stored, _ = stored_with_scan_enable(cell)
        if stored is None:
            continue
        scan_cells += 1
        # A spare scan cell has SE and D tied low, so no path reaches it in
        # any mode and an exception on it removes nothing.
        if row["scan_enable"] == "0" and row["data"] in ("0", "1"):
            tied += 1
            continue
        if row["scan_enable"] != "1":
            faults.append(f"{row['name']} ({row['cell']}) is a scan cell whose SE is {row['scan_enable']} in shift")
            unheld += 1

    # Excepted pins
    excepted = {}
    for row in rows:
        if row["kind"] == "excepted":
            entry = excepted.setdefault(row["name"], dict(row, sides=set(), sites=set()))
            entry["sides"].add(row["side"])
            entry["sites"].add(os.path.relpath(row["site"]) if row["site"].startswith(os.getcwd()) else row["site"])
    listed = []
    for name, row in sorted(excepted.items()):
        cell = liberty_cell(row["cell"], row["liberty"])
        pin = row["pin"]
        if cell is None:
            faults.append(f"{name}: no cell {row['cell']} in {row['liberty']}")
            continue
        stored, reason = stored_with_scan_enable(cell)
        if stored is None:
            faults.append(f"{name} ({row['cell']}) is not on a scan cell: {reason}")
            continue
        if pin in ("SE", "SI") or pin not in Function(cell.next_state).variables:
            faults.append(f"{name} ({row['cell']}) is not the data input that SE deselects")
            continue
        if row["scan_enable"] == "0" and row["data"] in ("0", "1"):
            continue
        if row["scan_enable"] != "1":
            faults.append(f"{name} ({row['cell']}): SE is {row['scan_enable']} in shift")
            continue
        sides = ", ".join(sorted(side.replace("both", "setup and hold") for side in row["sides"]))
        listed.append("\t".join([name, row["cell"], sides, f"{cell.state} = {stored} while SE = 1",
                                 f"next_state {cell.next_state}", "SE = 1 in shift", ",".join(sorted(row["sites"]))]))

    with open(arguments.list, "w") as handle:
        handle.write(f"# Pins that the shift constraints of {arguments.level} except, from {arguments.rows}\n")
        handle.write("# pin\tcell\tchecks\tstate with SE at 1\tLiberty function\tcase analysis\tconstraint\n")
        handle.write("".join(line + "\n" for line in listed))

    for fault in faults[:20]:
        print(f"FAIL {arguments.level} shift: {fault}")
    if len(faults) > 20:
        print(f"FAIL {arguments.level} shift: {len(faults) - 20} more")
    wrong = len(excepted) - len(listed) - tied
    if not excepted:
        print(f"FAIL {arguments.level} shift: the constraints except no pin")
    elif faults:
        print(f"FAIL {arguments.level} shift: {wrong} of {len(excepted)} excepted pins do not qualify "
              f"and {unheld} of {scan_cells} scan cells have SE not at 1")
    else:
        print(f"ok   {arguments.level} shift: {len(listed)} pins excepted, each the data input of a scan cell "
              f"that stores SI while SE is 1, with SE at 1; {scan_cells} scan cells, every SE at 1 "
              f"but {tied} with SE and D tied (list in {arguments.list})")
    sys.exit(1 if faults or not excepted else 0)


if __name__ == "__main__":
    main()
