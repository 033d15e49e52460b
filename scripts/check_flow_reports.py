#!/usr/bin/env python3
"""Read the placed design's constraint, macro and supply reports and fail on any fault."""

import argparse
import re
import sys

SECTIONS = ("read_sdc", "check_setup", "macros", "supplies")


def sections(text):
    found = {}
    for match in re.finditer(r"^== section (\S+).*?\n(.*?)^== end \1$", text, re.S | re.M):
        found[match.group(1)] = [line for line in match.group(2).splitlines() if line.strip()]
    return found


def faults(found):
    """(kind, text) of each fault."""
    for name in SECTIONS:
        if name not in found:
            yield "report", f"the report has no {name} section"
    for line in found.get("read_sdc", []):
        if re.search(r"warning|error", line, re.I):
            yield "constraints", line.strip()
    for line in found.get("check_setup", []):
        if line.startswith("Warning") or line.startswith("Error"):
            yield "endpoints", line.strip()
    for line in found.get("macros", []):
        if line.startswith("illegal macro"):
            yield "macros", line.strip()
    if "macros" in found and not any(line.startswith("macros checked:") for line in found["macros"]):
        yield "report", "the macro section ended early"
    for line in found.get("supplies", []):
        if line.startswith(("unconnected supply", "wrong supply")):
            yield "supplies", line.strip()
    counts = [int(m.group(1)) for line in found.get("supplies", []) if (m := re.match(r"supply pins checked: (\d+)", line))]
    if "supplies" in found and not (counts and counts[0] > 0):
        yield "report", "no supply pin was checked"


def pending_keys(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.lstrip().startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", help="list of open items, whose placed/LEVEL/KIND rows are not counted as failures")
    parser.add_argument("report", nargs="+")
    args = parser.parse_args()

    pending = {key for key in pending_keys(args.pending) if key.startswith(f"placed/{args.level}/")}
    failed, seen = 0, set()
    for path in args.report:
        with open(path) as handle:
            found = list(faults(sections(handle.read())))
        for kind, line in found[:20]:
            key = f"placed/{args.level}/{kind}"
            seen.add(key)
            print(f"{'open' if key in pending else 'FAIL'} {path}: {kind}: {line}")
        if len(found) > 20:
            print(f"     {path}: and {len(found) - 20} more")
        seen.update(f"placed/{args.level}/{kind}" for kind, _ in found)
        if not found:
            print(f"ok   {path}")
        failed += any(f"placed/{args.level}/{kind}" not in pending for kind, _ in found)
    for key in sorted(pending - seen):
        print(f"FAIL {key}: the pending row covers nothing that fails, so it must go")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
