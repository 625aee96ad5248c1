#!/usr/bin/env python3
"""Hold buffers by endpoint group, from the reports of scripts/hold_trace.tcl.

For each traced repair the table gives the ends under the hold margin before it, their worst hold
slack at FF and setup slack at SS, the mean clock latency of launch and capture at FF with the
reconvergence credit, and the hold cells that the repair added for that group.
"""
import argparse
import collections
import pathlib
import re
import sys


def group(pin):
    """Endpoint group: the pin with bit, copy and tile indexes and cell suffixes taken out."""
    pin = pin.replace("\\", "")
    inst, _, name = pin.rpartition("/")
    inst = re.sub(r"\[\d+\]|\$_\w+", "", inst or name)
    inst = re.sub(r"u_tile\d+", "u_tile", inst)
    if not name:
        return inst
    name = re.sub(r"\[\d+\]", "", name)
    return f"{inst}/{name}"


def read_ends(path):
    ends = {}
    for line in path.read_text().splitlines():
        found = re.match(r"^(\S+)(?: \(\S+\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", line)
        if found:
            ends[found.group(1).replace("\\", "")] = float(found.group(2))
    if not ends:
        sys.exit(f"no endpoint read from {path}")
    return ends


def read_paths(path):
    paths = {}
    for block in path.read_text().split("Startpoint: ")[1:]:
        latencies = re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block, re.M)
        end = re.search(r"[v^] (\S+)\s+\(\S+\)\n\s+-?[\d.]+\s+data arrival time", block)
        credit = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
        if len(latencies) != 2 or not end or not credit:
            sys.exit(f"unparsed path in {path}: {block.splitlines()[0]}")
        paths[end.group(1).replace("\\", "")] = (float(latencies[0]), float(latencies[1]), float(credit.group(1)))
    return paths


def read_cells(path):
    """The repair's command and, for each new hold cell, the first pin that it feeds."""
    ends = []
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# repair_timing"):
        sys.exit(f"{path} has no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"unparsed line in {path}: {line}")
        ends.append(sorted(fields[2].split(","))[0].replace("\\", ""))
    return lines[0][2:], ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", type=pathlib.Path, help="folder of one level's traced stages")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    cell_files = sorted(args.trace.glob("*_hold_cells.txt"))
    if not cell_files:
        sys.exit(f"no traced repair in {args.trace}")
    total = 0
    for cell_file in cell_files:
        prefix = str(cell_file)[: -len("_hold_cells.txt")]
        command, cell_ends = read_cells(cell_file)
        cells = collections.Counter(group(end) for end in cell_ends)
        total += sum(cells.values())
        words = command.split()
        if "-hold" in words and "-hold_margin" in words:
            kind = f"hold repair, margin {words[words.index('-hold_margin') + 1]} ps"
        else:
            kind = "hold repair" if "-hold" in words else "setup repair"
        print(f"{pathlib.Path(prefix).name}: {kind}: {sum(cells.values())} hold cells")
        if "-hold" not in words:
            for name, count in cells.most_common():
                print(f"  {name}: {count}")
            continue

        hold = read_ends(pathlib.Path(prefix + "_hold_ends.rpt"))
        setup = read_ends(pathlib.Path(prefix + "_setup_ends.rpt"))
        paths = read_paths(pathlib.Path(prefix + "_hold_paths.rpt"))
        missed = collections.defaultdict(list)
        for end, slack in hold.items():
            if slack < args.margin:
                missed[group(end)].append(end)
        names = sorted(set(missed) | set(cells), key=lambda name: (-cells[name], -len(missed.get(name, []))))
        print(f"  {'group':42} {'ends':>5} {'hold':>7} {'setup':>7} {'launch':>7} {'capture':>7} "
              f"{'credit':>6} {'cells':>6}")
        for name in names[: args.rows]:
            ends = missed.get(name, [])
            if ends:
                timed = [paths[end] for end in ends if end in paths]
                launch = sum(p[0] for p in timed) / len(timed) if timed else float("nan")
                capture = sum(p[1] for p in timed) / len(timed) if timed else float("nan")
                credit = sum(p[2] for p in timed) / len(timed) if timed else float("nan")
                print(f"  {name:42} {len(ends):5d} {min(hold[e] for e in ends):7.1f} "
                      f"{min(setup.get(e, float('inf')) for e in ends):7.1f} {launch:7.1f} {capture:7.1f} "
                      f"{credit:6.1f} {cells[name]:6d}")
            else:
                print(f"  {name:42} {0:5d} {'':7} {'':7} {'':7} {'':7} {'':6} {cells[name]:6d}")
        left = sum(cells[name] for name in names[args.rows:])
        if left:
            print(f"  {'other groups':42} {'':5} {'':7} {'':7} {'':7} {'':7} {'':6} {left:6d}")
        padded = sum(1 for end in cell_ends if hold.get(end, float("-inf")) >= args.margin)
        print(f"  ends under the margin: {sum(len(e) for e in missed.values())}; "
              f"cells on ends that met it before: {padded}")
    print(f"hold cells in all traced repairs: {total}")


if __name__ == "__main__":
    main()
