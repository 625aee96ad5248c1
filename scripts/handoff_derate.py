#!/usr/bin/env python3
"""Slack of each port through flat timing and through the timing model with and without the derate.

Every port's setup and hold row must be in all three tables of each corner.
"""

import argparse
import re
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        if handle.readline().split() != ["port", "check", "slack_ps", "register"]:
            sys.exit(f"{path}: no port timing header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            found = len(fields) == 4 and re.fullmatch(r"-?\d+\.\d+", fields[2])
            if not found or (fields[0], fields[1]) in rows:
                sys.exit(f"{path}: unreadable row {line!r}")
            rows[(fields[0], fields[1])] = float(fields[2])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="the layout that the tables come from")
    parser.add_argument("--check", required=True, help="folder of make handoff-check's tables and wrapper")
    parser.add_argument("--derate", required=True, help="folder of the tables without the derate")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="port and clock pairs")
    args = parser.parse_args()
    layout, check, derate = args.layout, args.check, args.derate
    ports = args.ports[::2]

    wrapper = open(f"{check}/wrapper.v").read()
    declared = re.findall(r"(?m)^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", wrapper)
    directions = {name: kind for kind, name in declared}
    print(f"Written by make handoff-derate on {layout}")
    print("Worst slack of each port from the clock pin, in ps: flat timing of both levels with sign-off's")
    print("derate, the model with the same derate and without it, and each model's difference from flat")
    print("(model less flat).")
    print()
    print(f"{'corner':6} {'port':18} {'check':5} {'flat':>9} {'model':>9} {'no derate':>9} {'diff':>7} {'diff no derate':>14}")
    spread = {}
    for corner in args.corners:
        paths = [f"{check}/flat_{corner}.tsv", f"{check}/model_{corner}.tsv", f"{derate}/model_{corner}.tsv"]
        tables = [read(path) for path in paths]
        for port in ports:
            direction = directions.get(re.sub(r"\[\d+\]$", "", port))
            if direction is None:
                sys.exit(f"{port}: no such port in {check}/wrapper.v")
            for kind in ("setup", "hold"):
                missing = [path for path, table in zip(paths, tables) if (port, kind) not in table]
                if missing:
                    sys.exit(f"no {kind} row of {port} in {' '.join(missing)}")
                flat, model, nominal = (table[(port, kind)] for table in tables)
                spread.setdefault((corner, direction), []).append((model - flat, nominal - flat))
                print(f"{corner:6} {port:18} {kind:5} {flat:+9.2f} {model:+9.2f} {nominal:+9.2f} {model - flat:+7.2f} "
                      f"{nominal - flat:+14.2f}")
    print()
    print("Range of the differences (model less flat), in ps")
    print(f"{'corner':6} {'ports':7} {'with derate':>17} {'without derate':>17}")
    for (corner, direction), pairs in spread.items():
        ranges = [f"{min(values):+.2f} to {max(values):+.2f}" for values in zip(*pairs)]
        print(f"{corner:6} {direction + 's':7} {ranges[0]:>17} {ranges[1]:>17}")


if __name__ == "__main__":
    main()
