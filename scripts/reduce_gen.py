#!/usr/bin/env python3
"""Write the carry-save reduction trees of the hidden and logit sums (rtl/nneq_reduce.v).

Each tree takes the partial products of one sum in the Baugh-Wooley form, in which every bit
has a positive weight and the signs become a constant that the stage after the register adds,
and reduces them by the Dadda method to two rows, which the copy registers. Only the bits that
the two rows really hold are registered, so each tree also writes a module that puts them back
in place. Run it again after a change of HIDDEN; --check compares instead of writing.
"""

import argparse
import pathlib
import re
import sys

DADDA = [2, 3, 4, 6, 9, 13, 19, 28, 42, 63]


class Tree:
    """Bit matrix of one sum, reduced column by column"""

    def __init__(self, width):
        self.width = width
        self.columns = [[] for _ in range(width)]
        self.lines = []
        self.count = 0
        self.adders = {"full": 0, "half": 0}

    def add(self, column, expression):
        if column < self.width:
            self.columns[column].append(expression)

    def wire(self, prefix, expression):
        name = f"{prefix}{self.count}"
        self.count += 1
        self.lines.append(f"  wire {name} = {expression};")
        return name

    def reduce(self):
        levels = 0
        while max(len(column) for column in self.columns) > 2:
            height = max(len(column) for column in self.columns)
            target = max(d for d in DADDA if d < height)
            levels += 1
            self.lines.append(f"\n  // level {levels}: at most {target} bits a column")
            nextcols = [[] for _ in range(self.width)]
            for column in range(self.width):
                # carries from the column below are already in nextcols[column]
                bits = list(self.columns[column])
                last = column == self.width - 1
                while len(bits) + len(nextcols[column]) > target:
                    excess = len(bits) + len(nextcols[column]) - target
                    if excess >= 2 and len(bits) >= 3:
                        a, b, c = bits.pop(0), bits.pop(0), bits.pop(0)
                        nextcols[column].append(self.wire("s", f"{a} ^ {b} ^ {c}"))
                        if not last:
                            nextcols[column + 1].append(self.wire("c", f"({a} & {b}) | ({c} & ({a} ^ {b}))"))
                        self.adders["full"] += 1
                    elif len(bits) >= 2:
                        a, b = bits.pop(0), bits.pop(0)
                        nextcols[column].append(self.wire("s", f"{a} ^ {b}"))
                        if not last:
                            nextcols[column + 1].append(self.wire("c", f"{a} & {b}"))
                        self.adders["half"] += 1
                    else:
                        raise RuntimeError(f"column {column} can't reach {target} bits")
                nextcols[column][0:0] = bits
            self.columns = nextcols
        return levels

    def rows(self):
        """positions held by the two rows, as (row, column, expression)"""
        held = []
        for column, bits in enumerate(self.columns):
            for row, expression in enumerate(bits):
                held.append((row, column, expression))
        return held


def hidden_tree(products):
    """sum of products of a signed 4-bit weight and a signed 6-bit sample, mod 2^12"""
    tree = Tree(12)
    offset = 0
    for product in range(products):
        w = [f"w[{4 * product + i}]" for i in range(4)]
        x = [f"x[{6 * product + j}]" for j in range(6)]
        for i in range(3):
            for j in range(5):
                tree.add(i + j, f"({w[i]} & {x[j]})")
            tree.add(i + 5, f"~({w[i]} & {x[5]})")
            offset += 1 << (i + 5)
        for j in range(5):
            tree.add(3 + j, f"~({w[3]} & {x[j]})")
            offset += 1 << (3 + j)
        tree.add(8, f"({w[3]} & {x[5]})")
    return tree, offset % (1 << 12)


def logit_tree(products):
    """sum of products of a signed 4-bit weight and an unsigned 4-bit activation, mod 2^11"""
    tree = Tree(11)
    offset = 0
    for product in range(products):
        w = [f"w[{4 * product + i}]" for i in range(4)]
        a = [f"a[{4 * product + j}]" for j in range(4)]
        for i in range(3):
            for j in range(4):
                tree.add(i + j, f"({w[i]} & {a[j]})")
        for j in range(4):
            tree.add(3 + j, f"~({w[3]} & {a[j]})")
            offset += 1 << (3 + j)
    return tree, offset % (1 << 11)


