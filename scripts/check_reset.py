#!/usr/bin/env python3
"""Four-state reset check: no control output of a level is unknown after its reset at minimum length."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# payload buses, qualified by their valid, may stay unknown
DATA_BUS = re.compile(r"(_data|_addr|_strb|_id)$|^hrdata$")

# scan chain flops have no reset and hold unknown values until a pattern is shifted in
EXCLUDED = {"scan_out": "scan chain flops have no reset"}


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--view", required=True, help="rtl or netlist, for the report")
    parser.add_argument("--design", nargs="+", required=True, help="RTL files or netlists of the level")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, or file lists (.f)")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"reset_x {arguments.level} {arguments.view}"

    for path in arguments.design + arguments.models + [arguments.testbench]:
        if not os.path.isfile(path):
            fail(name, f"missing file {path}")

    # the level's output ports, from whichever design file defines it
    module = None
    for path in arguments.design:
        try:
            module = netlist.header_ports(path, arguments.level)
        except netlist.NetlistError as error:
            fail(name, f"cannot read the ports of {arguments.level} in {path}: {error}")
        if module is not None:
            break
    if module is None or not module.ports:
        fail(name, f"no module {arguments.level} with ports in the design files")
    outputs = [port for port in module.port_order if module.ports.get(port, ("",))[0] == "output"]
    expected = {port for port in outputs if not DATA_BUS.search(port) and port not in EXCLUDED}

    # simulation
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        for path in arguments.models + arguments.design + [arguments.testbench]:
            flag = "-f " if path.endswith(".f") else ""
            handle.write(f"{flag}{os.path.abspath(path)}\n")
    top = os.path.splitext(os.path.basename(arguments.testbench))[0]
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", "tools/four_state_sim.sh"))
    log = os.path.join(arguments.out, "sim.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(simulator + [file_list, top], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except FileNotFoundError:
        fail(name, f"simulator {simulator[0]} not found")
    except subprocess.TimeoutExpired:
        fail(name, f"simulation timed out after {arguments.timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        for line in lines[-15:]:
            print(f"  {line}")
        fail(name, f"simulator exited {result.returncode}, see {log}")

    listed = set()
    unknown = []
    summary = None
    for line in lines:
        match = re.match(r"control (\S+)$", line)
        if match:
            listed.add(match.group(1))
            continue
        match = re.match(r"unknown (\S+) from cycle (\d+) after reset$", line)
        if match:
            unknown.append((match.group(1), int(match.group(2))))
            continue
        match = re.match(r"reset_x (\S+): (\d+) cycles watched, (\d+) control ports unknown$", line)
        if match:
            summary = (match.group(1), int(match.group(2)), int(match.group(3)))
    if summary is None:
        fail(name, f"no summary line from the testbench, see {log}")
    if summary[0] != arguments.level or summary[2] != len(unknown):
        fail(name, f"summary line does not agree with the report, see {log}")

    # every control output must be watched, and nothing else
    missing = sorted(expected - listed)
    extra = sorted(listed - set(outputs))
    if missing:
        fail(name, f"testbench does not watch control outputs {', '.join(missing)}")
    if extra:
        fail(name, f"testbench watches {', '.join(extra)}, which are not outputs of {arguments.level}")

    for port, cycle in unknown:
        print(f"  unknown {port} from cycle {cycle} after reset")
    excluded = ", ".join(f"{port} ({reason})" for port, reason in EXCLUDED.items() if port in outputs)
    figure = f"{len(unknown)} of {len(listed)} control outputs unknown over {summary[1]} cycles after reset"
    if unknown:
        fail(name, figure)
    print(f"PASS {name}: {figure}; not judged: data buses, {excluded}")


if __name__ == "__main__":
    main()
