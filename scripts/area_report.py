#!/usr/bin/env python3
"""Cell area of a level's netlist by class, unit and register bus, from the LEF sizes of its cells."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<newline>\n)
  | (?P<space>[ \t\r\f]+|//[^\n]*)
  | (?P<comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")

# classes by master name, in the order of the report
CLASSES = [
    ("registers", r"(DFF|SDF|DHL|DLL)"),
    ("clock gates (ICG)", r"ICG"),
    ("adder cells (FA, HA, MAJ)", r"(FA|HA|MAJ)"),
    ("inverters", r"(INV|CKINV)"),
    ("buffers", r"(BUF|HB)"),
    ("physical (tap, fill, decap, tie)", r"(TAPCELL|FILLER|DECAP|TIEHI|TIELO)"),
]
PHYSICAL_LEF_CLASSES = ("WELLTAP", "SPACER", "TIEHIGH", "TIELOW", "ENDCAP", "ANTENNACELL")
MACRO_LEF_CLASSES = ("BLOCK", "RING", "PAD", "COVER")

# Buffers and inverters by the names that the layout steps give them. Synthesis names its cells
# _<number>_ or by their RTL path.
LAYOUT_NAMES = [
    ("clock tree (clkbuf, clkload)", r"(clkbuf|clkload)"),
    ("hold", r"hold"),
    ("repair (rebuffer)", r"rebuffer"),
    ("repair (split)", r"split"),
    ("repair (input)", r"input"),
    ("repair (output)", r"output"),
]
SYNTHESIS_NAME = re.compile(r"_\d+_$|.*\.")

REGISTER_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
COPY_INDEX = re.compile(r"\[\d+\]")


class Fault(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


# LEF

def read_lefs(paths):
    """Macros of the LEF files as {name: (width, height, class, {pin: direction})}."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            raise Fault("lef", f"cannot read {path}: {error.strerror}")
        macro = pin = None
        skipping = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif words[0] == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "size": None, "class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Fault("lef", f"{path} line {number}: cannot read '{line.strip()}'")
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise Fault("lef", f"{path}: macro {macro['name']} has no SIZE")
                    name = macro["name"]
                    entry = (*macro["size"], macro["class"], macro["pins"])
                    if name in macros and macros[name][:2] != entry[:2]:
                        raise Fault("lef", f"{path}: macro {name} again with another size")
                    macros.setdefault(name, entry)
                    macro = pin = None
        if macro is not None:
            raise Fault("lef", f"{path} ends inside macro {macro['name']}")
    if not macros:
        raise Fault("lef", "no macros in " + " ".join(paths))
    return macros


def pin_direction(macro, pin):
    pins = macro[3]
    if pin in pins:
        return pins[pin]
    for name, direction in pins.items():
        if name.startswith(pin + "[") and BIT_INDEX.sub("", name) == pin:
            return direction
    return None


# netlist

