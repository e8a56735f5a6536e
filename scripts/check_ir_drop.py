#!/usr/bin/env python3
"""Static drop of the levels added up rail by rail: the partition's and the top's drops stack on one supply path."""

import argparse
import json
import math
import os
import re
import sys

KEY = "ir_drop_pct"
ITEM = re.compile(r"^drop/(\S+)$")
FIGURE = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*%")


def fail(text):
    print(f"FAIL ir_drop_sum: {text}")
    sys.exit(1)


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{where} is not a number: {value!r}")
    return float(value)


def level_drops(path):
    """Worst drop of the level, and the drop of each rail where the report gives one."""
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is not a report")
    figures = report.get("figures")
    value = None
    if isinstance(figures, dict):
        value = figures.get(KEY)
    elif isinstance(figures, list):
        for entry in figures:
            if isinstance(entry, dict) and entry.get("name") == KEY:
                value = entry.get("value")
    if value is None:
        fail(f"no figure {KEY} in {path}")
    worst = number(value, f"figure {KEY} in {path}")

    rails = {}
    check = report.get("checks", {}).get("ir") if isinstance(report.get("checks"), dict) else None
    for item in (check or {}).get("items", []):
        match = ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        found = FIGURE.match(str(item.get("text", "")))
        if not found:
            fail(f"unparsed drop of {match.group(1)} in {path}: {item.get('text')!r}")
        rails[match.group(1)] = float(found.group(1))
    if rails and max(rails.values()) > worst + 1e-3:
        fail(f"{path} gives a rail above its own worst drop {worst:.3f}%")
    return report.get("name", "?"), worst, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    parser.add_argument("--limit", type=float, default=2.4, help="percent of the supply at the workload")
    arguments = parser.parse_args()

    levels = [level_drops(path) for path in arguments.reports]
    names = sorted({rail for _, _, rails in levels for rail in rails})
    notes = [f"{name} gives no drop by rail, so its worst {worst:.3f}% counts for every rail"
             for name, worst, rails in levels if not rails]
    sums = {}
    for rail in names or ["worst"]:
        sums[rail] = [(name, rails.get(rail, worst)) for name, worst, rails in levels]
    # 2.4% at the workload is 3% at 1.25 times it
    limit = f"limit {arguments.limit:g}% ({arguments.limit * 1.25:g}% at 1.25 times the workload)"
    texts = []
    over = False
    for rail, parts in sums.items():
        total = sum(value for _, value in parts)
        over = over or total > arguments.limit
        detail = " + ".join(f"{value:.3f}% ({name})" for name, value in parts)
        texts.append(f"{rail} {detail} = {total:.3f}%")
    for note in notes:
        print(f"  note: {note}")
    text = f"{'; '.join(texts)}, {limit}"
    if over:
        fail(text)
    print(f"PASS ir_drop_sum: {text}")


if __name__ == "__main__":
    main()
