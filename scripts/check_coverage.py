#!/usr/bin/env python3
"""Line and branch coverage of the top's own modules, over every run of the top's testbench."""

import argparse
import collections
import concurrent.futures
import fcntl
import hashlib
import json
import os
import re
import shlex
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from logged_run import run_logged  # noqa: E402

NAME = "coverage_top"

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)
FUNCTION = re.compile(r"^\s*function\b[^;]*?(\w+)\s*[(;]", re.M)

# The simulator puts a point on each block, if and else arm, ?: arm and case item, and names in it the
# lines its code stands on. A named line is reached when one of its points is, as the simulator's own line
# report takes it, but an implied else names no line and counts only as a branch (that report gives its
# count to the if's line). Branches are the arms and case items, with an else-if chain's then arms and its
# last else; blocks are not branches. Points are summed over runs, instances and generate copies.
LINE_KINDS = {"block", "case", "elsif", "if", "else"}
BRANCH_KINDS = {"case", "elsif", "if", "else", "cond_then", "cond_else"}


def fail(text):
    print(f"FAIL {NAME}: {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def modules_of(files):
    owner = {}
    for path in files:
        names = MODULE.findall(read_text(path))
        if len(names) != 1:
            fail(f"{path} holds {len(names)} modules, one expected")
        owner[names[0]] = path
    children = {}
    for name, path in owner.items():
        text = re.sub(r"//.*", "", read_text(path))
        children[name] = {match for match in INSTANCE.findall(text) if match in owner and match != name}
    return owner, children


def reachable(children, start, stop=None):
    seen = {start}
    pending = [start]
    while pending:
        for child in children[pending.pop()]:
            if child not in seen and child != stop:
                seen.add(child)
                pending.append(child)
    return seen


def included_files(paths, search):
    found = []
    pending = list(paths)
    while pending:
        path = pending.pop()
        if path in found:
            continue
        found.append(path)
        for name in INCLUDE.findall(read_text(path)):
            places = [os.path.join(folder, name) for folder in [os.path.dirname(path)] + search]
            hits = [place for place in places if os.path.isfile(place)]
            if not hits:
                fail(f"{path} includes {name}, found in none of {', '.join([os.path.dirname(path)] + search)}")
            pending.append(os.path.abspath(hits[0]))
    return found


def build(arguments, root, design, counted_files, sources, bench_files):
    folder = os.path.abspath(arguments.build_dir)
    objects = os.path.join(folder, "obj")
    os.makedirs(folder, exist_ok=True)

    # coverage off everywhere but the counted files, which also keeps the partition's datapath small
    config = os.path.join(folder, "coverage_off.vlt")
    lines = ["`verilator_config"]
    for path in sources + bench_files:
        if path not in counted_files:
            lines.append(f'coverage_off -file "{path}"')
    with open(config, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    search = [os.path.join(root, folder_name) for folder_name in design["bench"].get("inc", [])]
    command = [arguments.simulator, "--cc", "--main", "--exe", "--timing", "--coverage-line",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(arguments.jobs), "--output-split-cfuncs", "1000", "-j", str(arguments.jobs),
               "--top-module", design["bench"]["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", objects]
    command += [f"-I{place}" for place in search] + [config] + sources + bench_files
    compile_command = ["make", "-s", "-C", objects, "-f", "Vbench.mk", f"-j{arguments.jobs}",
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

    # the binary is kept while the commands and every source, include and model are unchanged
    digest = hashlib.sha256()
    digest.update(repr((command, compile_command)).encode())
    for path in included_files(sources + bench_files, search):
        digest.update(path.encode())
        digest.update(read_text(path).encode())
    stamp = os.path.join(folder, "build.stamp")
    binary = os.path.join(objects, "bench")

    with open(os.path.join(folder, "build.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.isfile(stamp) and os.path.isfile(binary) and read_text(stamp).strip() == digest.hexdigest():
            print(f"build: reused {binary}")
            return binary, 0.0
        if os.path.isfile(stamp):
            os.remove(stamp)
        shutil.rmtree(objects, ignore_errors=True)
        deadline = time.time() + arguments.build_timeout
        status, seconds = run_logged(command, os.path.join(folder, "build.log"), arguments.build_timeout, root)
        if status is None:
            fail(f"the coverage build outlasted {arguments.build_timeout} s, log {folder}/build.log")
        if status != 0:
            fail(f"the coverage build exited {status}, log {folder}/build.log")
        status, compile_seconds = run_logged(compile_command, os.path.join(folder, "compile.log"),
                                             max(1, deadline - time.time()), root)
        seconds += compile_seconds
        if status is None:
            fail(f"the coverage build outlasted {arguments.build_timeout} s, log {folder}/compile.log")
        if status != 0 or not os.path.isfile(binary):
            fail(f"the coverage compile exited {status}, log {folder}/compile.log")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest() + "\n")
    print(f"build: {seconds:.0f} s, {binary}")
    return binary, seconds


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def one_run(binary, plusargs, period_ns, folder, timeout, root):
    name = run_name(plusargs)
    data = os.path.join(folder, f"{name}.dat")
    if os.path.exists(data):
        os.remove(data)
    command = [binary, "+verilator+seed+1"] + shlex.split(plusargs) + [f"+period_ns={period_ns:g}",
                                                                        f"+verilator+coverage+file+{data}"]
    log = os.path.join(folder, f"{name}.log")
    status, seconds = run_logged(command, log, timeout, root)
    if status is None:
        return name, f"outlasted {timeout} s", seconds, data
    output = read_text(log).splitlines()
    printed = [line.strip() for line in output[1:] if line.strip() and not line.startswith("- ")]
    failures = [line for line in output if "BENCH FAIL" in line or line.startswith("%Error")
                or "Assertion failed" in line]
    if status != 0:
        return name, f"exited {status}", seconds, data
    if failures:
        return name, f"printed '{failures[0].strip()}'", seconds, data
    if not printed or printed[-1] != "BENCH PASS":
        return name, "did not end with BENCH PASS", seconds, data
    if not os.path.isfile(data):
        return name, f"wrote no {data}", seconds, data
    return name, None, seconds, data


def read_points(path):
    points = {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if number == 1 and line.startswith("# SystemC::Coverage"):
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)", line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line[:80]}'")
            fields = {}
            for field in match.group(1).split("\x01")[1:]:
                key, separator, value = field.partition("\x02")
                if not separator:
                    fail(f"{path}:{number}: unparsed field '{field[:40]}'")
                fields[key] = value
            for key in ("f", "l", "t", "o"):
                if key not in fields:
                    fail(f"{path}:{number}: a point without '{key}'")
            position = (fields["f"], int(fields["l"]), int(fields.get("n", "0")), fields["t"], fields["o"],
                        fields.get("S", ""))
            points[position] = points.get(position, 0) + int(match.group(2))
    return points


def held_lines(text):
    lines = set()
    for part in filter(None, text.split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def constant_function_lines(path):
    # a function called only from parameter declarations is never simulated, so its points are left out
    text = read_text(path)
    source = text.splitlines()
    skipped = set()
    for match in FUNCTION.finditer(text):
        name = match.group(1)
        start = text.count("\n", 0, match.start()) + 1
        end = start
        while end <= len(source) and "endfunction" not in source[end - 1]:
            end += 1
        calls = [index for index, line in enumerate(source, 1)
                 if re.search(rf"\b{name}\s*\(", line) and not start <= index <= end]
        if calls and all(re.match(r"\s*(localparam|parameter)\b", source[index - 1]) for index in calls):
            skipped.update(range(start, end + 1))
    return skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--partition", required=True, help="module whose own submodules are measured at its level")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--runs", help="a file with one run's plusargs a line, in place of the design's list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    parser.add_argument("--limit", type=float, default=90.0)
    arguments = parser.parse_args()

    root = os.getcwd()
    if shutil.which(arguments.simulator) is None:
        fail(f"no {arguments.simulator} on PATH")
    if not os.path.isfile(arguments.design):
        fail(f"missing {arguments.design}")
    with open(arguments.design) as handle:
        design = json.load(handle)
    for path in design["files"] + design["bench"]["files"] + arguments.models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    sources = [os.path.abspath(path) for path in arguments.models + design["files"]]
    bench_files = [os.path.abspath(path) for path in design["bench"]["files"]]

    # the top's own modules: all that the top holds outside the partition
    owner, children = modules_of([os.path.abspath(path) for path in design["files"]])
    if design["top"] not in owner or arguments.partition not in owner:
        fail(f"no module {design['top']} or {arguments.partition} in the design's files")
    counted = reachable(children, design["top"], stop=arguments.partition)
    partition = reachable(children, arguments.partition) - counted
    counted_files = {owner[name]: name for name in counted}
    print(f"counted: {' '.join(sorted(counted))}")
    print(f"measured at the partition: {' '.join(sorted(partition))}")

    if arguments.runs:
        plusargs = [line.strip() for line in read_text(arguments.runs).splitlines()
                    if line.strip() and not line.startswith("#")]
    else:
        plusargs = design["bench"]["plusargs"]
    if not plusargs:
        fail("no runs")
    period_ns = design["clocks"][0]["period_ns"]

    binary, build_seconds = build(arguments, root, design, counted_files, sources, bench_files)

    out = os.path.abspath(arguments.out)
    runs_folder = os.path.join(out, "runs")
    os.makedirs(runs_folder, exist_ok=True)
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda words: one_run(binary, words, period_ns, runs_folder,
                                                      arguments.run_timeout, root), plusargs))
    run_seconds = time.time() - start
    for name, problem, seconds, _ in results:
        print(f"run {name}: {'passed' if problem is None else 'FAILED, ' + problem} in {seconds:.0f} s")
    broken = [f"{name} {problem}" for name, problem, _, _ in results if problem]
    if broken:
        fail(f"{len(broken)} of {len(results)} runs failed ({'; '.join(broken)}), logs in {runs_folder}")

    # merge the runs, one point for each place in the source
    merged = collections.Counter()
    for _, _, _, data in results:
        for (path, line, column, kind, comment, held), count in read_points(data).items():
            merged[(os.path.abspath(os.path.join(root, path)), line, column, kind, comment, held)] += count

    skipped = {path: constant_function_lines(path) for path in counted_files}
    line_points = collections.defaultdict(list)
    branches = collections.defaultdict(list)
    ignored = 0
    constant = 0
    for (path, line, column, kind, comment, held), count in sorted(merged.items()):
        if path not in counted_files:
            ignored += 1
            continue
        if line in skipped[path]:
            constant += 1
            continue
        if kind not in ("line", "branch") or comment not in LINE_KINDS | BRANCH_KINDS:
            fail(f"a point of unknown kind '{kind}/{comment}' at {path}:{line}")
        module = counted_files[path]
        for number in held_lines(held):
            line_points[(module, path, number)].append(count)
        if comment in BRANCH_KINDS:
            branches[module].append((path, line, column, comment, count))

    line_total = collections.Counter()
    line_hit = collections.Counter()
    missed_lines = collections.defaultdict(list)
    strict_hit = 0
    for (module, path, number), counts in sorted(line_points.items()):
        line_total[module] += 1
        if max(counts) > 0:
            line_hit[module] += 1
        else:
            missed_lines[module].append((path, number))
        if min(counts) > 0:
            strict_hit += 1
    branch_total = collections.Counter({module: len(items) for module, items in branches.items()})
    branch_hit = collections.Counter({module: sum(1 for item in items if item[4] > 0)
                                      for module, items in branches.items()})
    if not line_total:
        fail("no line of the counted modules holds a point")

    # report by module, then the misses with their source text
    source = {path: read_text(path).splitlines() for path in counted_files}
    rows = []
    for module in sorted(counted):
        if line_total[module] or branch_total[module]:
            rows.append(f"{module:24} lines {line_hit[module]:4}/{line_total[module]:<4} "
                        f"branches {branch_hit[module]:4}/{branch_total[module]:<4}")
        else:
            rows.append(f"{module:24} no procedure or branch")
    uncovered = []
    for module in sorted(counted):
        misses = [(path, number, "line", "") for path, number in missed_lines[module]]
        misses += [(path, line, "branch", comment) for path, line, _, comment, count in branches[module] if count == 0]
        for path, number, kind, comment in sorted(misses, key=lambda item: (item[1], item[2])):
            text = source[path][number - 1].strip() if number <= len(source[path]) else ""
            label = f"{kind} {comment}".strip()
            uncovered.append(f"{module} {os.path.relpath(path, root)}:{number} {label}: {text}")
    with open(os.path.join(out, "uncovered.txt"), "w") as handle:
        handle.write("\n".join(uncovered) + ("\n" if uncovered else ""))
    lines_percent = 100.0 * sum(line_hit.values()) / sum(line_total.values())
    branches_percent = 100.0 * sum(branch_hit.values()) / max(1, sum(branch_total.values()))
    summary = {"lines": [sum(line_hit.values()), sum(line_total.values()), round(lines_percent, 2)],
               "branches": [sum(branch_hit.values()), sum(branch_total.values()), round(branches_percent, 2)],
               "runs": [name for name, _, _, _ in results], "build_s": round(build_seconds, 1),
               "run_s": round(run_seconds, 1), "ignored_points": ignored,
               "lines_every_point_reached": [strict_hit, sum(line_total.values())]}
    with open(os.path.join(out, "coverage.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    print("\n".join(rows))
    print(f"lines whose every point was reached: {strict_hit}/{sum(line_total.values())} (noted, not judged)")
    print(f"{len(results)} runs in {run_seconds:.0f} s, build {build_seconds:.0f} s; {ignored} points outside the "
          f"counted modules and {constant} in constant functions left out; misses in {out}/uncovered.txt")
    for line in uncovered[:40]:
        print(f"  {line}")
    if len(uncovered) > 40:
        print(f"  ... {len(uncovered) - 40} more")
    verdict = (f"lines {summary['lines'][0]}/{summary['lines'][1]} = {lines_percent:.2f}%, "
               f"branches {summary['branches'][0]}/{summary['branches'][1]} = {branches_percent:.2f}%")
    if sum(branch_total.values()) == 0:
        fail(f"{verdict}, no branch in the counted modules")
    if lines_percent < arguments.limit or branches_percent < arguments.limit:
        fail(f"{verdict}, below {arguments.limit:g}%")
    print(f"PASS {NAME}: {verdict}")


if __name__ == "__main__":
    main()
