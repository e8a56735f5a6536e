#!/usr/bin/env python3
"""Scan shift simulation: a random pattern flushed through every chain of a level's netlist must come back at
scan_out after exactly the chain's length."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_trace  # noqa: E402
from scan_trace import Functions, Tracer, edges, shift_cycles  # noqa: E402

WINDOW = 128


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def read_shift_log(path, chains):
    rows = []
    done = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([01xXzZ]+) ([01xXzZ]+)$", line.strip())
            if match:
                if int(match.group(1)) != len(rows):
                    return None, f"cycle {match.group(1)} out of order"
                sent, seen = bits(match.group(2), chains), bits(match.group(3), chains)
                if sent is None or seen is None:
                    return None, f"cycle {match.group(1)} does not show {chains} chains"
                rows.append((sent, seen))
                continue
            match = re.match(r"shift done (\d+)$", line.strip())
            if match:
                done = int(match.group(1))
    if done is None or done != len(rows):
        return None, "the testbench did not finish its cycles"
    return rows, None


def bits(text, width):
    """Bit values of a binary vector, least significant first; None where unknown."""
    if len(text) != width:
        return None
    return [None if digit not in "01" else int(digit) for digit in reversed(text)]


def returned(rows, chain, delay, inversion):
    mismatches = 0
    for cycle in range(delay, len(rows)):
        sent = rows[cycle - delay][0][chain]
        seen = rows[cycle][1][chain]
        if seen is None or sent is None or seen != sent ^ inversion:
            mismatches += 1
    return mismatches


def list_difference(entry, length, inversion, steps):
    """Where a chain of the list differs from the chain traced in the netlist, or None."""
    if entry["flops"] != length:
        return f"the list gives {entry['flops']} flops, the netlist {length}"
    cells = [step.name for step in steps if step.kind in ("flop", "latch")]
    names = [cell for cell, _ in entry["cells"]]
    for position, (listed, traced) in enumerate(zip(names, cells), 1):
        if listed != traced:
            return f"cell {position} is {listed} in the list and {traced} in the netlist"
    if len(names) != len(cells):
        return f"the list gives {len(names)} cells, the netlist {len(cells)}"
    if entry["polarity"] != inversion:
        return "the list and the netlist give the chain opposite polarities"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened partition inside the level")
    parser.add_argument("--chain-list", help="the hand-off chain list that chain_list.py wrote for this netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, or file lists (.f)")
    parser.add_argument("--libs", nargs="+", default=[], help="Liberty of the cells, for the muxes of flops without a scan input")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"scan_shift {arguments.level}"

    for path in [arguments.netlist, arguments.testbench] + arguments.block + arguments.models + arguments.libs:
        if not os.path.isfile(path):
            fail(name, f"missing file {path}")
    if arguments.chain_list and not os.path.isfile(arguments.chain_list):
        fail(name, f"missing chain list {arguments.chain_list}")

    # structural trace, for each chain's expected length and polarity
    functions = Functions(arguments.libs)
    try:
        blocks = {}
        for path in arguments.block:
            block_netlist = netlist.Netlist().read(path)
            for block_name, module in block_netlist.modules.items():
                if "scan_in" in module.ports:
                    tracer = Tracer(module, {}, functions)
                    width = len(netlist.port_bits(module, "scan_in"))
                    blocks[block_name] = {chain: tracer.trace(chain) for chain in range(width)}
        design = netlist.Netlist().read(arguments.netlist)
    except (netlist.NetlistError, OSError) as error:
        fail(name, f"cannot read a netlist: {error}")
    if arguments.level not in design.modules:
        fail(name, f"no module {arguments.level} in {arguments.netlist}")
    module = design.modules[arguments.level]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        fail(name, f"{arguments.level} has no scan_in or scan_out port")
    chains = len(netlist.port_bits(module, "scan_in"))
    try:
        tracer = Tracer(module, blocks, functions)
    except (netlist.NetlistError, OSError) as error:
        fail(name, f"cannot trace the chains: {error}")
    traced = {chain: tracer.trace(chain) for chain in range(chains)}

    # the hand-off list, when given, sets each chain's delay and polarity, and must name the netlist's cells
    listed = {}
    if arguments.chain_list:
        try:
            listed = scan_trace.read_chain_list(arguments.chain_list)
        except (scan_trace.ChainListError, OSError, ValueError, KeyError) as error:
            fail(name, f"cannot read the chain list: {error}")
        if sorted(listed) != list(range(chains)):
            fail(name, f"{arguments.chain_list} lists {len(listed)} chains, the netlist has {chains}")

    # a chain whose trace stopped is searched at every delay up to twice the longest traced chain,
    # since the chains of a level are balanced to within 5%
    bound = max([length for length, _, reason, _ in traced.values() if reason is None]
                + [entry["cycles"] for entry in listed.values()] + [1])
    if any(reason for _, _, reason, _ in traced.values()) and not listed:
        bound *= 2
    cycles = bound + WINDOW

    # simulation, four-state from an unknown start
    os.makedirs(arguments.out, exist_ok=True)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        for path in arguments.models + arguments.block + [arguments.netlist, arguments.testbench]:
            flag = "-f " if path.endswith(".f") else ""
            handle.write(f"{flag}{os.path.abspath(path)}\n")
    top = os.path.splitext(os.path.basename(arguments.testbench))[0]
    simulator = shlex.split(os.environ.get("FOUR_STATE_SIM", "tools/four_state_sim.sh"))
    shift_log = os.path.join(arguments.out, "shift.log")
    try:
        with open(shift_log, "w") as handle:
            result = subprocess.run(simulator + [file_list, top, f"+cycles={cycles}"], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except FileNotFoundError:
        fail(name, f"simulator {simulator[0]} not found")
    except subprocess.TimeoutExpired:
        fail(name, f"simulation timed out after {arguments.timeout} s, see {shift_log}")
    if result.returncode != 0:
        fail(name, f"simulator exited {result.returncode}, see {shift_log}")
    rows, problem = read_shift_log(shift_log, chains)
    if rows is None:
        fail(name, f"{problem}, see {shift_log}")

    # each chain must return the pattern after its length
    failures = [f"no scan leg for {text}" for text in tracer.unresolved]
    lengths = []
    for chain in range(chains):
        length, inversion, reason, steps = traced[chain]
        expected = shift_cycles(edges(steps)) if reason is None else None
        if chain in listed:
            entry = listed[chain]
            if reason is None:
                difference = list_difference(entry, length, inversion, steps)
                if difference:
                    failures.append(f"chain {chain}: {difference}")
                    continue
                if entry["cycles"] != expected:
                    print(f"  note: chain {chain} shifts in {entry['cycles']} cycles by the list and in {expected} by "
                          f"the masters' edges alone")
            expected = entry["cycles"]
            inversion = entry["polarity"]
        if expected is not None and expected != length:
            print(f"  note: chain {chain} shifts in {expected} cycles for {length} flops, since "
                  f"{edges(steps).count('F')} falling-edge flops follow rising-edge ones")
        found = None
        candidates = [expected] if expected is not None else range(1, len(rows) - WINDOW + 1)
        for delay in candidates:
            for polarity in ([inversion] if inversion is not None else [0, 1]):
                if delay < len(rows) and returned(rows, chain, delay, polarity) == 0:
                    found = (delay, polarity)
                    break
            if found:
                break
        if found is None:
            detail = f"after {expected} cycles" if expected is not None else "at any delay"
            trace_note = f"; trace: {reason}" if reason else ""
            failures.append(f"chain {chain}: pattern not returned {detail}{trace_note}")
            continue
        lengths.append(length if reason is None else found[0])
        if reason:
            print(f"  note: chain {chain} returned the pattern after {found[0]} cycles; the trace stopped ({reason})")

    own = sum(length for chain, (length, _, reason, _) in traced.items() if reason is None)
    partitions = sum(sum(length for length, _, _, _ in blocks[master].values()) for master, _, _ in module.instances if master in blocks)
    if tracer.scan_flops + partitions != own:
        print(f"  note: {tracer.scan_flops + partitions} scan flops in {arguments.level}, {own} on traced chains")

    for line in failures[:20]:
        print(f"  {line}")
    if failures:
        fail(name, f"{len(failures)} of {chains} chains broken, {cycles} shift cycles")
    agreed = f", each as {arguments.chain_list} gives it" if listed else ""
    print(f"PASS {name}: {chains} of {chains} chains returned the pattern, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(lengths)} flops, {cycles} shift cycles{agreed}")


if __name__ == "__main__":
    main()
