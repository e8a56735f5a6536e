#!/usr/bin/env python3
"""Standard-cell power of the idle top against the workload, from gate-level activity of the whole block."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
WRAPPER = "idle_power_tb"
SUMMARY = re.compile(r"^idle_power (\S+) total_mw (\S+) excluded_mw (\S+) cells_mw (\S+) excluded_instances (\d+) "
                     r"pins (\d+) annotated (\d+)$")
ENABLES = re.compile(r"^POWER enables ([01xz]+) at ([0-9.]+) ns$")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


def fail(text):
    print(f"FAIL idle_power: {text}")
    sys.exit(1)


def wrapper_text(instances, force):
    enables = ", ".join(f"bench.dut.{name}.clk_en" for name in reversed(instances))
    dumps = "".join(f"      $dumpvars(2, bench.dut.{name});\n" for name in instances)
    forced = ""
    if force:
        forced = "      if ($test$plusargs(\"power_force\")) begin\n" + "".join(f"        {line}\n" for line in force) + "      end\n"
    return f"""`timescale 1ns / 1ps
module {WRAPPER};
  mce_top_tb bench ();

  wire [{len(instances) - 1}:0] enables = {{{enables}}};
  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", file) && $value$plusargs("power_from_ns=%f", from_ns)
        && $value$plusargs("power_to_ns=%f", to_ns)) begin
      #(from_ns);
{forced}      $dumpfile(file);
      $dumpvars(2, bench.dut);
{dumps}      $display("POWER dump from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump to %0.3f ns", $realtime);
      $finish;
    end
  end

  always @(enables)
    $display("POWER enables %b at %0.3f ns", enables, $realtime);
endmodule
"""


def simulate(simulator, file_list, plusargs, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(simulator + [file_list, WRAPPER, *plusargs], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"simulator {simulator[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    return result.returncode, lines


def bench_passed(lines):
    if any("BENCH FAIL" in line for line in lines):
        return False
    words = [line for line in lines if line.startswith("BENCH ")]
    return bool(words) and words[-1].strip() == "BENCH PASS"


def closed_window(lines, period_ns):
    """Longest stretch with every partition's root gate enable low, less its first cycle."""
    changes = []
    for line in lines:
        match = ENABLES.match(line.strip())
        if match:
            changes.append((float(match.group(2)), match.group(1)))
    best = None
    for index, (time, value) in enumerate(changes):
        if set(value) != {"0"} or index + 1 >= len(changes):
            continue
        start, end = time + period_ns, changes[index + 1][0]
        if best is None or end - start > best[1] - best[0]:
            best = (start, end)
    return best


def run_power(job):
    label, command, environment, log, timeout = job
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except FileNotFoundError:
        return label, None, f"timer {command[0]} not found"
    except subprocess.TimeoutExpired:
        return label, None, f"timed out after {timeout} s, see {log}"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("FAIL idle_power"):
            return label, None, line.split(": ", 1)[-1]
    found = [SUMMARY.match(line) for line in lines if line.startswith("idle_power ")]
    found = [match for match in found if match and match.group(1) == label]
    if result.returncode != 0 or len(found) != 1:
        return label, None, f"timer exited {result.returncode} without a summary line, see {log}"
    match = found[0]
    return label, {"total_mw": float(match.group(2)), "excluded_mw": float(match.group(3)),
                   "cells_mw": float(match.group(4)), "excluded_instances": int(match.group(5)),
                   "pins": int(match.group(6)), "annotated": int(match.group(7))}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mce_top")
    parser.add_argument("--block", default="mce_channel")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--parasitics", required=True, help="how the parasitics were made, for the report")
    parser.add_argument("--libs", nargs="+", required=True, help="typical Liberty of the cells and memories")
    parser.add_argument("--block-lib", required=True, help="the partition's typical view, for the top's session")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--block-sdc", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and memory models for simulation")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=0.714)
    parser.add_argument("--min-idle-cycles", type=int, default=100)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--force", help="force statements applied over the idle window")
    parser.add_argument("--workload-from", help="figures.json of an earlier run, whose workload is taken as is")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    inputs = [arguments.top_netlist, arguments.block_netlist, arguments.top_spef, arguments.block_spef,
              arguments.block_lib, arguments.top_sdc, arguments.block_sdc, arguments.testbench,
              *arguments.libs, *arguments.models]
    inputs += [path for path in (arguments.force, arguments.workload_from) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(arguments.out, exist_ok=True)

    force = []
    if arguments.force:
        with open(arguments.force) as handle:
            force = [line.rstrip() for line in handle if line.strip() and not line.lstrip().startswith("//")]
        if not force:
            fail(f"no force statement in {arguments.force}")
    wrapper = os.path.join(arguments.out, f"{WRAPPER}.sv")
    with open(wrapper, "w") as handle:
        handle.write(wrapper_text(arguments.instances, force))
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        for path in arguments.models + [arguments.top_netlist, arguments.block_netlist, arguments.testbench, wrapper]:
            flag = "-f " if path.endswith(".f") else ""
            handle.write(f"{flag}{os.path.abspath(path)}\n")
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", "tools/four_state_sim.sh"))

    cases = ["idle"] if arguments.workload_from else ["idle", "workload"]
    windows = {}
    for case in cases:
        # first run: the bench must pass on the netlists, and it gives the window
        plusargs = [f"+test={case}", f"+seed={arguments.seed}", f"+period_ns={arguments.period_ns}"]
        log = os.path.join(arguments.out, f"{case}_bench.log")
        status, lines = simulate(simulator, file_list, plusargs, log, arguments.timeout)
        if status != 0 or not bench_passed(lines):
            fail(f"{case} run on the netlists did not pass (exit {status}), see {log}")
        if case == "workload":
            figures = {}
            for line in lines:
                match = FIGURE.match(line.strip())
                if match:
                    figures[match.group(1)] = match.group(2)
            try:
                window = (float(figures["sustained_start_ns"]), float(figures["sustained_end_ns"]))
            except (KeyError, ValueError):
                fail(f"workload run printed no sustained_start_ns and sustained_end_ns, see {log}")
        else:
            window = closed_window(lines, arguments.period_ns)
            if window is None:
                fail(f"idle run has no stretch with every root gate closed, see {log}")
        cycles = (window[1] - window[0]) / arguments.period_ns
        if cycles < arguments.min_idle_cycles:
            fail(f"{case} window of {cycles:.0f} cycles is shorter than {arguments.min_idle_cycles}, see {log}")
        windows[case] = window

        # second run: the same run again, dumped over the window alone
        vcd = os.path.join(arguments.out, f"{case}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        log = os.path.join(arguments.out, f"{case}_dump.log")
        dump = [f"+power_vcd={os.path.abspath(vcd)}", f"+power_from_ns={window[0]:.3f}", f"+power_to_ns={window[1]:.3f}"]
        if force and case == "idle":
            dump.append("+power_force")
        status, lines = simulate(simulator, file_list, plusargs + dump, log, arguments.timeout)
        if not any(line.startswith("POWER dump to") for line in lines) or not os.path.isfile(vcd):
            fail(f"{case} dump run ended before its window did (exit {status}), see {log}")
        # forced gates are seen by the bench's own status checks, so only a clean run must stay silent
        forced_run = "+power_force" in dump
        if any("BENCH FAIL" in line or (line.startswith("ERROR") and not forced_run) for line in lines):
            fail(f"{case} dump run failed its bench, see {log}")
        print(f"{case}: {window[0]:.1f} to {window[1]:.1f} ns ({cycles:.0f} cycles) dumped from the netlist run")

    # one timer session for each level instance and case
    common = {"POWER_STEP": "power"}
    jobs = []
    for case in cases:
        vcd = os.path.abspath(os.path.join(arguments.out, f"{case}.vcd"))
        scope = f"{WRAPPER}/bench/dut"
        levels = [("top", arguments.top, arguments.top_netlist, arguments.top_spef, arguments.top_sdc, scope,
                   arguments.libs + [arguments.block_lib])]
        levels += [(name, arguments.block, arguments.block_netlist, arguments.block_spef, arguments.block_sdc,
                    f"{scope}/{name}", arguments.libs) for name in arguments.instances]
        for name, design, netlist, spef, sdc, where, libs in levels:
            label = f"{case}.{name}"
            environment = dict(os.environ, **common, POWER_LABEL=label, POWER_DESIGN=design, POWER_NETLIST=netlist,
                               POWER_SPEF=spef, POWER_SDC=sdc, POWER_VCD=vcd, POWER_SCOPE=where,
                               POWER_LIBS=" ".join(libs))
            jobs.append((label, shlex.split(arguments.timer) + [SCRIPT],
                         environment, os.path.join(arguments.out, f"{label}.log"), arguments.timeout))
    results = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for label, figures, problem in pool.map(run_power, jobs):
            if problem:
                problems.append(f"{label}: {problem}")
            else:
                results[label] = figures
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} of {len(jobs)} power sessions did not finish")
    for label, figures in results.items():
        found = figures["excluded_instances"]
        if label.endswith(".top") and found != len(arguments.instances):
            fail(f"{label}: {found} partitions found in the top, expected {len(arguments.instances)}")
        if not label.endswith(".top") and found == 0:
            fail(f"{label}: no memories found in the partition")

    # sums by case
    summary = {"parasitics": arguments.parasitics, "windows_ns": windows, "sessions": results}
    if arguments.workload_from:
        with open(arguments.workload_from) as handle:
            earlier = json.load(handle)
        try:
            summary["workload_mw"] = float(earlier["workload_mw"])
            summary["windows_ns"]["workload"] = earlier["windows_ns"]["workload"]
        except (KeyError, TypeError, ValueError):
            fail(f"no workload figure in {arguments.workload_from}")
    print(f"{'case':10} {'top cells':>11} {'partition cells':>16} {'standard cells':>15}")
    for case in cases:
        top = results[f"{case}.top"]["cells_mw"]
        partitions = sum(results[f"{case}.{name}"]["cells_mw"] for name in arguments.instances)
        summary[f"{case}_mw"] = top + partitions
        summary[f"{case}_top_mw"] = top
        summary[f"{case}_partitions_mw"] = partitions
        print(f"{case:10} {top:8.3f} mW {partitions:13.3f} mW {top + partitions:12.3f} mW")
    if arguments.workload_from:
        print(f"workload   {summary['workload_mw']:.3f} mW of standard cells, from {arguments.workload_from}")
    idle, workload = summary["idle_mw"], summary["workload_mw"]
    if workload <= 0:
        fail(f"workload power {workload:.3f} mW is not positive")
    ratio = 100.0 * idle / workload
    summary["ratio_pct"] = ratio
    with open(os.path.join(arguments.out, "figures.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    text = (f"idle {idle:.3f} mW against workload {workload:.3f} mW of standard cells is {ratio:.1f}% "
            f"(limit {arguments.limit_pct:g}%), typical corner, parasitics {arguments.parasitics}")
    if arguments.force:
        text += f", forced by {arguments.force}"
    if ratio > arguments.limit_pct:
        fail(text)
    print(f"PASS idle_power: {text}")


if __name__ == "__main__":
    main()
