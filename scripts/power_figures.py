"""Power of the block at TT by level and by clock, from the sign-off's power runs."""

import argparse
import csv
import json
import sys
from pathlib import Path

LANES = 8
BANKS = 16
LANE_CLOCK = {"m1600": "dsp_clk_a", "m800": "dsp_clk_b"}
RATE = {"m1600": "1.6T", "m800": "800G"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(text):
    print(f"FAIL power figures: {text}")
    sys.exit(1)


def read_run(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    check = json.loads(report.read_text())["checks"].get("power")
    if check is None or check["status"] != "pass":
        fail(f"{report}: the power check did not pass")
    instances = Path(folder) / "power" / "instances.tsv"
    if not instances.is_file():
        fail(f"{instances} is missing")
    with open(instances) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{instances} is empty")
    total = check["figures"]["power_mw"]["value"]
    return total, {row["instance"]: (row["cell"], 1e3 * float(row["total_w"])) for row in rows}


def read_domains(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path) as table:
        return {row["instance"]: row["clocks"] for row in csv.DictReader(table, delimiter="\t")}


def by_clock(power, domains, rename):
    """Sums each cell's power under its clock, with fill and macros left out."""
    sums = {}
    for name, (cell, milliwatts) in power.items():
        if cell in ("fmap_lane", "fakeram7_64x256") or cell.startswith(PHYSICAL):
            continue
        if name not in domains:
            fail(f"{name} ({cell}) has no clock")
        clocks = [rename.get(clock, clock) for clock in domains[name].split(",") if clock]
        key = "no clock" if not clocks else clocks[0] if len(clocks) == 1 else "two clocks or more"
        sums[key] = sums.get(key, 0.0) + milliwatts
    return sums


def figures(mode, top_run, lane_run, top_domains, lane_domains, bank_mw):
    top_total, top = read_run(top_run)
    lane_total, lane = read_run(lane_run)
    banks = [name for name, (cell, _) in top.items() if cell == "fakeram7_64x256"]
    lanes = [name for name, (cell, _) in top.items() if cell == "fmap_lane"]
    if len(banks) != BANKS or len(lanes) != LANES:
        fail(f"{top_run}: {len(banks)} banks and {len(lanes)} lanes")
    lane_clock = LANE_CLOCK[mode]
    top_clocks = by_clock(top, read_domains(top_domains), {})
    lane_clocks = by_clock(lane, read_domains(lane_domains), {"lane_clk": lane_clock})
    return {
        "mode": mode,
        "lane_clock": lane_clock,
        "signoff_mw": top_total,
        "own_mw": sum(top_clocks.values()),
        "lane_mw": lane_total,
        "lane_cells_mw": sum(lane_clocks.values()),
        "bank_liberty_mw": sum(top[name][1] for name in banks) / BANKS,
        "bank_mw": bank_mw,
        "top_clocks": top_clocks,
        "lane_clocks": lane_clocks,
    }


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-mw", type=float, required=True)
    parser.add_argument("--mode", nargs=5, action="append", required=True,
                        metavar=("MODE", "TOP_RUN", "LANE_RUN", "TOP_CLOCKS", "LANE_CLOCKS"))
    arguments = parser.parse_args()

    results = []
    for mode, *inputs in arguments.mode:
        if mode not in LANE_CLOCK:
            fail(f"unknown mode {mode}")
        results.append(figures(mode, *inputs, arguments.bank_mw))

    # By level
    header = ["Level"] + [f"{RATE[result['mode']]} (mW)" for result in results]
    rows = [
        ["Top's own cells"] + [f"{r['own_mw']:.1f}" for r in results],
        ["One lane"] + [f"{r['lane_mw']:.2f}" for r in results],
        ["Eight lanes"] + [f"{LANES * r['lane_mw']:.1f}" for r in results],
        [f"Sixteen banks at {arguments.bank_mw:g} mW"] + [f"{BANKS * r['bank_mw']:.1f}" for r in results],
        ["Block"] + [f"{r['own_mw'] + LANES * r['lane_mw'] + BANKS * r['bank_mw']:.1f}" for r in results],
        ["Bank by its Liberty view"] + [f"{r['bank_liberty_mw']:.2f}" for r in results],
        ["Sign-off's power_mw"] + [f"{r['signoff_mw']:.1f}" for r in results],
    ]
    print(table(header, rows))

    # By clock, one table a mode
    for r in results:
        clocks = sorted(set(r["top_clocks"]) | set(r["lane_clocks"]),
                        key=lambda name: (" " in name, name != r["lane_clock"], name))
        rows = []
        for clock in clocks:
            own = r["top_clocks"].get(clock, 0.0)
            lanes = LANES * r["lane_clocks"].get(clock, 0.0)
            banks = BANKS * r["bank_mw"] if clock == r["lane_clock"] else 0.0
            rows.append([clock, f"{own:.2f}", f"{lanes:.2f}", f"{banks:.1f}", f"{own + lanes + banks:.1f}"])
        print(table([f"Clock, {RATE[r['mode']]}", "Top's own cells (mW)", "Eight lanes (mW)", "Banks (mW)", "Total (mW)"], rows))

    # Lane cells against the lane run's own total, which also counts nothing else
    for r in results:
        if abs(r["lane_cells_mw"] - r["lane_mw"]) > 0.01 * r["lane_mw"]:
            fail(f"{r['mode']}: the lane's cells sum to {r['lane_cells_mw']:.3f} mW, "
                 f"its run gives {r['lane_mw']:.3f} mW")


if __name__ == "__main__":
    main()
