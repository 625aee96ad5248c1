#!/usr/bin/env python3
"""Power of a level's sign-off run by class, unit and register bus, from its per-instance table."""

import argparse
import collections
import json
import math
import os
import re
import sys

from area_report import register_bus, table, unit_matchers

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)$")

# classes in the order of the report
CLASSES = [
    "registers", "clock tree", "clock gates", "adders", "other logic", "repair buffers",
    "hold buffers", "physical", "macros",
]

# by master
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE_MASTER = re.compile(r"ICG")
ADDER_MASTER = re.compile(r"(FA|HA|MAJ)")
XOR_MASTER = re.compile(r"X(N?)OR")
INVERTER_MASTER = re.compile(r"(INV|CKINV)")
BUFFER_MASTER = re.compile(r"(BUF|HB)")

# By the flat names that the layout steps give the cells they insert. The tile's clock script adds
# late_clock buffers behind the last stage's gates, and the top's adds sram_clock_buffer and, in
# the 112G grade, early_clock buffers ahead of the FEC register's leaves, all on clock nets, so
# they count to the tree.
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload|late_clock\d|early_clock\d|sram_clock_buffer\d)")
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(rebuffer|split|input|output|load_slew|max_length|wire)\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")

COPY_INDEX = re.compile(r"\[\d+\]")


class Fault(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


# reading

def read_instances(path):
    """Rows of the table as (instance, cell, internal, switching, leakage, total, line), power in watts."""
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise Fault("file", f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise Fault("empty", f"{path} is empty")
    if lines[0].split("\t") != HEADER:
        raise Fault("header", f"{path} line 1 is '{lines[0][:80]}', not the header '{' '.join(HEADER)}'")

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not all(fields[:2]):
            raise Fault("columns", f"{path} line {number}: {len(fields)} columns in '{line[:80]}'")
        values = []
        for name, text in zip(HEADER[2:], fields[2:]):
            try:
                value = float(text)
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                raise Fault("number", f"{path} line {number}: {name} of {fields[0]} is '{text}'")
            values.append(value)
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            raise Fault("number", f"{path} line {number}: total_w of {fields[0]} is not the sum of its parts")
        if fields[0] in seen:
            raise Fault("columns", f"{path} line {number}: instance {fields[0]} again")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], *values, line))
    if not rows:
        raise Fault("empty", f"{path} holds the header alone")
    return rows