def module_text(name, ports, tree, levels, macro):
    held = tree.rows()
    count = len(held)
    lines = [f"module {name}_reduce (", *ports, f"  output [`{macro}-1:0] reduced", ");"]
    lines += tree.lines
    lines.append("")
    lines.append("  // the two rows, low column first")
    lines.append("  assign reduced = {" + ", ".join(expression for _, _, expression in reversed(held)) + "};")
    lines.append("")
    lines.append(f"endmodule  // {levels} levels, {tree.adders['full']} full and {tree.adders['half']} half adders")
    lines.append("")
    width = tree.width
    lines.append(f"module {name}_rows (")
    lines.append(f"  input  [`{macro}-1:0] reduced,")
    lines.append(f"  output [{width - 1}:0] first,")
    lines.append(f"  output [{width - 1}:0] second")
    lines.append(");")
    for row, label in ((0, "first"), (1, "second")):
        parts = []
        for column in reversed(range(width)):
            index = [k for k, (r, c, _) in enumerate(held) if r == row and c == column]
            parts.append(f"reduced[{index[0]}]" if index else "1'b0")
        lines.append(f"  assign {label} = {{" + ", ".join(parts) + "};")
    lines.append("")
    lines.append("endmodule")
    return count, "\n".join(lines)


def generate(hidden):
    htree, hoffset = hidden_tree(7)
    hlevels = htree.reduce()
    ltree, loffset = logit_tree(hidden)
    llevels = ltree.reduce()
    hcount, htext = module_text("nneq_hidden", ["  input  [27:0] w,", "  input  [41:0] x,"], htree, hlevels,
                                "NNEQ_HIDDEN_REDUCED")
    lcount, ltext = module_text("nneq_logit", [f"  input  [{4 * hidden - 1}:0] w,", f"  input  [{4 * hidden - 1}:0] a,"],
                                ltree, llevels, "NNEQ_LOGIT_REDUCED")
    header = "\n".join([
        "// Generated by scripts/reduce_gen.py; do not edit.",
        "",
        "`ifndef NNEQ_REDUCE_VH",
        "`define NNEQ_REDUCE_VH",
        "",
        f"// hidden sum: 7 products, {hcount} bits, rows add up to the sum plus {hoffset} mod 4096",
        f"`define NNEQ_HIDDEN_REDUCED {hcount}",
        f"`define NNEQ_HIDDEN_OFFSET 12'd{hoffset}",
        "",
        f"// logit: {hidden} products, {lcount} bits, rows add up to the sum plus {loffset} mod 2048",
        f"`define NNEQ_LOGIT_REDUCED {lcount}",
        f"`define NNEQ_LOGIT_OFFSET 11'd{loffset}",
        f"`define NNEQ_LOGIT_PRODUCTS {hidden}",
        "",
        "`endif",
        "",
    ])
    body = "\n".join([
        "// Generated by scripts/reduce_gen.py; do not edit.",
        "// Carry-save trees of the hidden and logit sums, reduced to two rows by the Dadda method.",
        "`include \"nneq_reduce.vh\"",
        "",
        htext,
        "",
        ltext,
        "",
    ])
    return header, body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", default="rtl", help="folder of nneq_defs.vh and the outputs")
    parser.add_argument("--check", action="store_true", help="fail if the files differ from what it writes")
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl)
    found = re.search(r"`define NNEQ_HIDDEN (\d+)", (rtl / "nneq_defs.vh").read_text())
    if not found:
        sys.exit("reduce_gen: no NNEQ_HIDDEN in nneq_defs.vh")
    header, body = generate(int(found.group(1)))
    outputs = {rtl / "nneq_reduce.vh": header, rtl / "nneq_reduce.v": body}
    if args.check:
        stale = [str(path) for path, text in outputs.items() if not path.exists() or path.read_text() != text]
        if stale:
            sys.exit("reduce_gen: out of date: " + ", ".join(stale))
        print("reduce_gen: up to date")
        return
    for path, text in outputs.items():
        path.write_text(text)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
