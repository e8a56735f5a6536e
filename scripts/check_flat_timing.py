#!/usr/bin/env python3
"""Flat timing across the hierarchy: every mode at the slow and fast corners, one timer session each."""

import argparse
import concurrent.futures
import os
import re
import shlex
import sys

import timer_session

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
SUMMARY = re.compile(r"flat_timing (\S+) (\S+) setup_wns (\S+) hold_wns (\S+) crossing_setup (\S+) crossing_hold (\S+)$")


def pairs(entries, what):
    found, error = timer_session.pairs(entries, what)
    if error:
        sys.exit(f"FAIL flat_timing: {error}")
    return found


def run(job):
    mode, corner, environment, command, log, timeout = job
    lines, returncode, error = timer_session.session(command, environment, log, timeout, "FAIL flat_timing")
    if error:
        return mode, corner, None, error
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("flat_timing ")]
    summaries = [match for match in summaries if match]
    if returncode != 0 or len(summaries) != 1:
        return mode, corner, None, f"timer exited {returncode} without a summary line, see {log}"
    return mode, corner, summaries[0].groups()[2:], None


def number(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mce_top")
    parser.add_argument("--block", default="mce_channel")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--block-spef", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--libs", nargs="+", required=True, help="CORNER='FILE FILE ...'")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    top_spef = pairs(arguments.top_spef, "parasitics")
    block_spef = pairs(arguments.block_spef, "parasitics")
    libs = pairs(arguments.libs, "libraries")
    sdc = pairs(arguments.sdc, "constraints")
    corners = list(libs)

    # every input named up front, so that a missing one is reported before any session starts
    missing = [path for path in [arguments.top_netlist, arguments.block_netlist] if not os.path.isfile(path)]
    for corner in corners:
        for table in (top_spef, block_spef):
            if corner not in table:
                print(f"FAIL flat_timing: no parasitics given for corner {corner}")
                sys.exit(1)
            if not os.path.isfile(table[corner]):
                missing.append(table[corner])
        missing += [path for path in libs[corner].split() if not os.path.isfile(path)]
    missing += [path for path in sdc.values() if not os.path.isfile(path)]
    if missing:
        print(f"FAIL flat_timing: missing {', '.join(dict.fromkeys(missing))}")
        sys.exit(1)

    os.makedirs(arguments.out, exist_ok=True)
    jobs = []
    for mode in sdc:
        for corner in corners:
            environment = dict(os.environ)
            environment.update({
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_TOP": arguments.top, "FLAT_BLOCK": arguments.block,
                "FLAT_TOP_NETLIST": arguments.top_netlist, "FLAT_BLOCK_NETLIST": arguments.block_netlist,
                "FLAT_TOP_SPEF": top_spef[corner], "FLAT_BLOCK_SPEF": block_spef[corner],
                "FLAT_BLOCK_INSTANCES": " ".join(arguments.instances), "FLAT_SDC": sdc[mode],
                "FLAT_LIBS": libs[corner]})
            log = os.path.join(arguments.out, f"{mode}_{corner}.log")
            jobs.append((mode, corner, environment, shlex.split(arguments.timer) + [SCRIPT], log, arguments.timeout))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, jobs))

    failures = 0
    worst = {"setup": None, "hold": None}
    table = [f"{'mode':8} {'corner':8} {'setup':>9} {'hold':>9} {'cross setup':>12} {'cross hold':>11}  (ps)"]
    for mode, corner, values, problem in results:
        if problem:
            failures += 1
            table.append(f"{mode:8} {corner:8} cannot run: {problem}")
            continue
        setup, hold, crossing_setup, crossing_hold = (number(value) for value in values)
        table.append(f"{mode:8} {corner:8} {values[0]:>9} {values[1]:>9} {values[2]:>12} {values[3]:>11}  "
                     f"paths in {mode}_{corner}.log")
        for kind, value in (("setup", setup), ("hold", hold)):
            if value is not None and (worst[kind] is None or value < worst[kind]):
                worst[kind] = value
            if value is not None and value < 0:
                failures += 1
    print("\n".join(table))
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    text = (f"worst setup {worst['setup']} ps, worst hold {worst['hold']} ps over {len(sdc)} modes at "
            f"{len(corners)} corners, {len(arguments.instances)} partition copies; paths in {arguments.out}")
    if failures or worst["setup"] is None or worst["hold"] is None:
        print(f"FAIL flat_timing: {text}")
        sys.exit(1)
    print(f"PASS flat_timing: {text}")


if __name__ == "__main__":
    main()
