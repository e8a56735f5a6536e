#!/usr/bin/env python3
"""Scan shift simulation: a random pattern flushed through every chain of a level's netlist must come back at
scan_out after exactly the chain's length."""

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WINDOW = 128

# latches open while the clock is low or high; flops take their edge from the master
LATCH_PHASE = {"DLL": "L", "DHL": "H"}


def fail(name, text):
    print(f"FAIL {name}: {text}")
    sys.exit(1)


def role(master):
    if re.match(r"SDF[HL]x\d+_", master):
        return "flop"
    if re.match(r"(DLL|DHL)x\d+_", master):
        return "latch"
    if re.match(r"(BUF|HB)\w*_ASAP7", master):
        return "buffer"
    if re.match(r"(INV|CKINV)\w*_ASAP7", master):
        return "inverter"
    return None


# cell outputs of the kit; every other pin of a cell is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
NON_SCAN_FLOP = re.compile(r"DFF\w*x\d+_")


class Functions:
    """Liberty functions of the cells, read from the files the first time that a cell is asked for."""

    def __init__(self, paths):
        self.paths = paths
        self.cells = None

    def get(self, master, pin):
        if self.cells is None:
            self.cells = {}
            for path in self.paths:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt", errors="replace") as handle:
                    text = handle.read()
                for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
                    cell = re.match(r'\s*"?(\w+)"?\s*\)', chunk)
                    if not cell:
                        continue
                    table = self.cells.setdefault(cell.group(1), {})
                    for part in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                        found = re.match(r'\s*"?(\w+)"?\s*\)', part)
                        function = re.search(r'\bfunction\s*:\s*"([^"]+)"', part)
                        if found and function:
                            table[found.group(1)] = function.group(1)
        text = self.cells.get(master, {}).get(pin)
        if text is None:
            raise netlist.NetlistError(f"no Liberty function for {master}/{pin}")
        # bitwise operators keep Liberty's order: not, and, xor, or
        return re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]",
                      text.replace("!", "~").replace("*", "&").replace("+", "|"))


