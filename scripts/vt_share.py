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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = collections.Counter()
    blocks = collections.Counter()
    faults = []
    try:
        for line, tokens in statements(args.netlist):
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
        faults.append(f"cannot read {args.netlist}: {error.strerror}")

    total = sum(counts.values())
    print(f"{args.netlist}: {total} cells" + (
        "; not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items()))
        if blocks else ""))
    for flavour in FLAVOURS.values():
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{flavour:5} {counts[flavour]:8d} {share:6.2f}%")

    for fault in faults[:10]:
        print(f"FAIL netlist: {fault}")
    if len(faults) > 10:
        print(f"FAIL netlist: {len(faults) - 10} more lines like these")
    if not total and not faults:
        print(f"FAIL netlist: no standard cells in {args.netlist}")
        faults.append("empty")
    if faults:
        return 1

    slvt = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if slvt <= args.max_slvt else "FAIL"
    print(f"{verdict} slvt_share: {slvt:.2f}% SLVT, at most {args.max_slvt:g}%")
    return verdict == "FAIL"


if __name__ == "__main__":
    sys.exit(main())