def read_figures(path):
    """The power figures of a sign-off report.json, in mW."""
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        power = {name: float(figures[name]) for name in
                 ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")}
    except OSError as error:
        raise Fault("file", f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Fault("report", f"{path}: no power figure {error}")
    return power


# classes and units

def master_base(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def cell_class(name, cell, macros):
    if cell in macros:
        return "macros"
    if not STANDARD_CELL.match(cell):
        return None
    master = master_base(cell)
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if REGISTER_MASTER.match(master):
        return "registers"
    if CLOCK_GATE_MASTER.match(master):
        return "clock gates"
    flat = "." not in name
    if flat and CLOCK_TREE_NAME.match(name):
        return "clock tree"
    if flat and HOLD_NAME.match(name):
        return "hold buffers"
    if flat and REPAIR_NAME.match(name):
        return "repair buffers"
    if ADDER_MASTER.match(master):
        return "adders"
    return "other logic"


def part_of(kind, cell):
    """Sub-line of a class, if any."""
    master = master_base(cell)
    if kind == "other logic":
        if XOR_MASTER.match(master):
            return "XOR, XNOR"
        if INVERTER_MASTER.match(master):
            return "inverters"
        if BUFFER_MASTER.match(master):
            return "buffers"
    if kind == "repair buffers":
        return "inverters" if INVERTER_MASTER.match(master) else "buffers"
    return None


def unit_of(name, kind, matchers, level):
    # Hierarchical names and the macros go to their unit. Flat names lost their path in
    # synthesis, or were given by the layout, and get rows of their own.
    if kind == "macros" or "." in name:
        for pattern, regex in matchers:
            if regex.match(name):
                return pattern
    if "." in name:
        return COPY_INDEX.sub("[*]", name.split(".")[0])
    if kind == "registers":
        return register_bus(name)
    if SYNTHESIS_NAME.match(name):
        return f"{level} logic (flat names)"
    return f"layout: {kind}"


# report

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def report(path, level, rows, classes, units, blocks, bus_count):
    lines = [f"Power of {level} from {path}, in mW, as the sign-off run counted it per instance.", ""]
    macro_rows = [row for row in rows if classes[row[0]] == "macros"]
    own = [row for row in rows if classes[row[0]] != "macros"]
    own_total = sum(row[5] for row in own)

    def share(value):
        return f"{100.0 * value / own_total:.1f}%" if own_total else "-"

    # classes
    groups = collections.defaultdict(list)
    for row in rows:
        kind = classes[row[0]]
        groups[kind].append(row)
        part = part_of(kind, row[1])
        if part:
            groups[kind, part].append(row)

    def class_row(label, group, kind):
        total = sum(row[5] for row in group)
        return [label, f"{len(group):,}", milliwatts(total), milliwatts(sum(row[2] for row in group)),
                milliwatts(sum(row[3] for row in group)), milliwatts(sum(row[4] for row in group)),
                f"{total * 1e6 / len(group):.2f}" if group else "-", "-" if kind == "macros" else share(total)]

    table_rows = []
    for kind in CLASSES:
        if kind == "macros" and not groups[kind]:
            continue
        table_rows.append(class_row(kind, groups[kind], kind))
        for part in ("buffers", "inverters", "XOR, XNOR"):
            if groups[kind, part] and len(groups[kind, part]) < len(groups[kind]):
                table_rows.append(class_row("  " + part, groups[kind, part], kind))
    table_rows.append(class_row("all but macros", own, None))
    lines += ["By class", ""]
    lines += table(["class", "cells", "total", "internal", "switching", "leakage", "uW/cell", "share"], table_rows)
    lines.append("")

    # macros, and the sign-off's own figures beside the table
    if macro_rows:
        lines.append("The macros' rows hold what the run gave their instances, and a tile's row is 0 because the")
        lines.append("level's figure counts each tile at its own sign-off figure.")
        lines += [""] + table(["macro", "cell", "total"],
                              [[row[0], row[1], milliwatts(row[5])] for row in sorted(macro_rows)]) + [""]

    figures_path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), "report.json")
    if os.path.exists(figures_path):
        figures = read_figures(figures_path)
        own_figure = figures["power_mw"] - figures["macro_power_mw"]
        if abs(own_figure - own_total * 1e3) > 0.005:
            raise Fault("total", f"the classes sum to {own_total * 1e3:.3f} mW, but report.json gives "
                                 f"power_mw - macro_power_mw = {own_figure:.3f} mW")
        groups_mw = {
            "clock": sum(row[5] for row in groups["clock tree"] + groups["clock gates"]),
            "sequential": sum(row[5] for row in groups["registers"]),
        }
        parts = [sum(row[column] for row in rows) * 1e3 for column in (2, 3, 4)]
        lines += [f"Sign-off figures of {figures_path}", ""]
        summary = [
            ["power_mw", f"{figures['power_mw']:.3f}", ""],
            ["macro_power_mw", f"{figures['macro_power_mw']:.3f}", ""],
            ["power_mw - macro_power_mw", f"{own_figure:.3f}", f"{own_total * 1e3:.3f} (all but macros)"],
            ["internal_power_mw", f"{figures['internal_power_mw']:.3f}", f"{parts[0]:.3f} (all rows)"],
            ["switching_power_mw", f"{figures['switching_power_mw']:.3f}", f"{parts[1]:.3f} (all rows)"],
            ["leakage_power_mw", f"{figures['leakage_power_mw']:.3f}", f"{parts[2]:.3f} (all rows)"],
            ["clock_power_mw", f"{figures['clock_power_mw']:.3f}",
             f"{groups_mw['clock'] * 1e3:.3f} (clock tree and clock gates)"],
            ["sequential_power_mw", f"{figures['sequential_power_mw']:.3f}",
             f"{groups_mw['sequential'] * 1e3:.3f} (registers)"],
            ["combinational_power_mw", f"{figures['combinational_power_mw']:.3f}",
             f"{(own_total - groups_mw['clock'] - groups_mw['sequential']) * 1e3:.3f} (the other classes)"],
        ]
        lines += table(["figure", "report.json", "this table"], summary, right={1}) + [""]

        if macro_rows:
            lines += macro_split(figures, macro_rows, blocks, own_figure)
    else:
        lines += [f"No report.json beside the table ({figures_path}), so no sign-off figure is compared.", ""]

    # units
    counts = collections.Counter()
    registers = collections.Counter()
    register_power = collections.Counter()
    power = collections.Counter()
    macro_power = collections.Counter()
    for row in rows:
        unit = units[row[0]]
        counts[unit] += 1
        if classes[row[0]] == "macros":
            macro_power[unit] += row[5]
            continue
        power[unit] += row[5]
        if classes[row[0]] == "registers":
            registers[unit] += 1
            register_power[unit] += row[5]
    order = sorted(counts, key=lambda unit: (unit.startswith("layout: ") or " logic (flat names)" in unit,
                                             -power[unit] - macro_power[unit], unit))
    unit_rows = [[unit, f"{counts[unit]:,}", f"{registers[unit]:,}", milliwatts(register_power[unit]),
                  milliwatts(power[unit]), share(power[unit])] for unit in order]
    unit_rows.append(["all", f"{len(rows):,}", f"{sum(registers.values()):,}",
                      milliwatts(sum(register_power.values())), milliwatts(own_total), share(own_total)])
    header = ["unit", "cells", "registers", "registers mW", "mW", "share"]
    if macro_rows:
        header.insert(5, "macros mW")
        for unit, entry in zip(order + [None], unit_rows):
            entry.insert(5, milliwatts(macro_power[unit] if unit else sum(macro_power.values())))
    lines += ["By unit. Hierarchical names count to their unit, flat register names to their bus, and the",
              "other flat names (synthesis's and the layout's) stand in rows of their own.", ""]
    lines += table(header, unit_rows) + [""]

    # register buses
    buses = collections.defaultdict(list)
    for row in groups["registers"]:
        buses[register_bus(row[0])].append(row)
    ranked = sorted(buses.items(), key=lambda item: (-sum(row[5] for row in item[1]), item[0]))
    bus_rows = [[bus, f"{len(group):,}", milliwatts(sum(row[5] for row in group)),
                 f"{sum(row[5] for row in group) * 1e6 / len(group):.2f}"] for bus, group in ranked[:bus_count]]
    lines += [f"Registers by bus, the largest {len(bus_rows)} of {len(ranked)} by power, without bit indexes and",
              "synthesis suffixes, generate indexes as [*]", ""]
    lines += table(["bus", "flops", "mW", "uW/flop"], bus_rows)

    summary = (f"{len(rows):,} instances, {own_total * 1e3:.3f} mW in the level's own cells, "
               f"registers {sum(row[5] for row in groups['registers']) * 1e3:.3f} mW")
    return "\n".join(lines) + "\n", summary


def macro_split(figures, macro_rows, blocks, own_figure):
    """The level's figure as its blocks at their own sign-off figures, the other macros and its own cells."""
    lines = []
    terms = []
    block_power = 0.0
    for master, block_path in blocks:
        count = sum(1 for row in macro_rows if row[1] == master)
        if not count:
            continue
        block_figure = read_figures(block_path)["power_mw"]
        block_power += count * block_figure
        terms.append(f"{count} x {block_figure:.2f} ({master}, {block_path})")
    others = figures["macro_power_mw"] - block_power
    names = sorted({row[1] for row in macro_rows if row[1] not in dict(blocks)})
    listed = sum(row[5] for row in macro_rows if row[1] in names) * 1e3
    terms.append(f"{others:.2f} ({', '.join(names) or 'no other macro'}, {listed:.3f} of it in the table)")
    terms.append(f"{own_figure:.2f} (own cells)")
    lines.append(f"power_mw {figures['power_mw']:.2f} = " + " + ".join(terms[:1]))
    lines += [f"    + {term}" for term in terms[1:]]
    lines.append("")
    return lines


# fixture

def sample(rows, classes, count):
    """Rows spread evenly over each class, every macro kept, in the table's order."""
    groups = collections.defaultdict(list)
    for index, row in enumerate(rows):
        groups[classes[row[0]]].append(index)
    quota = max(1, count // len(groups))
    kept = set()
    for kind, indexes in groups.items():
        if kind == "macros" or len(indexes) <= quota:
            kept.update(indexes)
        else:
            kept.update(indexes[step * len(indexes) // quota] for step in range(quota))
    return [rows[index] for index in sorted(kept)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="LEVEL/power/instances.tsv of a sign-off run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a hard macro")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=report.json of a hardened block, whose own figure the level counts")
    parser.add_argument("--unit", action="append", default=[],
                        help="instance path of a unit, * matching within one level of the path")
    parser.add_argument("--buses", type=int, default=30, help="register buses to list")
    parser.add_argument("--sample", type=int, help="write a sample of about this many rows instead of a report")
    parser.add_argument("--out", help="report or sample file; the report goes to the standard output without it")
    args = parser.parse_args()

    blocks = [tuple(block.split("=", 1)) for block in args.block]
    try:
        if any(len(block) != 2 for block in blocks):
            raise Fault("usage", "a --block is MASTER=report.json")
        rows = read_instances(args.instances)
        classes = {}
        for name, cell, *_ in rows:
            classes[name] = cell_class(name, cell, set(args.macro) | {master for master, _ in blocks})
        unclassed = [(name, cell) for name, cell, *_ in rows if classes[name] is None]
        if unclassed:
            listed = ", ".join(f"{name} ({cell})" for name, cell in unclassed[:5])
            raise Fault("class", f"{args.instances}: {len(unclassed)} instances of no class: {listed}")
        if args.sample:
            with open(args.out, "w") as out:
                out.write("\t".join(HEADER) + "\n")
                for row in sample(rows, classes, args.sample):
                    out.write(row[6] + "\n")
            print(f"{args.out}: a sample of {args.instances}")
            return 0
        matchers = unit_matchers(args.unit)
        units = {name: unit_of(name, classes[name], matchers, args.level) for name, *_ in rows}
        text, summary = report(args.instances, args.level, rows, classes, units, blocks, args.buses)
    except Fault as fault:
        print(f"FAIL {fault.item}: {fault}")
        return 1

    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"{args.out}: {summary}")
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
