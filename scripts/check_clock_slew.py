#!/usr/bin/env python3
"""Slew at every pin of a level's clock tree in every mode and corner, against the clock-path limit of its SDC."""

import argparse
import concurrent.futures
import os
import re
import shlex
import sys

import timer_session

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
SUMMARY = re.compile(r"^clock_slew (\S+) (\S+) pins (\d+) worst (\S+) at (\S+) limit (\S+) over (\d+)$")


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def pairs(name, entries, what):
    found, error = timer_session.pairs(entries, what)
    if error:
        fail(name, error)
    return found


def run(job):
    mode, corner, environment, command, log, timeout = job
    lines, returncode, error = timer_session.session(command, environment, log, timeout, "FAIL clock_slew")
    if error:
        return mode, corner, None, error
    summaries = [match for match in map(SUMMARY.match, lines) if match]
    if returncode != 0 or len(summaries) != 1:
        return mode, corner, None, f"timer exited {returncode} without a summary line, see {log}"
    over = [line for line in lines if line.startswith("over ")]
    return mode, corner, (summaries[0].groups()[2:], over), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--libs", nargs="+", required=True, help="CORNER='FILE FILE ...'")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"clock_slew {arguments.level}"

    spef = pairs(name, arguments.spef, "parasitics")
    libs = pairs(name, arguments.libs, "libraries")
    sdc = pairs(name, arguments.sdc, "constraints")
    missing = [arguments.netlist] + [path for corner in libs for path in libs[corner].split()]
    missing += list(sdc.values()) + [spef.get(corner, f"parasitics for corner {corner}") for corner in libs]
    missing = [path for path in missing if not os.path.isfile(path)]
    if missing:
        fail(name, f"missing {', '.join(dict.fromkeys(missing))}")

    os.makedirs(arguments.out, exist_ok=True)
    jobs = []
    for mode in sdc:
        for corner in libs:
            environment = dict(os.environ)
            environment.update({"SLEW_MODE": mode, "SLEW_CORNER": corner, "SLEW_LEVEL": arguments.level,
                                "SLEW_NETLIST": arguments.netlist, "SLEW_SPEF": spef[corner], "SLEW_SDC": sdc[mode],
                                "SLEW_LIBS": libs[corner]})
            log = os.path.join(arguments.out, f"{mode}_{corner}.log")
            jobs.append((mode, corner, environment, shlex.split(arguments.timer) + [SCRIPT], log, arguments.timeout))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, jobs))

    problems = 0
    limited = 0
    worst = None
    print(f"{'mode':8} {'corner':6} {'pins':>7} {'worst':>8} {'limit':>6} {'over':>5}  (ps)")
    for mode, corner, values, problem in results:
        if problem:
            problems += 1
            print(f"{mode:8} {corner:6} cannot run: {problem}")
            continue
        (pins, slew, pin, limit, over), lines = values
        print(f"{mode:8} {corner:6} {pins:>7} {slew:>8} {limit:>6} {over:>5}  worst at {pin}")
        for line in lines[:5]:
            print(f"  {line}")
        if worst is None or float(slew) > worst[0]:
            worst = (float(slew), pin, mode, corner)
        if limit != "none":
            limited += 1
            if int(over):
                problems += 1
    if problems or worst is None:
        fail(name, f"{problems} of {len(results)} mode and corner runs failed or have clock pins over the limit")
    text = f"worst clock slew {worst[0]:.1f} ps at {worst[1]} ({worst[2]} {worst[3]})"
    if not limited:
        print(f"PASS {name}: no mode sets set_max_transition -clock_path, so nothing is judged; {text}")
    else:
        print(f"PASS {name}: every clock pin within the clock-path limit in {limited} of {len(results)} runs; {text}")


if __name__ == "__main__":
    main()
