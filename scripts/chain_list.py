#!/usr/bin/env python3
"""Writes the scan chain list of a level from its routed netlist: for each chain its ports, flop count, shift
cycles and polarity, then every flop and lockup latch from scan_in to scan_out with its clock, edge and gate."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from scan_trace import Functions, Tracer, shift_cycles  # noqa: E402

CLOCK_MUX = re.compile(r"AO22x\d+_ASAP7")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7")
CLOCK_BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*_ASAP7")
CLOCK_INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")
MAX_DEPTH = 200


class ListError(Exception):
    pass


class Clocks:
    """Traces a clock pin back to the port that clocks it in the functional modes, through buffers, inverters,
    clock gates and the functional arm of each root multiplexer."""

    def __init__(self, tracer, module):
        self.aliases = tracer.aliases
        self.inputs = {}
        for name, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(module, name):
                    self.inputs[self.aliases.find(bit)] = name
        self.drivers = {}
        for name, (master, pins) in tracer.cells.items():
            for pin in ("Y", "GCLK"):
                if pins.get(pin):
                    self.drivers[self.aliases.find(pins[pin][0])] = (master, name, pins)
        self.known = {}

    def source(self, bit):
        """(port, inversions modulo 2, gates from the port towards the pin) of the net BIT."""
        net = self.aliases.find(bit)
        if net in self.known:
            return self.known[net]
        path = []
        parity = 0
        gates = []
        for _ in range(MAX_DEPTH):
            path.append(net)
            if net in self.inputs:
                result = (self.inputs[net], parity, gates[::-1])
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise ListError(f"clock net {net} has no port, buffer, gate or root multiplexer behind it")
            master, name, pins = driver
            if CLOCK_BUFFER.match(master):
                pin = "A"
            elif CLOCK_INVERTER.match(master):
                pin = "A"
                parity ^= 1
            elif CLOCK_GATE.match(master):
                pin = "CLK"
                gates.append(name)
            elif CLOCK_MUX.match(master) and name.endswith("u_mux"):
                pin = "A1"
            else:
                raise ListError(f"clock net {net} is driven by {name} ({master}), which is no clock cell")
            net = self.aliases.find(pins[pin][0])
        else:
            raise ListError(f"clock net {path[0]} runs through more than {MAX_DEPTH} cells")
        self.known[path[0]] = result
        return result


def effective_edge(step, parity):
    if step.kind == "flop":
        return "rise" if (step.edge == "R") != bool(parity) else "fall"
    return "low" if (step.edge == "L") != bool(parity) else "high"


class Level:
    """A netlist module with its chains traced and its clocks ready to be read."""

    def __init__(self, module, blocks, functions):
        self.module = module
        self.tracer = Tracer(module, {name: block.traces for name, block in blocks.items()}, functions)
        if self.tracer.unresolved:
            raise ListError(f"{module.name}: {self.tracer.unresolved[0]}")
        self.clocks = Clocks(self.tracer, module)
        self.blocks = blocks
        width = len(netlist.port_bits(module, "scan_in"))
        self.traces = {chain: self.tracer.trace(chain) for chain in range(width)}

    def clock_of(self, name):
        """(port, parity, gates) of a cell, a partition's cell by its instance path."""
        if "/" in name:
            instance, inner = name.split("/", 1)
            master, pins = self.tracer.cells[instance]
            port, parity, gates = self.blocks[master].clock_of(inner)
            if not pins.get(port):
                raise ListError(f"{instance} has no connection on its clock pin {port}")
            outer_port, outer_parity, outer_gates = self.clocks.source(pins[port][0])
            return outer_port, parity ^ outer_parity, outer_gates + [f"{instance}/{gate}" for gate in gates]
        master, pins = self.tracer.cells[name]
        if not pins.get("CLK"):
            raise ListError(f"{name} has no clock connection")
        return self.clocks.source(pins["CLK"][0])


