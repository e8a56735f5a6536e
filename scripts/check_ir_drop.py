#!/usr/bin/env python3
"""Static drop of the levels added up: the partition's and the top's drops stack on one supply path."""

import argparse
import json
import math
import os
import sys

KEY = "ir_drop_pct"


def fail(text):
    print(f"FAIL ir_drop_sum: {text}")
    sys.exit(1)


def figure(path):
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    value = None
    if isinstance(figures, dict):
        value = figures.get(KEY)
    elif isinstance(figures, list):
        for entry in figures:
            if isinstance(entry, dict) and entry.get("name") == KEY:
                value = entry.get("value")
    if value is None:
        fail(f"no figure {KEY} in {path}")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"figure {KEY} in {path} is not a number: {value!r}")
    return float(value), report.get("name", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    parser.add_argument("--limit", type=float, default=2.4, help="percent of the supply at the workload")
    arguments = parser.parse_args()

    parts = [(path, *figure(path)) for path in arguments.reports]
    total = sum(value for _, value, _ in parts)
    detail = " + ".join(f"{value:.3f}% ({name})" for _, value, name in parts)
    # 2.4% at the workload is 3% at 1.25 times it
    text = f"{detail} = {total:.3f}%, limit {arguments.limit:g}% ({arguments.limit * 1.25:g}% at 1.25 times the workload)"
    if total > arguments.limit:
        fail(text)
    print(f"PASS ir_drop_sum: {text}")


if __name__ == "__main__":
    main()