class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.outputs = []
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Fault("netlist", f"cannot read {path}: {error.strerror}")
        self.items = []
        line = 1
        position = 0
        while position < len(text):
            found = TOKEN.match(text, position)
            if not found:
                raise Fault("netlist", f"line {line}: cannot read '{text[position:position + 40].split(chr(10))[0]}'")
            kind = found.lastgroup
            if kind in ("newline", "comment"):
                line += found.group().count("\n")
            elif kind != "space":
                self.items.append((found.group(), line))
            position = found.end()
        self.index = 0
        self.start = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def fail(self, text):
        start = self.items[self.start][1] if self.start < len(self.items) else self.line()
        statement = " ".join(item for item, _ in self.items[self.start:self.index + 1][:8])
        raise Fault("netlist", f"line {start}: {text} in '{statement[:80]}'")

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            self.fail("the netlist ends inside a statement")
        if expected is not None and item != expected:
            self.fail(f"'{item}' where '{expected}' belongs")
        self.index += 1
        return item

    def identifier(self):
        item = self.take()
        if not re.match(r"\\|[A-Za-z_]", item):
            self.fail(f"'{item}' is not a name")
        return item

    def integer(self):
        item = self.take()
        if not item.isdigit():
            self.fail(f"'{item}' is not an index")
        return int(item)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    # an operand as its bits, most significant first; constants drive no net
    def expression(self, netlist):
        item = self.peek()
        if item == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        if item is not None and re.match(r"\d*'", item):
            self.take()
            return []
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
        elif name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read(self):
        netlist = Netlist()
        if self.peek() is None:
            raise Fault("netlist", "the netlist is empty")
        self.take("module")
        netlist.module = self.identifier()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            self.start = self.index
            if self.peek() is None:
                raise Fault("netlist", f"line {self.line()}: the netlist ends before endmodule")
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in DIRECTIONS or keyword == "wire":
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.identifier()
                    if span:
                        netlist.ranges[name] = span
                    if keyword == "output":
                        netlist.outputs.append(name)
                    if self.take() == ";":
                        break
                    if self.items[self.index - 1][0] != ",":
                        self.fail("a list that is not separated by commas")
            elif keyword == "assign":
                target = self.expression(netlist)
                self.take("=")
                source = self.expression(netlist)
                self.take(";")
                if len(target) != len(source):
                    self.fail(f"{len(target)} bits assigned from {len(source)}")
                netlist.assigns += zip(target, source)
            elif re.match(r"\\|[A-Za-z_]", keyword):
                name = self.identifier()
                pins = []
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    nets = self.expression(netlist) if self.peek() != ")" else []
                    self.take(")")
                    pins.append((pin, nets))
                    if self.peek() != ")":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances.append((keyword, name.lstrip("\\"), pins, self.items[self.start][1]))
            else:
                self.fail("a statement that is neither a declaration nor an instance")
        if self.peek() is not None:
            self.start = self.index
            self.fail("more after endmodule (only flat netlists of one module are read)")
        netlist.outputs = [bit for name in netlist.outputs for bit in Reader.bits(netlist, name)]
        return netlist

    @staticmethod
    def bits(netlist, name):
        if name not in netlist.ranges:
            return [name]
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# attribution

def cell_class(master, lef_class):
    words = lef_class.split()
    if words and words[0] in MACRO_LEF_CLASSES:
        return "hard macros"
    if any(word in words for word in PHYSICAL_LEF_CLASSES):
        return "physical (tap, fill, decap, tie)"
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    return "other logic"


def layout_name(name):
    for label, pattern in LAYOUT_NAMES:
        if re.match(pattern, name):
            return label
    return "synthesis" if SYNTHESIS_NAME.match(name) else "repair (other)"


def unit_matchers(patterns):
    matchers = []
    for pattern in patterns:
        regex = re.escape(pattern).replace(r"\*", r"[^.]*")
        matchers.append((pattern, re.compile(rf"{regex}(\.|$)")))
    return matchers


def unit_of(name, matchers, level):
    for pattern, regex in matchers:
        if regex.match(name):
            return pattern
    return name.split(".")[0] if "." in name else level


def register_bus(name):
    parts = REGISTER_SUFFIX.sub("", name).split(".")
    parts = [COPY_INDEX.sub("[*]", part) for part in parts[:-1]] + [BIT_INDEX.sub("", parts[-1])]
    return ".".join(parts)


def strongly_connected(nodes, edges):
    """Tarjan's components, each after every component that it reaches."""
    index = {}
    low = {}
    stack = []
    on_stack = set()
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(edges[root]))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = counter
                    counter += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(edges[successor])))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                yield component


