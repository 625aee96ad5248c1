#!/usr/bin/env python3
"""Checks that a grade's functional constraints tie every period figure to the grade's period.

In the functional SDC of a level, the compute clock `clk` and every set_max_delay bound on `clk`
(the crossings to and from `fab_clk`, and `rst_n` into its synchronizer) must equal the grade's
period, and no figure of another grade's period may stand anywhere in the file, as a number or in
a comment. Tcl variables set with `set NAME NUMBER` are resolved. Each item prints PASS or FAIL,
and the exit status is 1 on any failure, on a file that cannot be read, and where fewer bounds are
found than --bounds asks for.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period, ps")
    parser.add_argument("--other", type=float, nargs="+", default=[], help="other grades' periods, ps")
    parser.add_argument("--bounds", type=int, default=0, help="set_max_delay lines on clk or rst_n expected")
    args = parser.parse_args()
    failed = 0

    def item(ok, name, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        failed += not ok

    try:
        text = open(args.sdc).read()
    except OSError as error:
        item(False, "read", str(error))
        return 1

    variables = {}
    for name, value in re.findall(r"(?m)^\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", text):
        variables[name] = float(value)

    def value_of(word):
        if word.startswith("$"):
            if word[1:] not in variables:
                raise KeyError(f"variable {word} is not set to a number")
            return variables[word[1:]]
        return float(word)

    # no other grade's period, in any form
    for other in args.other:
        forms = {f"{other:g}", f"{other:.1f}", f"{other / 1000:g}"}
        found = [line.strip() for line in text.splitlines() if any(re.search(rf"(?<![\d.]){re.escape(form)}(?![\d])", line) for form in forms)]
        item(not found, "other_period", f"{len(found)} lines hold {other:g} ps" + (f", first: {found[0]}" if found else ""))

    # the compute clock
    clocks = re.findall(r"(?m)^\s*create_clock\s+-name\s+clk\s+-period\s+(\S+)", text)
    try:
        periods = [value_of(word) for word in clocks]
        item(len(periods) == 1 and abs(periods[0] - args.period) < 1e-6, "clk_period",
             f"create_clock clk at {periods} ps, the grade's period is {args.period:g} ps")
    except (KeyError, ValueError) as error:
        item(False, "clk_period", str(error))

    # bounds on clk and rst_n
    bounds = 0
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_max_delay":
            continue
        if not re.search(r"get_clocks clk\]|get_ports rst_n\]", line):
            continue
        bounds += 1
        try:
            value = value_of(words[1])
            item(abs(value - args.period) < 1e-6, "bound", f"{value:g} ps: {line.strip()}")
        except (KeyError, ValueError) as error:
            item(False, "bound", f"{error}: {line.strip()}")
    item(bounds >= args.bounds, "bounds", f"{bounds} set_max_delay lines on clk or rst_n, {args.bounds} expected")
    print(f"sdc_period_check: {args.sdc}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
