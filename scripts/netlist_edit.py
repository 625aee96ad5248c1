#!/usr/bin/env python3
"""Reader for flat gate-level Verilog netlists, and small edits of a netlist copy."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.#=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = found.end()
        if found.lastgroup != "space":
            yield found.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, net):
        if net in self.ranges:
            msb, lsb = self.ranges[net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
        return [net]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError(f"expected {expected!r}, found {item!r}")
        self.index += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    # one operand as a list of bits, most significant first
    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item == ")":
            return []
        self.take()
        if re.match(r"\d+'", item):
            width = int(item.split("'")[0])
            base = item.split("'")[1][0].lower()
            digits = item.split("'")[1][1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{item}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{item}[{msb}]"]
        return module.bits(item)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in DIRECTIONS or keyword == "wire":
                span = self.range() if self.peek() == "[" else None
                while True:
                    net = self.take()
                    if span:
                        module.ranges[net] = span
                    if keyword in DIRECTIONS:
                        module.direction[net] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns += list(zip(target, source))
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, name, pins))
        self.take("endmodule")
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            reader = Reader(source.read())
        while reader.peek() is not None:
            module = reader.module()
            modules[module.name] = module
    return modules


# edits

def remove_ports(text, module, ports):
    """Turn output ports into plain wires of the same name."""
    start = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(", text)
    if not start:
        sys.exit(f"module {module} not found")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"ports {' '.join(ports)} not all in the header of {module}")
    text = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def swap_cell(text, old, new):
    """Give the first instance of a cell family the master of another family, same drive and VT."""
    pattern = re.compile(rf"^(\s*){re.escape(old)}(x\w+_ASAP7_75t_\w+)(\s+)(\S+)", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no {old} cell in the netlist")
    print(f"{found.group(4)}: {old}{found.group(2)} becomes {new}{found.group(2)}")
    return text[:found.start()] + f"{found.group(1)}{new}{found.group(2)}{found.group(3)}{found.group(4)}" \
        + text[found.end():]


def cut_scan(text, instance):
    """Tie the scan input of one flop low, which breaks the chain through it."""
    found = re.search(rf"\s{re.escape(instance)}\s+\(", text)
    if not found:
        sys.exit(f"instance {instance} not found")
    start = found.start()
    end = text.index(";", start)
    body, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{instance} has no scan input")
    print(f"{instance}: scan input tied low")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", help="module whose ports --remove-port names")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--swap", nargs=2, metavar=("OLD", "NEW"), help="cell families, such as XOR2 XNOR2")
    parser.add_argument("--cut-scan", metavar="INSTANCE")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.remove_port:
        text = remove_ports(text, args.module, args.remove_port)
    if args.swap:
        text = swap_cell(text, *args.swap)
    if args.cut_scan:
        text = cut_scan(text, args.cut_scan)
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