def analyse(netlist, macros, units):
    """Every cell with its master, class, area, area with scan twins and its units' shares."""
    missing = collections.Counter(master for master, *_ in netlist.instances if master not in macros)
    if missing:
        listed = ", ".join(f"{master} ({count} of the cells)" for master, count in missing.most_common(10))
        raise Fault("masters", f"masters missing from the LEFs: {listed}")
    if not netlist.instances:
        raise Fault("netlist", f"no cells in module {netlist.module}")

    # nets joined by assign statements
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for target, source in netlist.assigns:
        parent[root(target)] = root(source)

    level = f"{netlist.module} level"
    matchers = unit_matchers(units)
    cells = []
    sinks = collections.defaultdict(list)
    for number, (master, name, pins, line) in enumerate(netlist.instances):
        width, height, lef_class, _ = macros[master]
        kind = cell_class(master, lef_class)
        area = width * height
        scan_area = area
        twin = re.sub(r"^DFFHQNx(\d+)_", r"SDFHx\1_", master)
        if twin != master:
            if twin not in macros:
                raise Fault("masters", f"line {line}: no scan twin {twin} in the LEFs for {name}")
            scan_area = macros[twin][0] * macros[twin][1]
        outputs = []
        for pin, nets in pins:
            direction = pin_direction(macros[master], pin)
            if direction is None:
                raise Fault("netlist", f"line {line}: {master} has no pin {pin} with a direction ({name})")
            for net in nets:
                if direction in ("input", "inout"):
                    sinks[root(net)].append(number)
                if direction in ("output", "inout"):
                    outputs.append(root(net))
        stop = kind in ("registers", "hard macros")
        cells.append({"master": master, "name": name, "class": kind, "area": area, "scan_area": scan_area,
                      "outputs": outputs, "stop": stop,
                      "unit": unit_of(name, matchers, level) if stop else None})

    # Each endpoint unit is one bit of a mask; a cell's mask holds the units that its cone reaches
    # first. Cells in a loop share one mask.
    unit_bits = {}

    def bit(unit):
        return 1 << unit_bits.setdefault(unit, len(unit_bits))

    port_nets = {root(net) for net in netlist.outputs}
    level_bit = bit(level)
    logic = [number for number, cell in enumerate(cells) if not cell["stop"]]
    edges = {number: [sink for net in cells[number]["outputs"] for sink in sinks.get(net, ())
                      if not cells[sink]["stop"]] for number in logic}
    masks = {}
    for component in strongly_connected(logic, edges):
        members = set(component)
        mask = 0
        for number in component:
            for net in cells[number]["outputs"]:
                if net in port_nets:
                    mask |= level_bit
                for sink in sinks.get(net, ()):
                    if cells[sink]["stop"]:
                        mask |= bit(cells[sink]["unit"])
                    elif sink not in members:
                        mask |= masks[sink]
        for number in component:
            masks[number] = mask

    names = sorted(unit_bits, key=unit_bits.get)
    unreached = 0
    for number in logic:
        reached = [unit for unit in names if masks[number] >> unit_bits[unit] & 1]
        if not reached:
            reached = [level]
            unreached += 1
        cells[number]["shares"] = [(unit, 1.0 / len(reached)) for unit in reached]
    for cell in cells:
        if cell["stop"]:
            cell["shares"] = [(cell["unit"], 1.0)]
    return cells, level, unreached


# report

def number(value):
    return f"{value:,.1f}"


def table(header, rows, right=None):
    right = right if right is not None else set(range(1, len(header)))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(str(cell).rjust(width) if column in right else str(cell).ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]


