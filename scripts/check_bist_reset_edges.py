#!/usr/bin/env python3
"""BIST_STATUS around rst_n at every offset from the end of a run, the top bench's sweep in parts side by side."""

import argparse
import concurrent.futures
import os
import re
import shlex
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logged_run import run_logged  # noqa: E402

NAME = "bist_reset_edges"
SUMMARY = re.compile(r"^bist_reset_edges: part \d+ of \d+, (\d+) trials, (\d+) wrong captures(?: at offset/edge (.*))?$", re.M)


def fail(text):
    print(f"FAIL {NAME}: {text}")
    sys.exit(1)


def judge(status, log, timeout):
    """The part's problem, or None when it ended with BENCH PASS and printed no failure."""
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line.strip() for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    if status is None:
        return f"outlasted {timeout} s"
    if failures:
        return failures[0]
    if status != 0:
        return f"exited {status}"
    if not printed or printed[-1] != "BENCH PASS":
        return "did not end with BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs="+", required=True, help="RTL files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--plusargs", default="+mem_fault=u_read_staging +mem_fault_bit=200")
    parser.add_argument("--parts", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=1500000, help="each part's watchdog, in clk cycles")
    parser.add_argument("--period-ns", type=float, default=0.714)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    for path in arguments.models + arguments.design + [arguments.testbench]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    if arguments.parts < 1 or arguments.jobs < 1:
        fail("--parts and --jobs must be at least 1")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # two-state build, as sign-off builds the bench
    top = os.path.splitext(os.path.basename(arguments.testbench))[0]
    folder = os.path.join(out, "build")
    builder = shlex.split(os.environ.get("BENCH_BUILD", "tools/bench_build.sh"))
    build_log = os.path.join(out, "build.log")
    status, build_seconds = run_logged(builder + [folder, top] + arguments.models + arguments.design + [arguments.testbench],
                                       build_log, arguments.timeout)
    binary = os.path.join(folder, top)
    if status is None:
        fail(f"the build outlasted {arguments.timeout} s, log {build_log}")
    if status != 0 or not os.path.isfile(binary):
        fail(f"the build exited {status}, log {build_log}")
    print(f"build: {build_seconds:.0f} s, {binary}")

    # every part at once, up to the job limit
    def run_part(part):
        command = [binary, "+test=bist_reset_edges", *shlex.split(arguments.plusargs), f"+part={part}",
                   f"+parts={arguments.parts}", f"+limit={arguments.limit}", f"+period_ns={arguments.period_ns:g}"]
        log = os.path.join(out, f"part_{part}.log")
        status, seconds = run_logged(command, log, arguments.timeout)
        return part, log, judge(status, log, arguments.timeout), seconds

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(arguments.jobs, arguments.parts)) as pool:
        results = sorted(pool.map(run_part, range(1, arguments.parts + 1)))
    wall = time.time() - start

    failed = 0
    trials = 0
    wrong = 0
    for part, log, problem, seconds in results:
        with open(log, errors="replace") as handle:
            text = handle.read()
        summary = SUMMARY.search(text)
        if summary:
            trials += int(summary.group(1))
            wrong += int(summary.group(2))
            counts = f"{summary.group(1)} trials, {summary.group(2)} wrong captures"
        else:
            counts = "no sweep summary"
            problem = problem or "printed no sweep summary"
        print(f"part {part} of {arguments.parts}: {counts}, {seconds:.1f} s, {'passed' if problem is None else problem}")
        if problem is not None:
            failed += 1
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            for line in errors[:3]:
                print(f"  {line}")
            if summary and summary.group(3):
                print(f"  wrong captures at offset/edge: {summary.group(3).strip()}")

    text = f"{arguments.parts} parts, {trials} trials, {wrong} wrong captures, {wall:.0f} s side by side; logs in {out}"
    if failed:
        fail(f"{failed} of {arguments.parts} parts failed; {text}")
    print(f"PASS {NAME}: {text}")


if __name__ == "__main__":
    main()