def scan_legs(tracer, module, functions):
    """For each flop without a scan input: the nets that reach its D input with scan_en high, each with whether
    it arrives inverted. The mux may be merged with the functional logic, so each leaf of the cone of D, up to
    eight cells deep, is flipped under random values of the others."""
    drivers = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and bits:
                inputs = {other: other_bits[0] for other, other_bits in pins.items()
                          if other not in OUTPUT_PINS and other_bits}
                drivers[tracer.aliases.find(bits[0])] = (master, pin, inputs)
    enables = {}
    waiting = [(tracer.aliases.find(bit), 1) for bit in netlist.port_bits(module, "scan_en")]
    while waiting:
        bit, value = waiting.pop()
        if bit in enables:
            continue
        enables[bit] = value
        for entry in tracer.sinks.get(bit, []):
            if entry[0] in ("buffer", "inverter") and entry[2] is not None:
                waiting.append((tracer.aliases.find(entry[2]), value ^ (entry[0] == "inverter")))
    generator = random.Random(1)
    legs = {}
    for master, name, pins in module.instances:
        if not NON_SCAN_FLOP.match(master) or "SI" in pins or not pins.get("D"):
            continue
        start = tracer.aliases.find(pins["D"][0])
        cone = {}
        leaves = set()
        muxed = False
        queue = [(start, 0)]
        while queue:
            bit, depth = queue.pop()
            if bit in enables:
                muxed = True
                continue
            if bit in cone or bit in leaves:
                continue
            driver = drivers.get(bit)
            if driver is None or depth >= 8 or len(cone) >= 400 or role(driver[0]) in ("flop", "latch") \
                    or NON_SCAN_FLOP.match(driver[0]):
                leaves.add(bit)
                continue
            cone[bit] = driver
            queue += [(tracer.aliases.find(input_bit), depth + 1) for input_bit in driver[2].values()]
        if not muxed:
            continue

        def value(bit, values):
            if bit not in values:
                cell, pin, inputs = cone[bit]
                v = {port: value(tracer.aliases.find(input_bit), values) for port, input_bit in inputs.items()}
                values[bit] = eval(functions.get(cell, pin), {"v": v}) & 1
            return values[bit]

        found = []
        for leaf in sorted(leaves):
            for _ in range(24):
                values = dict(enables)
                values.update({other: generator.randint(0, 1) for other in leaves})
                values[leaf] = 0
                low = value(start, dict(values))
                values[leaf] = 1
                if value(start, dict(values)) != low:
                    found.append((leaf, low))
                    break
        legs[name] = found
    return legs


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Tracer:
    """Follows each chain from its scan_in bit through buffers, inverters, scan flops, lockup latches and
    partition chains to a scan_out bit."""

    def __init__(self, module, blocks, functions=None):
        self.module = module
        self.blocks = blocks   # master -> {chain: trace} of a traced partition
        self.aliases = Aliases()
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.aliases.join(source, target)
        self.sinks = {}
        self.scan_flops = 0
        self.falling = set()
        for master, name, pins in module.instances:
            kind = role(master)
            if kind == "flop":
                self.scan_flops += 1
                if master.startswith("SDFL"):
                    self.falling.add(name)
            if kind is not None:
                inputs = {"flop": "SI", "latch": "D", "buffer": "A", "inverter": "A"}[kind]
                outputs = {"flop": "QN", "latch": "Q", "buffer": "Y", "inverter": "Y"}[kind]
                if inputs in pins and pins[inputs]:
                    output = pins.get(outputs, [None])[0]
                    self._sink(pins[inputs][0], (kind, name, output, LATCH_PHASE.get(master[:3], "R")))
            elif master in blocks:
                width = len(pins.get("scan_in", []))
                for position, bit in enumerate(pins.get("scan_in", [])):
                    chain = width - 1 - position
                    outputs = pins.get("scan_out", [])
                    output = outputs[len(outputs) - 1 - chain] if len(outputs) > chain else None
                    self._sink(bit, ("block", f"{name}/scan_in[{chain}]", output, master, chain))
        # flops without a scan input join the chain at the net that their mux passes in shift
        self.unresolved = []
        if functions is not None:
            for name, legs in scan_legs(self, module, functions).items():
                if len(legs) != 1:
                    self.unresolved.append(f"{name} takes D from {len(legs)} nets in shift")
                    continue
                master, pins = next((master, pins) for master, other, pins in module.instances if other == name)
                if master.startswith("DFFL"):
                    self.falling.add(name)
                self.scan_flops += 1
                leg, inverted = legs[0]
                self._sink(leg, ("flop", name, pins.get("QN", pins.get("Q", [None]))[0], "R", inverted))
        self.ports = {}
        for bit in netlist.port_bits(module, "scan_out"):
            self.ports[self.aliases.find(bit)] = bit

    def _sink(self, bit, entry):
        self.sinks.setdefault(self.aliases.find(bit), []).append(entry)

    def next_stage(self, bit):
        """The scan element that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        queue = [(self.aliases.find(bit), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                found.append((("port", self.ports[net]), inversions))
            for entry in self.sinks.get(net, []):
                if entry[0] in ("buffer", "inverter"):
                    if entry[2] is not None:
                        queue.append((self.aliases.find(entry[2]), inversions + (entry[0] == "inverter")))
                else:
                    found.append((entry, inversions))
        return found

    def trace(self, chain):
        """(length, inversions, None, steps) or (length so far, None, reason the trace stopped, steps); steps
        gives the edge of every element, R and F for flops, L and H for latches."""
        bit = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        steps = []
        for _ in range(100000):
            found = self.next_stage(bit)
            if len(found) != 1:
                where = "nothing" if not found else ", ".join(str(entry[0][1]) for entry in found[:4])
                return length, None, f"net {bit} reaches {where}", steps
            entry, more = found[0]
            inversions += more
            kind = entry[0]
            if kind == "port":
                if entry[1] != f"scan_out[{chain}]":
                    return length, None, f"chain reaches {entry[1]}", steps
                return length, inversions % 2, None, steps
            if kind == "flop":
                length += 1
                inversions += 1 + (entry[4] if len(entry) > 4 else 0)
                steps.append("F" if entry[1] in self.falling else "R")
            elif kind == "latch":
                steps.append(entry[3])
            elif kind == "block":
                block_length, block_inversions, reason, block_steps = self.blocks[entry[3]].get(
                    entry[4], (0, None, "untraced", []))
                if reason:
                    return length, None, f"partition chain {entry[1]} is broken ({reason})", steps
                length += block_length
                inversions += block_inversions
                steps += block_steps
            if entry[2] is None:
                return length, None, f"{entry[1]} drives nothing", steps
            bit = entry[2]
        return length, None, "chain does not end", steps


def shift_cycles(steps):
    """Cycles from a bit at scan_in, set in the low phase, to scan_out, read at the end of a low phase.
    Edges are counted in half periods, rising edges even; a falling-edge flop after rising-edge flops
    passes its bit on in the same cycle."""
    edge = -1
    for step in steps:
        if step == "R":
            edge += 1 if edge % 2 else 2
        elif step == "F":
            edge += 2 if edge % 2 else 1
        elif step == "L" and edge % 2 == 0:
            edge += 1
        elif step == "H" and edge % 2:
            edge += 1
    return edge // 2 + 1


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened partition inside the level")
    parser.add_argument("--chain-list", help="the flow's chain list, when it has written one")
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

    listed = {}
    if arguments.chain_list:
        with open(arguments.chain_list) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                match = re.match(r"chain\s+(\d+)\s+(\d+)\b", line)
                if not match:
                    fail(name, f"unparsed line {number} of {arguments.chain_list}: {line[:60]}")
                listed[int(match.group(1))] = int(match.group(2))

    # a chain whose trace stopped is searched at every delay up to twice the longest traced chain,
    # since the chains of a level are balanced to within 5%
    bound = max([length for length, _, reason, _ in traced.values() if reason is None] + list(listed.values()) + [1])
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
        if reason is None and chain in listed and listed[chain] != length:
            failures.append(f"chain {chain}: the list gives {listed[chain]} flops, the netlist {length}")
            continue
        expected = shift_cycles(steps) if reason is None else None
        if expected is not None and expected != length:
            print(f"  note: chain {chain} shifts in {expected} cycles for {length} flops, since "
                  f"{steps.count('F')} falling-edge flops follow rising-edge ones")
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
    print(f"PASS {name}: {chains} of {chains} chains returned the pattern, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(lengths)} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
