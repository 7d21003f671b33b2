#!/usr/bin/env python3
# ============================================================================
# flatten_netlist.py  One-module copy of a hierarchical layout netlist
# ============================================================================
import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "reg", "supply0", "supply1", "tri", "begin", "end"}


Constant = collections.namedtuple("Constant", "value")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def tokenize(text, path):
    tokens, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = []
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            raise NetlistError(f"{self.name}: {name} is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and text != value:
            raise NetlistError(f"{self.path}: expected {value!r}, found {text!r}")
        self.position += 1
        return text

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bounds = self.range()
                for name in self.name_list():
                    module.ranges[name] = bounds
                    if word == "wire":
                        if name not in module.directions:
                            module.wires.append(name)
                    else:
                        module.directions[name] = word
                        if name in module.wires:
                            module.wires.remove(name)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            else:
                module.instances.append(self.instance(word))

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def name_list(self):
        names = [self.take()]
        while self.take() == ",":
            names.append(self.take())
        return names

    def instance(self, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters of {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins.append((pin, expression))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        return cell, name, pins

    # An expression is kept as a list of parts, most significant first:
    # ("name", NAME, None), ("name", NAME, INDEX), ("slice", NAME, HIGH, LOW)
    # or ("constant", TEXT).
    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take()
            parts = self.expression()
            while self.take() == ",":
                parts += self.expression()
            return parts
        if kind == "constant":
            return [("constant", self.take())]
        name = self.take()
        if self.peek()[1] != "[":
            return [("name", name, None)]
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            return [("slice", name, high, low)]
        self.take("]")
        return [("name", name, high)]


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "x" if bits[:1] == "x" else "z" if bits[:1] == "z" else "0")[-width:]
    return [Constant(bit) for bit in bits]


def expand(module, parts):
    """Bits of an expression, most significant first."""
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits += constant_bits(part[1])
        elif part[0] == "slice":
            _, name, high, low = part
            step = -1 if high >= low else 1
            bits += [(name, index) for index in range(high, low + step, step)]
        elif part[2] is None:
            bits += module.bits(part[1])
        else:
            bits.append((part[1], part[2]))
    return bits


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

# A bit is a constant or (NAME, INDEX), with INDEX None for a scalar.
def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Flattener:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.used_names = {name for name in self.top.ranges}
        self.new_nets = []
        self.instances = []
        self.assigns = []
        self.cells = 0

    def run(self):
        self.place(self.top, "", {})

    def local(self, prefix, bit, mapping):
        if isinstance(bit, Constant):
            return bit
        if bit in mapping:
            return mapping[bit]
        flat = (prefix + bit_name(bit), None)
        if flat[0] in self.used_names:
            raise NetlistError(f"flat net {flat[0]} is already taken")
        self.used_names.add(flat[0])
        self.new_nets.append(flat[0])
        mapping[bit] = flat
        return flat

    def place(self, module, prefix, mapping):
        # Inside the top every net keeps its name. Below it, a port bit takes
        # the parent's net and any other net gets the instance path.
        if module is not self.top:
            for wire in module.wires:
                for bit in module.bits(wire):
                    self.local(prefix, bit, mapping)
        resolve = (lambda bit: bit) if module is self.top else (lambda bit: self.local(prefix, bit, mapping))

        for target, source in module.assigns:
            targets, sources = expand(module, target), expand(module, source)
            if len(targets) != len(sources):
                raise NetlistError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            self.assigns += [(resolve(left), resolve(right)) for left, right in zip(targets, sources)]

        for cell, name, pins in module.instances:
            path = prefix + name
            if cell not in self.modules:
                if path in self.used_names:
                    raise NetlistError(f"flat instance {path} is already taken")
                self.used_names.add(path)
                self.instances.append((cell, path, [(pin, [resolve(bit) for bit in expand(module, parts)])
                                                    for pin, parts in pins]))
                self.cells += 1
                continue

            child = self.modules[cell]
            child_mapping = {}
            for pin, parts in pins:
                if pin not in child.directions:
                    raise NetlistError(f"{path}: {cell} has no port {pin}")
                outer = [resolve(bit) for bit in expand(module, parts)]
                inner = child.bits(pin)
                if outer and len(outer) != len(inner):
                    raise NetlistError(f"{path}: {len(outer)} bits on the {len(inner)}-bit port {pin}")
                for inner_bit, outer_bit in zip(inner, outer):
                    if isinstance(outer_bit, Constant) and child.directions[pin] != "input":
                        raise NetlistError(f"{path}: output bit {bit_name(inner_bit)} tied to a constant")
                    child_mapping[inner_bit] = outer_bit
            self.place(child, path + "/", child_mapping)


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def identifier(name):
    if PLAIN_NAME.match(name) and name not in KEYWORDS:
        return name
    return "\\" + name + " "


def reference(bit):
    if isinstance(bit, Constant):
        return "1'b" + bit.value
    name, index = bit
    text = identifier(name)
    return text if index is None else text + f"[{index}]"


def connection(bits):
    if not bits:
        return ""
    if len(bits) == 1:
        return reference(bits[0])
    return "{" + ", ".join(reference(bit) for bit in bits) + "}"


def declaration(kind, module, name):
    bounds = module.ranges[name]
    width = "" if bounds is None else f" [{bounds[0]}:{bounds[1]}]"
    return f" {kind}{width} {identifier(name)};"


def write(flattener, sources, target):
    top = flattener.top
    lines = [f"// Flat netlist of {top.name}, written by flatten_netlist.py from "
             + " and ".join(pathlib.Path(source).name for source in sources)]
    lines.append(f"module {identifier(top.name)} (" + ",\n    ".join(identifier(port) for port in top.ports) + ");")
    lines += [declaration(top.directions[port], top, port) for port in top.ports]
    lines.append("")
    lines += [declaration("wire", top, wire) for wire in top.wires]
    lines += [f" wire {identifier(net)};" for net in flattener.new_nets]
    lines.append("")
    lines += [f" assign {reference(left)} = {reference(right)};" for left, right in flattener.assigns]
    for cell, path, pins in flattener.instances:
        connections = ",\n    ".join(f".{pin}({connection(bits)})" for pin, bits in pins)
        lines.append(f" {cell} {identifier(path)} ({connections});")
    lines.append("endmodule")
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Fault copy
# ----------------------------------------------------------------------------

# A copy with the nets of two cell pins exchanged serves to show that the
# equivalence proof fails on a wrong netlist.
def swap_pins(flattener, first, second):
    found = {}
    for position, (cell, path, pins) in enumerate(flattener.instances):
        for wanted in (first, second):
            instance, _, pin = wanted.rpartition("/")
            if path == instance:
                for number, (name, bits) in enumerate(pins):
                    if name == pin:
                        found[wanted] = (position, number)
    for wanted in (first, second):
        if wanted not in found:
            raise NetlistError(f"no cell pin {wanted}")
    (position_a, pin_a), (position_b, pin_b) = found[first], found[second]
    bits_a = flattener.instances[position_a][2][pin_a][1]
    bits_b = flattener.instances[position_b][2][pin_b][1]
    if bits_a == bits_b:
        raise NetlistError(f"{first} and {second} are on the same net")
    flattener.instances[position_a][2][pin_a] = (flattener.instances[position_a][2][pin_a][0], bits_b)
    flattener.instances[position_b][2][pin_b] = (flattener.instances[position_b][2][pin_b][0], bits_a)


def main():
    parser = argparse.ArgumentParser(description="Writes a hierarchical netlist as one module, "
                                     "with the cells of every block named by instance path.")
    parser.add_argument("netlists", nargs="+", help="Verilog files that define the top and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap", nargs=2, metavar="INSTANCE/PIN",
                        help="exchange the nets of two cell pins, for a copy that has to fail")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlists:
            text = pathlib.Path(path).read_text()
            for name, module in Parser(tokenize(text, path), path).modules().items():
                if name in modules:
                    raise NetlistError(f"{path}: module {name} is defined twice")
                modules[name] = module
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top}")
        flattener = Flattener(modules, arguments.top)
        flattener.run()
        if arguments.swap:
            swap_pins(flattener, *arguments.swap)
        write(flattener, arguments.netlists, arguments.out)
    except (NetlistError, OSError) as error:
        sys.exit(f"flatten_netlist: {error}")

    blocks = sorted({cell for cell, _, _ in modules[arguments.top].instances if cell in modules})
    print(f"{arguments.top}: {flattener.cells} cells, {len(flattener.new_nets)} nets added "
          f"from {', '.join(blocks) or 'no block'}")


if __name__ == "__main__":
    main()
