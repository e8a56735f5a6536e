"""Reader for flat structural Verilog netlists, as synthesis and the layout tools write them."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#@`'"~!&|^+\-*/<>?])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        found.append(value)
    if position != len(text):
        raise NetlistError("unreadable text at the end of the file")
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}          # name -> (direction, msb, lsb) or (direction, None, None)
        self.wires = {}
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # ([left bits], [right bits])


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        stream = tokens(text)
        index = 0
        while index < len(stream):
            if stream[index] == "module":
                index = self._module(stream, index + 1)
            else:
                index += 1
        return self

    def _module(self, stream, index):
        module = Module(stream[index])
        self.modules[module.name] = module
        index += 1
        if stream[index] == "#":
            raise NetlistError(f"module {module.name} has parameters; only flat netlists are read")
        if stream[index] == "(":
            depth = 0
            header = []
            while True:
                token = stream[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                header.append(token)
                index += 1
            self._header(module, header[1:])
            index += 1
        if stream[index] != ";":
            raise NetlistError(f"module {module.name}: expected ';' after the header")
        index += 1
        while stream[index] != "endmodule":
            end = index
            while stream[end] != ";":
                end += 1
            self._item(module, stream[index:end])
            index = end + 1
        return index + 1

    def _header(self, module, header):
        direction = None
        bounds = (None, None)
        index = 0
        while index < len(header):
            token = header[index]
            if token in ("input", "output", "inout"):
                direction = token
                bounds = (None, None)
                index += 1
                continue
            if token in ("wire", "logic", "reg", "signed"):
                index += 1
                continue
            if token == "[":
                close = header.index("]", index)
                inside = header[index + 1:close]
                if len(inside) == 3 and inside[1] == ":" and inside[0].isdigit() and inside[2].isdigit():
                    bounds = (int(inside[0]), int(inside[2]))
                else:
                    bounds = (None, None)
                index = close + 1
                continue
            if token == ",":
                index += 1
                continue
            module.port_order.append(token)
            if direction is not None:
                module.ports[token] = (direction, *bounds)
            index += 1

    def _item(self, module, item):
        if not item:
            return
        keyword = item[0]
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
            bounds = (None, None)
            index = 1
            if index < len(item) and item[index] in ("wire", "reg", "signed"):
                index += 1
            if index < len(item) and item[index] == "[":
                bounds = (int(item[index + 1]), int(item[index + 3]))
                index += 5
            names = [token for token in item[index:] if token != ","]
            for name in names:
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, *bounds)
                else:
                    module.wires[name] = bounds
            return
        if keyword == "assign":
            split = item.index("=")
            module.assigns.append((self._bits(module, item[1:split]), self._bits(module, item[split + 1:])))
            return
        if keyword in ("timeunit", "timeprecision", "parameter", "localparam", "specify", "`timescale"):
            return
        self._instance(module, item)

    def _instance(self, module, item):
        master = item[0]
        index = 1
        if item[index] == "#":
            raise NetlistError(f"instance of {master} in {module.name} has parameters")
        name = item[index]
        index += 1
        if item[index] == "[":
            raise NetlistError(f"instance array {name} in {module.name}")
        if item[index] != "(" or item[-1] != ")":
            raise NetlistError(f"unreadable statement in {module.name}: {' '.join(item[:8])}")
        connections = {}
        body = item[index + 1:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != ".":
                raise NetlistError(f"instance {name} in {module.name} connects pins by order")
            pin = body[position + 1]
            if body[position + 2] != "(":
                raise NetlistError(f"instance {name} in {module.name}: unreadable pin {pin}")
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = self._bits(module, body[position + 3:end])
            position = end + 1
        module.instances.append((master, name, connections))

    def _bits(self, module, expression):
        """Bits of an expression, most significant first: net names, 'name[i]' or constants '0'/'1'/'x'."""
        if not expression:
            return []
        if expression[0] == "{":
            bits = []
            part = []
            depth = 0
            for token in expression[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits.extend(self._bits(module, part))
                    part = []
                else:
                    part.append(token)
            bits.extend(self._bits(module, part))
            return bits
        first = expression[0]
        if "'" in first or first.isdigit():
            return constant_bits(first)
        if len(expression) == 1:
            if first in module.ports:
                msb, lsb = module.ports[first][1:]
            else:
                msb, lsb = module.wires.get(first, (None, None))
            if msb is None:
                return [first]
            step = -1 if msb >= lsb else 1
            return [f"{first}[{bit}]" for bit in range(msb, lsb + step, step)]
        if len(expression) == 4 and expression[1] == "[":
            return [f"{first}[{int(expression[2])}]"]
        if expression[1] == "[" and len(expression) == 6 and expression[3] == ":":
            msb, lsb = int(expression[2]), int(expression[4])
            step = -1 if msb >= lsb else 1
            return [f"{first}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise NetlistError(f"unreadable expression in {module.name}: {' '.join(expression)}")


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        value = int(digits)
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x"] * per_digit)
        else:
            bits.extend(format(int(digit, base), f"0{per_digit}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def header_ports(path, name):
    """Ports of module NAME from its header alone, for RTL whose body this reader does not parse."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not match:
        return None
    rest = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[match.end():], flags=re.DOTALL)

    def balanced(position):
        depth = 0
        for index in range(position, len(rest)):
            if rest[index] == "(":
                depth += 1
            elif rest[index] == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
        raise NetlistError(f"unbalanced header of {name} in {path}")

    position = len(rest) - len(rest.lstrip())
    if rest[position] == "#":
        position = balanced(rest.index("(", position))
    start = rest.index("(", position)
    header = rest[start:balanced(start)] + ";"
    module = Module(name)
    reader = Netlist()
    stream = tokens(header)
    reader._header(module, stream[1:-2])
    if not module.ports:
        # non-ANSI header: the directions follow in the body
        body = text[match.end():]
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            direction, msb, lsb, names = declaration.groups()
            for port in re.split(r"\s*,\s*", names.strip()):
                port = port.lstrip("\\").strip()
                if port in module.port_order:
                    module.ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return module
