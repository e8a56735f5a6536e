#!/usr/bin/env python3
"""March C- on all 40 macros through the TAP, once clean and once with a fault in one macro's read data."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHANNELS = 8
IDCODE = 0x14D43001

# wrapper instance of each macro, by BIST index
WRAPPERS = ["u_meta_way0", "u_meta_way1", "u_tag", "u_write_staging", "u_read_staging"]
MACROS = ("fakeram_256x64", "fakeram7_64x256")


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def rtl_macro_path(files, block, wrapper):
    """Hierarchical path below the partition to the macro behind WRAPPER, from the RTL's instantiations."""
    modules = {}
    for path in files:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            modules[match.group(1)] = match.group(2)
    known = set(modules) | set(MACROS)

    def search(module, prefix, depth):
        if depth > 12 or module not in modules:
            return None
        body = modules[module]
        for match in re.finditer(r"(?m)^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body):
            child, instance = match.group(1), match.group(2)
            if child not in known:
                continue
            scope = prefix + instance
            if instance == wrapper and child.startswith("mce_sram"):
                for inner in re.finditer(r"(?m)^\s*(\w+)\s+(\w+)\s*\(", modules.get(child, "")):
                    if inner.group(1) in MACROS:
                        return f"{scope}.{inner.group(2)}"
                return None
            found = search(child, scope + ".", depth + 1)
            if found:
                return found
        return None

    return search(block, "", 0)


def netlist_macro_path(path, block, wrapper):
    design = netlist.Netlist().read(path)
    if block not in design.modules:
        return None
    found = [name for master, name, _ in design.modules[block].instances
             if master in MACROS and re.search(rf"(^|[./]){wrapper}[./]", name)]
    if len(found) != 1:
        return None
    return f"\\{found[0]} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, choices=["rtl", "netlist"])
    parser.add_argument("--design", nargs="+", required=True, help="RTL files, or the top's netlist")
    parser.add_argument("--block", help="the partition's netlist, for the netlist view")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--channel", type=int, default=5)
    parser.add_argument("--macro", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"bist_march {arguments.view}"

    inputs = arguments.design + arguments.models + [arguments.testbench] + ([arguments.block] if arguments.block else [])
    for path in inputs:
        if not os.path.isfile(path):
            fail(name, f"missing file {path}")
    if arguments.view == "netlist" and not arguments.block:
        fail(name, "the netlist view needs the partition's netlist")

    # the fault: read data bit 0 of one macro stuck at 1
    wrapper = WRAPPERS[arguments.macro]
    try:
        if arguments.view == "rtl":
            below = rtl_macro_path(arguments.design, "mce_channel", wrapper)
        else:
            below = netlist_macro_path(arguments.block, "mce_channel", wrapper)
    except netlist.NetlistError as error:
        fail(name, f"cannot read the partition's netlist: {error}")
    if below is None:
        fail(name, f"no macro behind {wrapper} in mce_channel")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "bist_fault.svh"), "w") as handle:
        handle.write(f"force dut.u_channel{arguments.channel}.{below}.rd_out[0] = 1'b1;\n")
    fault_bit = 5 * arguments.channel + arguments.macro

    # four-state simulation from an unknown start, the fault's include file found through the list
    top = os.path.splitext(os.path.basename(arguments.testbench))[0]
    file_list = os.path.join(arguments.out, "files.f")
    design = arguments.design + ([arguments.block] if arguments.block else [])
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        for path in arguments.models + design + [arguments.testbench]:
            flag = "-f " if path.endswith(".f") else ""
            handle.write(f"{flag}{os.path.abspath(path)}\n")
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", "tools/four_state_sim.sh"))

    problems = []
    figures = {}
    for run, plusargs, expected in (("clean", [], 0), ("fault", ["+fault"], 1 << fault_bit)):
        run_log = os.path.join(arguments.out, f"{run}.log")
        try:
            with open(run_log, "w") as handle:
                result = subprocess.run(simulator + [file_list, top, *plusargs], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except FileNotFoundError:
            fail(name, f"simulator {simulator[0]} not found")
        except subprocess.TimeoutExpired:
            fail(name, f"{run} run timed out after {arguments.timeout} s, see {run_log}")
        with open(run_log, errors="replace") as handle:
            text = handle.read()
        if result.returncode != 0 or "bist run finished" not in text:
            fail(name, f"{run} run did not finish (exit {result.returncode}), see {run_log}")
        values = {}
        patterns = {
            "idcode": r"^idcode (\w{8})$",
            "done": r"^bist done (\w{2}) fail \w{10} polls \d+$",
            "fail": r"^bist done \w{2} fail (\w{10}) polls \d+$",
            "polls": r"^bist done \w{2} fail \w{10} polls (\d+)$",
            "idle": r"^idle (\w{8})$",
            "flush": r"^flush (\w{2})$",
            "control": r"^bist_ctrl after end ([01]{2})$",
            "errors": r"^ahb errors (\d+)$",
        }
        for key, pattern in patterns.items():
            match = re.search(pattern, text, re.MULTILINE)
            if not match:
                fail(name, f"{run} run printed no {key} line, see {run_log}")
            values[key] = match.group(1)
        unknown = [key for key in ("idcode", "done", "fail", "idle", "flush") if re.search(r"[^0-9a-fA-F]", values[key])]
        if unknown:
            fail(name, f"{run} run read unknown bits in {', '.join(unknown)}, see {run_log}")
        if int(values["idcode"], 16) != IDCODE:
            problems.append(f"{run}: IDCODE read {values['idcode']}")
        if int(values["idle"], 16) != 1:
            problems.append(f"{run}: IDLE read {values['idle']} after writing 1")
        if values["flush"] != "00":
            problems.append(f"{run}: flush still pending ({values['flush']})")
        if int(values["errors"]) != 0:
            problems.append(f"{run}: {values['errors']} AHB-Lite errors")
        if values["done"].lower() != "ff":
            problems.append(f"{run}: done bits {values['done']} after {values['polls']} polls")
        if values["control"] != "00":
            problems.append(f"{run}: BIST_CTRL reads {values['control']} after writing 00")
        fail_bits = int(values["fail"], 16)
        if fail_bits != expected:
            bits = [f"c{bit // 5}m{bit % 5}" for bit in range(5 * CHANNELS) if fail_bits >> bit & 1]
            problems.append(f"{run}: fail bits {values['fail']} ({', '.join(bits) or 'none'}), expected {expected:010x}")
        figures[run] = values

    for problem in problems:
        print(f"  {problem}")
    text = (f"clean run: 40 macros, fail {figures['clean']['fail']}, done {figures['clean']['done']} after "
            f"{figures['clean']['polls']} polls; fault in channel {arguments.channel} macro {arguments.macro} ({wrapper}): "
            f"fail {figures['fault']['fail']}")
    if problems:
        fail(name, text)
    print(f"PASS {name}: {text}")


if __name__ == "__main__":
    main()
