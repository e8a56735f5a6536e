"""Scan chain tracing on flat netlists: each chain from its scan_in bit through buffers, inverters, scan flops,
lockup latches and partition chains to its scan_out bit."""

import collections
import gzip
import random
import re

import netlist

# latches open while the clock is low or high; flops take their edge from the master
LATCH_PHASE = {"DLL": "L", "DHL": "H"}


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
    eight logic cells deep, is flipped under random values of the others. Buffers and inverters add no depth,
    because hold repair can put a string of delay cells ahead of D."""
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
            step = role(driver[0]) not in ("buffer", "inverter")
            queue += [(tracer.aliases.find(input_bit), depth + step) for input_bit in driver[2].values()]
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


# an element of a traced chain: kind is flop, latch, enter or leave (a partition's chain), edge is R or F for
# flops and L or H for latches as the master gives it, and parity is the number of inversions, modulo 2,
# between scan_in and the element's input
Step = collections.namedtuple("Step", "kind name master edge parity")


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
        self.cells = {}
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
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
                master, pins = self.cells[name]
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
        """(length, inversions, None, steps) or (length so far, None, reason the trace stopped, steps), with a
        Step for every flop and latch in shift order, and for the entry to and exit from each partition."""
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
                leg = entry[4] if len(entry) > 4 else 0
                steps.append(Step("flop", entry[1], self.cells[entry[1]][0], "F" if entry[1] in self.falling else "R",
                                  (inversions + leg) % 2))
                inversions += 1 + leg
            elif kind == "latch":
                steps.append(Step("latch", entry[1], self.cells[entry[1]][0], entry[3], inversions % 2))
            elif kind == "block":
                block_length, block_inversions, reason, block_steps = self.blocks[entry[3]].get(
                    entry[4], (0, None, "untraced", []))
                if reason:
                    return length, None, f"partition chain {entry[1]} is broken ({reason})", steps
                instance = entry[1].split("/")[0]
                steps.append(Step("enter", entry[1], entry[3], None, inversions % 2))
                steps += [step._replace(name=f"{instance}/{step.name}", parity=(step.parity + inversions) % 2)
                          for step in block_steps]
                steps.append(Step("leave", f"{instance}/scan_out[{entry[4]}]", entry[3], None,
                                  (inversions + block_inversions) % 2))
                length += block_length
                inversions += block_inversions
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


def edges(steps):
    """The edges of a trace's flops and latches, for shift_cycles."""
    return [step.edge for step in steps if step.kind in ("flop", "latch")]


class ChainListError(Exception):
    pass


def read_chain_list(path):
    """The chains of a list that chain_list.py wrote: {chain: {ports, flops, cycles, polarity, cells}}, where
    cells are the flops and latches in shift order with their edges."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "level":
                continue
            if fields[0] == "chain" and len(fields) == 10 and current is None:
                chain = int(fields[1])
                current = {"ports": (fields[2], fields[3]), "flops": int(fields[5]), "cycles": int(fields[7]),
                           "polarity": {"true": 0, "inverted": 1}[fields[9]], "cells": []}
                chains[chain] = current
            elif fields[0] in ("enter", "leave") and current is not None:
                continue
            elif len(fields) == 8 and fields[1] in ("flop", "latch") and current is not None:
                current["cells"].append((fields[2], fields[5]))
            elif fields[0] == "end" and current is not None:
                current = None
            else:
                raise ChainListError(f"unreadable line {number} of {path}: {line.strip()[:60]}")
    if current is not None:
        raise ChainListError(f"{path} ends inside a chain")
    return chains
