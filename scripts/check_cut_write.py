#!/usr/bin/env python3
"""Register writes cut by hresetn at every clk phase, with each bit of the crossing late by its own delay."""

import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logged_run import run_logged  # noqa: E402

NAME = "cut_write"
SUMMARY = re.compile(r"^cut_write: (\d+) trials of (\d+), (\d+) wrong registers in (\d+) trials, (\d+) of them elsewhere, "
                     r"(\d+) took effect, "
                     r"(\d+) uncut writes landed, (\d+) bench errors$", re.M)
TARGET = re.compile(r"^cut_write (\S+ = \S+) over \S+: \d+ trials, (\d+) wrong registers in (\d+) trials, (\d+) of them", re.M)


def fail(text):
    print(f"FAIL {NAME}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", required=True, help="RTL files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--trials", type=int, default=10296, help="the sweep's size: phases, draws, writes and cut edges")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    sources = arguments.models + arguments.design + [arguments.testbench]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail(f"missing file {missing[0]}")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(f"{os.path.abspath(path)}\n" for path in sources)
    top = os.path.splitext(os.path.basename(arguments.testbench))[0]
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", "tools/four_state_sim.sh"))
    log = os.path.join(out, "sim.log")
    status, seconds = run_logged(simulator + [file_list, top], log, arguments.timeout)
    if status is None:
        fail(f"the simulation outlasted {arguments.timeout} s, log {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()

    summary = SUMMARY.search(text)
    if summary is None:
        for line in text.splitlines()[-10:]:
            print(f"  {line}")
        fail(f"no sweep summary, simulator exited {status}, log {log}")
    trials, sweep, wrong, wrong_trials, elsewhere, took_effect, landed, errors = (int(value) for value in summary.groups())
    for name, target_wrong, target_trials, target_elsewhere in TARGET.findall(text):
        print(f"  {name}: {target_wrong} wrong registers in {target_trials} trials, {target_elsewhere} of them elsewhere")
    for line in [line for line in text.splitlines() if line.startswith(("WRONG", "ERROR"))][:6]:
        print(f"  {line}")

    figure = (f"{trials} trials, {wrong} wrong registers in {wrong_trials} trials, {elsewhere} of them elsewhere, "
              f"{took_effect} took effect, "
              f"{landed} uncut writes landed, {errors} bench errors, {seconds:.1f} s; log {log}")
    if wrong or errors:
        fail(figure)
    if trials != sweep or sweep != arguments.trials:
        fail(f"{trials} trials of a sweep of {sweep}, where {arguments.trials} were expected; log {log}")
    if status != 0:
        fail(f"simulator exited {status}; {figure}")
    print(f"PASS {NAME}: {figure}")


if __name__ == "__main__":
    main()
