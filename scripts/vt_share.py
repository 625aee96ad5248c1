#!/usr/bin/env python3
"""Cells of a level's netlist by threshold voltage, against the SLVT limit."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
DECLARATIONS = {"module", "input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")
CELL = re.compile(r"^\w+_ASAP7_75t_(\w+)$")


def statements(path):
    """Top-level statements as (first line, tokens), comments removed."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        for token in TOKEN.findall(line):
            if start is None:
                start = number
            if token == ";":
                yield start, tokens
                tokens, start = [], None
            elif token == "endmodule" and not tokens:
                start = None
            else:
                tokens.append(token)
    if tokens:
        yield start, tokens


def instance(tokens):
    """(master, name) of a cell instance with named or ordered connections, or None."""
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        return None
    if not all(re.match(r"[\\A-Za-z_]", token) for token in tokens[:2]):
        return None
    depth = 0
    for token in tokens[2:]:
        depth += {"(": 1, ")": -1}.get(token, 0)
        if depth < 0:
            return None
    return (tokens[0], tokens[1]) if depth == 0 else None


def count(netlist):
    """Standard cells by flavour, other instances by master, and the lines that do not parse."""
    counts = collections.Counter()
    blocks = collections.Counter()
    faults = []
    try:
        for line, tokens in statements(netlist):
            if tokens[0] in DECLARATIONS:
                continue
            found = instance(tokens)
            if not found:
                faults.append(f"line {line}: cannot parse '{' '.join(tokens[:6])[:80]}' as an instance")
                continue
            cell = CELL.match(found[0])
            if cell and cell.group(1) in FLAVOURS:
                counts[FLAVOURS[cell.group(1)]] += 1
            elif cell:
                faults.append(f"line {line}: {found[0]} has no known threshold voltage")
            else:
                blocks[found[0]] += 1
    except OSError as error:
        faults.append(f"cannot read {netlist}: {error.strerror}")
    return counts, blocks, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="a hardened block's netlist, counted once for each of its instances, for the "
                             "share of the whole macro")
    args = parser.parse_args()

    counts, blocks, faults = count(args.netlist)
    total = sum(counts.values())
    print(f"{args.netlist}: {total} cells" + (
        "; not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
        if blocks else ""))
    for flavour in FLAVOURS.values():
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{flavour:5} {counts[flavour]:8d} {share:6.2f}%")

    # the whole macro: the level's own cells and every copy of each named block
    whole = collections.Counter(counts)
    for entry in args.block:
        master, _, netlist = entry.partition("=")
        block_counts, block_blocks, block_faults = count(netlist)
        faults += [f"{netlist}: {fault}" for fault in block_faults]
        if not blocks[master]:
            faults.append(f"{args.netlist} holds no instance of {master}")
        if not sum(block_counts.values()):
            faults.append(f"no standard cells in {netlist}")
        for flavour, number in block_counts.items():
            whole[flavour] += number * blocks[master]
        print(f"{master}: {blocks[master]} copies of {sum(block_counts.values())} cells ({netlist}), "
              f"{block_counts['SLVT']} SLVT each")

    for fault in faults[:10]:
        print(f"FAIL netlist: {fault}")
    if len(faults) > 10:
        print(f"FAIL netlist: {len(faults) - 10} more lines like these")
    if not total and not faults:
        print(f"FAIL netlist: no standard cells in {args.netlist}")
        faults.append("empty")
    if faults:
        return 1

    failed = False
    slvt = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if slvt <= args.max_slvt else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} slvt_share: {slvt:.2f}% SLVT, at most {args.max_slvt:g}%")
    if args.block:
        whole_total = sum(whole.values())
        share = 100.0 * whole["SLVT"] / whole_total
        verdict = "PASS" if share <= args.max_slvt else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} slvt_share: whole macro {whole['SLVT']} of {whole_total} cells, {share:.2f}% SLVT, "
              f"at most {args.max_slvt:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
