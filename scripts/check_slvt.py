#!/usr/bin/env python3
"""Share of a level's standard cells that are SLVT (names ending _SL), against the specification's 32%."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# taps, fill and decap carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    arguments = parser.parse_args()
    name = f"slvt_share {arguments.level}"

    if not os.path.isfile(arguments.netlist):
        fail(name, f"missing netlist {arguments.netlist}")
    try:
        design = netlist.Netlist().read(arguments.netlist)
    except netlist.NetlistError as error:
        fail(name, f"cannot read {arguments.netlist}: {error}")
    if arguments.level not in design.modules:
        fail(name, f"no module {arguments.level} in {arguments.netlist}")

    # cells of the level and of any submodule in the same file; partitions and macros are not cells
    counts = collections.Counter()
    others = collections.Counter()
    pending = [(arguments.level, 1)]
    while pending:
        module_name, copies = pending.pop()
        for master, _, _ in design.modules[module_name].instances:
            match = CELL.search(master)
            if match:
                if not PHYSICAL.match(master):
                    counts[match.group(1)] += copies
            elif master in design.modules:
                pending.append((master, copies))
            else:
                others[master] += copies
    total = sum(counts.values())
    if total == 0:
        fail(name, f"no standard cells in {arguments.level}")
    share = 100.0 * counts["SL"] / total
    mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("R", "L", "SL", "SRAM") if counts[flavour])
    blocks = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
    figure = f"{share:.1f}% SLVT ({counts['SL']} of {total} cells: {mix}), limit {arguments.limit:g}%"
    if blocks:
        figure += f"; not cells: {blocks}"
    if share > arguments.limit:
        fail(name, figure)
    print(f"PASS {name}: {figure}")


if __name__ == "__main__":
    main()
