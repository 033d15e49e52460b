#!/usr/bin/env python3
"""Compares Liberty views of two revisions of a level, table by table.

Both files must hold the same delay, slew and constraint tables. Each value
of the first is compared with the second's table at the same indices, every
change is counted and the largest is printed. Changes over both tolerances are
listed, the largest first; they are what a parent would see move."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(text):
    print(f"FAIL Liberty compare: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def tables(path):
    """Every table of the file, keyed by its groups and the timing group's
    related pin, type and condition, with its indices and values."""
    found = {}
    templates = {}
    stack = []
    text = re.sub(r"/\*.*?\*/", " ", " ".join(read(path)))
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|\}', text):
        if match.group(0) == "}":
            if not stack:
                fail(f"{path} closes a group that it never opened")
            head, items, table = stack.pop()
            if head.startswith("lu_table_template("):
                templates[head] = table
            elif "values" in table:
                key = "/".join(name + "".join(f"[{item}]" for item in attributes)
                               for name, attributes, _ in stack) + "/" + head.split("(")[0]
                template = templates.get(f"lu_table_template({table.get('template')})", {})
                found.setdefault(key, []).append((table.get("index_1", template.get("index_1", [])),
                                                  table.get("index_2", template.get("index_2", [])),
                                                  table["values"]))
        elif match.group(4):
            if match.group(4) in ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when") and stack:
                stack[-1][1].append(f"{match.group(4)}={match.group(5).strip()}")
        elif match.group(3) == "{":
            stack.append([f"{match.group(1)}({match.group(2).strip()})", [], {"template": match.group(2).strip()}])
        elif match.group(1) in ("values", "index_1", "index_2") and stack:
            stack[-1][2][match.group(1)] = numbers(match.group(2))
    if stack:
        fail(f"{path} ends inside a group")
    if not found:
        fail(f"{path} holds no table")
    return found


def interpolate(points, values, at):
    """Linear in one index, extended beyond its ends."""
    if len(points) == 1:
        return values[0]
    index = 1
    while index < len(points) - 1 and points[index] < at:
        index += 1
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - x0) / (x1 - x0)


def value_at(table, first, second):
    index_1, index_2, values = table
    if not index_1:
        return values[0]
    if not index_2:
        return interpolate(index_1, values, first)
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return interpolate(index_1, [interpolate(index_2, row, second) for row in rows], first)


beyond = []


def compare(before_path, after_path, tolerance_ps, tolerance_pct):
    before = tables(before_path)
    after = tables(after_path)
    missing = sorted(set(before) ^ set(after))
    if missing:
        fail(f"{len(missing)} tables are in one file only, such as {missing[0]}")
    count = 0
    changed = 0
    worst = (0.0, 0.0, "")
    beyond.clear()
    for key in before:
        if len(before[key]) != len(after[key]):
            fail(f"{key} occurs {len(after[key])} times in {after_path}, {len(before[key])} times before")
        for old, new in zip(before[key], after[key]):
            count += 1
            index_1, index_2, values = old
            if len(values) != max(1, len(index_1)) * max(1, len(index_2)):
                fail(f"{before_path}: {key} has {len(values)} values for its indices")
            for position, value in enumerate(values):
                first = index_1[position // max(1, len(index_2))] if index_1 else 0.0
                second = index_2[position % len(index_2)] if index_2 else 0.0
                other = value_at(new, first, second)
                delta = abs(other - value)
                if delta < 0.005:
                    continue
                changed += 1
                percent = 100.0 * delta / abs(value) if value else 100.0
                if delta > worst[0]:
                    worst = (delta, percent, key)
                if delta > tolerance_ps and percent > tolerance_pct:
                    beyond.append((delta, f"{key}: {value} became {other:.2f}"))
    return count, changed, worst


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tolerance-ps", type=float, default=0.5)
parser.add_argument("--tolerance-pct", type=float, default=1.0)
parser.add_argument("pairs", nargs="+", help="BEFORE AFTER, repeated")
args = parser.parse_args()
if len(args.pairs) % 2:
    fail("the files must come in pairs")

for before, after in zip(args.pairs[::2], args.pairs[1::2]):
    count, changed, worst = compare(before, after, args.tolerance_ps, args.tolerance_pct)
    print(f"{after}: {count} tables, {changed} values changed by 0.005 or more, "
          f"{len(beyond)} of them by over {args.tolerance_ps} ps and {args.tolerance_pct}%, "
          f"the largest {worst[0]:.2f} ({worst[1]:.2f}%)")
    for delta, text in sorted(beyond, reverse=True)[:5]:
        print(f"  {text}")