def chain_lines(level, chain):
    length, inversion, reason, steps = level.traces[chain]
    if reason:
        raise ListError(f"chain {chain}: {reason}")
    lines = []
    edges = []
    position = 0
    previous = None
    for step in steps:
        if step.kind in ("enter", "leave"):
            if step.kind == "leave" and (previous is None or previous[0] != "latch"):
                raise ListError(f"chain {chain} leaves {step.name} with no lockup latch at its end")
            lines.append(f"  {step.kind} {step.name} {step.master}")
            continue
        clock, parity, gates = level.clock_of(step.name)
        edge = effective_edge(step, parity)
        edges.append({"rise": "R", "fall": "F", "low": "L", "high": "H"}[edge])
        if step.kind == "flop":
            position += 1
            if previous is not None and previous[0] == "flop" and previous[1] != clock:
                raise ListError(f"chain {chain} passes from {previous[1]} at {previous[2]} to {clock} at {step.name} "
                                f"with no lockup latch")
        index = str(position) if step.kind == "flop" else "-"
        gate = gates[-1] if gates else "-"
        lines.append(f"  {index} {step.kind} {step.name} {step.master} {clock} {edge} {step.parity} {gate}")
        previous = (step.kind, clock, step.name)
    polarity = "inverted" if inversion else "true"
    header = (f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops {length} cycles {shift_cycles(edges)} "
              f"polarity {polarity}")
    return [header] + lines + ["end"]


def read_level(path, name, blocks, functions):
    design = netlist.Netlist().read(path)
    if name not in design.modules:
        raise ListError(f"no module {name} in {path}")
    module = design.modules[name]
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise ListError(f"{name} in {path} has no {port} port")
    return Level(module, blocks, functions)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened partition inside the level, whose chains are listed through its ports")
    parser.add_argument("--libs", nargs="+", default=[], help="Liberty of the cells, for flops with their own scan mux")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist] + [entry.partition("=")[2] for entry in arguments.block] + arguments.libs:
        if not os.path.isfile(path):
            print(f"chain list {arguments.level}: missing file {path}")
            sys.exit(1)

    functions = Functions(arguments.libs)
    lines = []
    try:
        blocks = {}
        for entry in arguments.block:
            module_name, _, path = entry.partition("=")
            blocks[module_name] = read_level(path, module_name, {}, functions)
        level = read_level(arguments.netlist, arguments.level, blocks, functions)
        for chain in sorted(level.traces):
            lines += chain_lines(level, chain)
    except (ListError, netlist.NetlistError, OSError) as error:
        print(f"chain list {arguments.level}: {error}")
        sys.exit(1)

    lengths = [level.traces[chain][0] for chain in level.traces]
    sources = " and ".join([arguments.netlist] + [entry.partition("=")[2] for entry in arguments.block])
    text = [
        f"# scan chains of {arguments.level} in shift order, written by scripts/chain_list.py from {sources}",
        "# chain N scan_in[N] scan_out[N] flops F cycles C polarity P: F flops, C test_clk cycles from scan_in to",
        "# scan_out, and P true where scan_out repeats scan_in, inverted where it gives its complement",
        "# cell lines: flop number (- for a latch), kind, instance, master, clock, edge, parity, nearest clock gate;",
        "# clock is the port that clocks the cell in func, capture and bist (every root takes test_clk in shift),",
        "# edge is the active clock edge of a flop or the transparent phase of a latch, parity is 1 where the",
        "# cell holds the complement of the bit that entered at scan_in; enter and leave mark a partition's chain",
        f"level {arguments.level} chains {len(lengths)} flops {sum(lengths)} shortest {min(lengths)} longest {max(lengths)}",
    ] + lines
    temporary = arguments.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(temporary, arguments.out)
    print(f"chain list {arguments.level}: {len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths)} "
          f"to {max(lengths)}, written to {arguments.out}")


if __name__ == "__main__":
    main()