def report(path, netlist, cells, level, unreached, units, bus_count):
    standard = [cell for cell in cells if cell["class"] != "hard macros"]
    macro_cells = [cell for cell in cells if cell["class"] == "hard macros"]
    total = sum(cell["area"] for cell in cells)
    standard_scan = sum(cell["scan_area"] for cell in standard)

    def share(area):
        return f"{100.0 * area / standard_scan:.1f}%" if standard_scan else "-"

    lines = [
        f"Cell area of {path} (module {netlist.module}) in um2, from the LEF sizes of the cells.",
        "'with scan' counts every DFFHQNx<n> at the area of its scan twin SDFHx<n>, as the floorplan does,",
        "and 'share' is the part of the standard cells' area with scan. Registers and hard macros count to",
        "the unit of their name. Every other cell counts to the units of the registers, hard macros and",
        f"output ports ({level}) that its fan-out cone reaches first, split equally when several.",
        "",
    ]

    # totals
    rows = []
    for label, group in (("standard cells", standard), ("hard macros", macro_cells), ("all", cells)):
        rows.append([label, f"{len(group):,}", number(sum(cell["area"] for cell in group)),
                     number(sum(cell["scan_area"] for cell in group))])
    lines += ["Totals", ""] + table(["", "cells", "area", "with scan"], rows) + [""]

    # classes, with buffers and inverters by the names of the layout steps
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[cell["class"]].append(cell)
        if cell["class"] in ("buffers", "inverters"):
            groups[cell["class"], layout_name(cell["name"])].append(cell)

    def row(label, group):
        area = sum(cell["area"] for cell in group)
        scan_area = sum(cell["scan_area"] for cell in group)
        return [label, f"{len(group):,}", number(area), number(scan_area),
                "-" if label == "hard macros" else share(scan_area)]

    rows = []
    for kind in [name for name, _ in CLASSES[:5]] + ["other logic", CLASSES[5][0], "hard macros"]:
        rows.append(row(kind, groups[kind]))
        if kind in ("buffers", "inverters"):
            named = [(label, groups[kind, label]) for label, _ in LAYOUT_NAMES + [("repair (other)", None)]]
            if any(group for _, group in named):
                named.append(("synthesis", groups[kind, "synthesis"]))
                rows += [row("  " + label, group) for label, group in named if group]
    rows.append(row("all", cells))
    rows[-1][-1] = share(standard_scan)
    lines += ["By class, buffers and inverters also by the names that the layout gives them", ""]
    lines += table(["class", "cells", "area", "with scan", "share"], rows) + [""]

    # units
    counts = collections.Counter()
    registers = collections.Counter()
    areas = collections.Counter()
    scan_areas = collections.Counter()
    macro_areas = collections.Counter()
    for cell in cells:
        for unit, part in cell["shares"]:
            counts[unit] += part
            if cell["class"] == "hard macros":
                macro_areas[unit] += part * cell["area"]
                continue
            areas[unit] += part * cell["area"]
            scan_areas[unit] += part * cell["scan_area"]
            if cell["class"] == "registers":
                registers[unit] += 1
    named = set(counts)
    order = [unit for unit in units if unit in named]
    order += sorted((unit for unit in named if unit not in order and unit != level),
                    key=lambda unit: (-scan_areas[unit] - macro_areas[unit], unit))
    order += [level] if level in named else []
    header = ["unit", "cells", "registers", "area", "with scan", "share"]
    rows = [[unit, f"{round(counts[unit]):,}", f"{registers[unit]:,}", number(areas[unit]),
             number(scan_areas[unit]), share(scan_areas[unit])] for unit in order]
    rows.append(["all", f"{len(cells):,}", f"{sum(registers.values()):,}", number(total - sum(macro_areas.values())),
                 number(standard_scan), share(standard_scan)])
    if macro_cells:
        header.insert(5, "hard macros")
        for unit, entry in zip(order + [None], rows):
            entry.insert(5, number(macro_areas[unit] if unit else sum(macro_areas.values())))
    lines += ["By unit (cells of several units counted in parts)", ""] + table(header, rows)
    if unreached:
        lines.append(f"{unreached:,} cells reach no register, hard macro or output port and count to the {level}.")
    lines.append("")

    # register buses
    buses = collections.defaultdict(list)
    for cell in cells:
        if cell["class"] == "registers":
            buses[register_bus(cell["name"])].append(cell)
    ranked = sorted(buses.items(), key=lambda item: (-sum(cell["scan_area"] for cell in item[1]), item[0]))
    rows = [[bus, f"{len(group):,}", number(sum(cell["area"] for cell in group)),
             number(sum(cell["scan_area"] for cell in group))] for bus, group in ranked[:bus_count]]
    lines += [f"Registers by bus, the largest {min(bus_count, len(ranked))} of {len(ranked)}, without bit indexes "
              "and synthesis suffixes, generate indexes as [*]", ""]
    lines += table(["bus", "bits", "area", "with scan"], rows)
    summary = (f"{len(cells):,} cells, standard cells {number(total - sum(macro_areas.values()))} um2 "
               f"({number(standard_scan)} um2 with scan twins), hard macros {number(sum(macro_areas.values()))} um2")
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--unit", action="append", default=[],
                        help="instance path of a unit, * matching within one level of the path; "
                             "other units are the first level of the path")
    parser.add_argument("--buses", type=int, default=20, help="register buses to list")
    parser.add_argument("--out", help="report file; the report goes to the standard output without it")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        netlist = Reader(args.netlist).read()
        cells, level, unreached = analyse(netlist, macros, args.unit)
    except Fault as fault:
        print(f"FAIL {fault.item}: {args.netlist}: {fault}")
        return 1

    text, summary = report(args.netlist, netlist, cells, level, unreached, args.unit, args.buses)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"{args.out}: {summary}")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
