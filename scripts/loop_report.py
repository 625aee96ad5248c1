#!/usr/bin/env python3
"""Writes runs/decision_loop.rst from the path reports of scripts/decision_loop.tcl."""

import argparse
import pathlib
import re
import statistics
import subprocess
import sys
import textwrap

PERIOD_PS = 677.6
CORNER_NAMES = {"ss": "SS", "ff": "FF"}


class ReportError(Exception):
    pass


def parse_blocks(path):
    """Path blocks of one report, keyed by (tile, corner, check)."""
    blocks = {}
    key = None
    for line in open(path):
        header = re.match(r"==== (\S+) (\S+) (setup|hold) (-?[\d.]+)$", line.rstrip())
        if header:
            tile, corner, check, slack = header.groups()
            key = (tile, corner, check)
            if key in blocks:
                raise ReportError(f"{path}: {tile} {corner} {check} twice")
            blocks[key] = {"slack_api": float(slack), "lines": []}
        elif key:
            blocks[key]["lines"].append(line.rstrip("\n"))
    if not blocks:
        raise ReportError(f"{path}: no path")
    return blocks


def pin_line(line):
    """(time, pin, cell, slew, fanout) of a line that names a pin, else None. Output pins carry
    fanout, load, slew, delay and time; input pins slew, delay and time."""
    tokens = line.split()
    for index, token in enumerate(tokens):
        if token in ("^", "v") and index >= 1 and index + 1 < len(tokens):
            cell = tokens[index + 2].strip("()") if index + 2 < len(tokens) else ""
            fanout = int(tokens[0]) if index == 5 else 0
            slew = float(tokens[index - 3]) if index >= 3 else 0.0
            return float(tokens[index - 1]), tokens[index + 1], cell, slew, fanout
    return None


def labelled(lines, label):
    for line in lines:
        if line.strip().endswith(label):
            return float(line.split()[0])
    raise ReportError(f"no line '{label}'")


def split_path(tile, block):
    """Delay split of one path: clocks, clock-to-Q, spine, tile logic and the check's terms."""
    lines = block["lines"]
    start = end = None
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        if line.startswith("Endpoint:"):
            end = line.split()[1]
    if not start or not end:
        raise ReportError(f"{tile}: no startpoint or endpoint")
    if not end.startswith(tile + "/"):
        raise ReportError(f"{tile}: path ends at {end}, outside the tile")

    arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    required_end = next(i for i, line in enumerate(lines)
                        if i > arrival_end and line.strip().endswith("data required time"))
    launch = [p for p in map(pin_line, lines[:arrival_end]) if p]
    capture = [p for p in map(pin_line, lines[arrival_end:required_end]) if p]

    clock_pin = next(i for i, p in enumerate(launch) if p[1] == f"{start}/CLK")
    output = launch[clock_pin + 1]
    into_tile = next(i for i, p in enumerate(launch) if p[1].startswith(tile + "/"))
    data_pin = launch[-1]
    if not data_pin[1].startswith(end + "/"):
        raise ReportError(f"{tile}: last pin {data_pin[1]} is not on {end}")

    spine_cells = []
    driver = None
    for time, pin, cell, slew, fanout in launch[clock_pin + 2:into_tile]:
        instance = pin.rsplit("/", 1)[0]
        if not spine_cells or spine_cells[-1][0] != instance:
            spine_cells.append((instance, cell))
        if fanout and driver is None:
            driver = (cell, fanout, slew)
    if driver is None:
        raise ReportError(f"{tile}: no cell between the launch register and the tile")
    tile_cells = {point[1].rsplit("/", 1)[0] for point in launch[into_tile:-1]}

    edge = labelled(lines[arrival_end:required_end], "(rise edge)")
    capture_pin = capture[-1]
    capture_into_tile = next(p for p in capture if p[1].startswith(tile + "/"))
    check_time = "library setup time" if "setup" in block["check"] else "library hold time"
    split = {
        "start": start,
        "end": end,
        "launch_clock": launch[clock_pin][0],
        "clock_to_q": output[0] - launch[clock_pin][0],
        "spine": launch[into_tile][0] - output[0],
        "spine_cells": spine_cells,
        "driver": driver,
        "tile_logic": data_pin[0] - launch[into_tile][0],
        "tile_cells": len(tile_cells),
        "arrival": labelled(lines, "data arrival time"),
        "capture_clock": capture_pin[0] - edge,
        "capture_in_tile": capture_pin[0] - capture_into_tile[0],
        "uncertainty": labelled(lines, "clock uncertainty"),
        "crpr": labelled(lines, "clock reconvergence pessimism"),
        "library": labelled(lines, check_time),
        "required": labelled(lines, "data required time"),
        "slack": float(next(line.split()[0] for line in lines if "slack (" in line)),
    }
    if abs(split["slack"] - block["slack_api"]) > 0.06:
        raise ReportError(f"{tile}: report slack {split['slack']} against {block['slack_api']}")
    parts = split["launch_clock"] + split["clock_to_q"] + split["spine"] + split["tile_logic"]
    if abs(parts - split["arrival"]) > 0.15:
        raise ReportError(f"{tile}: split {parts:.1f} against arrival {split['arrival']}")
    return split


def placement(def_path, names):
    """Placed origins in um of the named components of a DEF."""
    places = {}
    wanted = set(names)
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = component.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(found.group(3)) / units, int(found.group(4)) / units,
                                    found.group(5), found.group(2))
            if line.startswith("END COMPONENTS"):
                break
    missing = wanted - set(places)
    if missing:
        raise ReportError(f"{def_path}: no placement of {' '.join(sorted(missing)[:5])}")
    return places


def tile_pins(lef_path, prefix):
    """Size of the tile and the centres of its pins whose names start with prefix."""
    size = None
    centres = []
    pin = None
    for line in open(lef_path):
        found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and size is None:
            size = (float(found.group(1)), float(found.group(2)))
        found = re.match(r"\s*PIN (\S+)", line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", line)
        if found and pin and pin.startswith(prefix):
            x0, y0, x1, y1 = map(float, found.groups())
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if re.match(r"\s*END ", line) and pin and line.split()[1] == pin:
            pin = None
    if not size or not centres:
        raise ReportError(f"{lef_path}: no size or no {prefix} pins")
    return size, centres


def pin_place(tile_place, size, centre):
    x, y, orient, _ = tile_place
    if orient == "N":
        return x + centre[0], y + centre[1]
    if orient == "FS":
        return x + centre[0], y + size[1] - centre[1]
    raise ReportError(f"tile orientation {orient} not handled")


def commit_of_tree():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                          check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", "scripts", "sdc", "Makefile",
                              "tools"], capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+" if changed else "")


def reflow(text):
    """Prose paragraphs filled to 100 columns; titles, tables, literal blocks and comments kept."""
    paragraphs = text.split("\n\n")
    kept = []
    for paragraph in paragraphs:
        lines = paragraph.split("\n")
        prose = not any(line.startswith(("=", "-", " ", "..", "::")) or line.endswith("::") or
                        (index + 1 < len(lines) and lines[index + 1].startswith(("==", "--")))
                        for index, line in enumerate(lines))
        kept.append(textwrap.fill(" ".join(lines), 100) if prose else paragraph)
    return "\n\n".join(kept)


def literal(name):
    return f"``{name}``"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def excerpt(block, split):
    """Report lines from the launch register to the capture register, clock trees left out."""
    lines = block["lines"]
    header = [line for line in lines[:8] if line.startswith(("Startpoint", "Endpoint"))]
    first = next(i for i, line in enumerate(lines) if f" {split['start']}/CLK " in line)
    arrival_end = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    capture = next(i for i, line in enumerate(lines) if i > arrival_end and f" {split['end']}/CLK " in line)
    tail = next(i for i, line in enumerate(lines) if "slack (" in line)
    title = [line for line in lines if line.startswith("Fanout")]
    keep = header + [""] + title + lines[first:arrival_end + 1] + ["   ..."] + lines[capture:tail + 1]
    return "\n".join("    " + line for line in keep)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="report of the SS session")
    parser.add_argument("--ff", required=True, help="report of the FF session")
    parser.add_argument("--combined", required=True, help="report of one session with both corners")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile")
    parser.add_argument("--target", required=True, help="make target that ran the sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, default=PERIOD_PS, help="compute clock period, ps")
    parser.add_argument("--sdc", default="sdc/nneq_func.sdc", help="functional constraints of the top")
    parser.add_argument("--include", help="hand-written part that the report ends with, beside --out")
    args = parser.parse_args()

    blocks = {}
    for path in (args.ss, args.ff):
        blocks.update(parse_blocks(path))
    combined = parse_blocks(args.combined)
    tiles = sorted({key[0] for key in blocks}, key=lambda name: int(re.search(r"\d+$", name).group()))
    if len(tiles) != 12:
        raise ReportError(f"{len(tiles)} tiles in the reports, not 12")

    splits = {}
    for tile in tiles:
        for corner in CORNER_NAMES:
            for check in ("setup", "hold"):
                key = (tile, corner, check)
                if key not in blocks or key not in combined:
                    raise ReportError(f"no {check} path into {tile} at {corner}")
                blocks[key]["check"] = check
                splits[key] = split_path(tile, blocks[key])
    differences = [abs(blocks[key]["slack_api"] - combined[key]["slack_api"]) for key in blocks]

    # placement of the launch registers, the spine cells and the tiles
    names = set(tiles)
    for key, split in splits.items():
        names.add(split["start"])
        names.update(instance for instance, _ in split["spine_cells"])
    places = placement(args.def_path, names)
    size, centres = tile_pins(args.tile_lef, "dec_state")
    centre = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))

    branch = {}
    for tile in tiles:
        split = splits[(tile, "ss", "setup")]
        pin = pin_place(places[tile], size, centre)
        register = places[split["start"]]
        branch[tile] = {
            "copy": re.sub(r"\[\d+\].*", "", split["start"]),
            "distance": abs(register[0] - pin[0]) + abs(register[1] - pin[1]),
            "pin": pin,
        }

    # main table
    rows = []
    for tile in tiles:
        setup = splits[(tile, "ss", "setup")]
        rows.append([tile, literal(setup["start"]), literal(setup["end"]),
                     f"{splits[(tile, 'ss', 'setup')]['slack']:+.1f}",
                     f"{splits[(tile, 'ff', 'setup')]['slack']:+.1f}",
                     f"{splits[(tile, 'ss', 'hold')]['slack']:+.1f}",
                     f"{splits[(tile, 'ff', 'hold')]['slack']:+.1f}"])
    main_table = table(["Tile", "Startpoint (setup, SS)", "Endpoint (setup, SS)", "Setup SS", "Setup FF",
                        "Hold SS", "Hold FF"], rows)

    # branch table at SS
    branch_rows = []
    for tile in tiles:
        split = splits[(tile, "ss", "setup")]
        cells = " ".join(cell.split("_ASAP7")[0] for _, cell in split["spine_cells"])
        branch_rows.append([tile, literal(branch[tile]["copy"]), f"{branch[tile]['distance']:.1f}", cells,
                            f"{split['spine']:.1f}", f"{split['tile_logic']:.1f}",
                            f"{split['launch_clock']:.1f}", f"{split['capture_clock']:.1f}",
                            f"{split['slack']:+.1f}"])
    branch_table = table(["Tile", "Launch copy", "Distance um", "Spine cells", "Spine ps", "Tile ps",
                          "Launch clock ps", "Capture clock ps", "Setup ps"], branch_rows)

    # the worst setup path at SS
    worst = min(tiles, key=lambda tile: splits[(tile, "ss", "setup")]["slack"])
    best = max(tiles, key=lambda tile: splits[(tile, "ss", "setup")]["slack"])
    ws = splits[(worst, "ss", "setup")]
    split_rows = [
        ["clock at the launch register", "launch clock", f"{ws['launch_clock']:.1f}"],
        ["clock-to-Q of " + literal(ws["start"]), "launch", f"{ws['clock_to_q']:.1f}"],
        [f"spine: wire and {len(ws['spine_cells'])} cells to the tile's input buffer", "spine",
         f"{ws['spine']:.1f}"],
        [f"tile logic: {ws['tile_cells']} cells to the D pin", "tile", f"{ws['tile_logic']:.1f}"],
        ["data arrival", "", f"{ws['arrival']:.1f}"],
        ["capture edge", "period", f"{args.period:.1f}"],
        ["clock at the capture register", "capture clock", f"{ws['capture_clock']:.1f}"],
        ["of it inside the tile", "capture clock", f"({ws['capture_in_tile']:.1f})"],
        ["clock uncertainty", "", f"{ws['uncertainty']:.1f}"],
        ["clock reconvergence pessimism", "", f"{ws['crpr']:.1f}"],
        ["library setup time", "", f"{ws['library']:.1f}"],
        ["data required", "", f"{ws['required']:.1f}"],
        ["slack", "", f"{ws['slack']:+.1f}"],
    ]
    split_table = table(["Term", "Part", "ps"], split_rows)

    spines = [splits[(tile, "ss", "setup")]["spine"] for tile in tiles]
    distances = sorted((branch[tile]["distance"] for tile in tiles), reverse=True)
    distance_rank = distances.index(branch[worst]["distance"]) + 1
    worst_hold = min(((tile, corner) for tile in tiles for corner in CORNER_NAMES),
                     key=lambda item: splits[(item[0], item[1], "hold")]["slack"])
    hold_slack = splits[(worst_hold[0], worst_hold[1], "hold")]["slack"]
    cells = ", ".join(cell.split("_ASAP7")[0] for _, cell in ws["spine_cells"])
    bs = splits[(best, "ss", "setup")]
    rank_words = {1: "the longest", 2: "the second longest", 3: "the third longest"}
    rank = rank_words.get(distance_rank, f"number {distance_rank} by length")
    tile_logic = [splits[(tile, "ss", "setup")]["tile_logic"] for tile in tiles]
    early = [splits[(tile, "ss", "setup")]["launch_clock"] - splits[(tile, "ss", "setup")]["capture_clock"]
             for tile in tiles]
    longest = max(tiles, key=lambda tile: branch[tile]["distance"])
    longest_sentence = ""
    if longest != worst:
        ls = splits[(longest, "ss", "setup")]
        longest_sentence = (f"{longest}, on the longest branch ({branch[longest]['distance']:.1f} um), "
                            f"starts at {ls['driver'][0].split('_ASAP7')[0]} with a slew of "
                            f"{ls['driver'][2]:.1f} ps and has {ls['spine']:.1f} ps of spine. ")
    commit = commit_of_tree()
    same = "the same" if max(differences) < 0.05 else "different"

    text = f"""Decision-state loop into the tiles
==================================

.. This file is generated by scripts/loop_report.py from the path reports of
   scripts/decision_loop.tcl ({args.target}). Edit those, not this file.

This document is generated by ``scripts/loop_report.py`` from the run ``{args.target}`` on commit
{commit}. The run times the routed top and tile together (their final netlists, the top's
parasitics and the tile's parasitics under each of the twelve copies) in functional mode with the
constraints of {args.sdc}: propagated clocks, 5% OCV on cells and wires, and the clock
uncertainty of 20 ps for setup and 8 ps for hold. Each corner is loaded in a session of its own,
SS at 0.63 V and 100 C and FF at 0.77 V and 0 C.

The loop starts at the four ``dec_last`` copies in ``u_decide``, each of which drives the
``dec_state`` pins of three tiles through the spine. Inside the tile the entry state selects the
resolved LLRs, and the path ends at a ``u_resolve.llr_out`` register. The table gives the worst
path into each tile at each corner, in ps.

{main_table}

The startpoint and endpoint are those of the setup path at SS. The least setup slack is
{ws['slack']:+.1f} ps ({worst}), {100 * ws['slack'] / args.period:.1f}% of the {args.period} ps period,
and the least hold slack is {hold_slack:+.1f} ps ({worst_hold[0]}, {CORNER_NAMES[worst_hold[1]]}).

A session with both corners loaded, as scripts/flat_timing.tcl loads them, gives {same} figures:
the largest difference over the {len(differences)} slacks above is {max(differences):.2f} ps.

Worst path
----------

The setup path into {worst} at SS splits as below. The clock trees of launch and capture share
the root of the top's tree, and the reconvergence term gives back the part of the OCV derate that
the two branches share.

{split_table}

::

{excerpt(blocks[(worst, 'ss', 'setup')], ws)}

Branches
--------

The distance runs from the placed origin of the launching ``dec_last`` register to the middle of
the tile's ``dec_state`` pins (Manhattan, from {args.def_path} and the tile's abstract). The
spine cells are those of the setup path at SS between the register and the tile's input buffer,
and their delay includes the wires.

{branch_table}

{worst} is the worst tile. Its copy ``{branch[worst]['copy']}`` stands {branch[worst]['distance']:.1f} um
from its ``dec_state`` pins, {rank} of the twelve branches, and the path crosses the spine
through {len(ws['spine_cells'])} cells ({cells}), which take {ws['spine']:.1f} ps from the register
output to the tile's input buffer against a median of {statistics.median(spines):.1f} ps. The branch
starts at {ws['driver'][0].split('_ASAP7')[0]}, which drives {ws['driver'][1]} loads with a slew of
{ws['driver'][2]:.1f} ps. {longest_sentence}The tile's own logic takes {ws['tile_logic']:.1f} ps and varies
by {max(tile_logic) - min(tile_logic):.1f} ps over the twelve tiles, so the spine sets the order.

The clock reaches every tile's capture register {min(early):.1f} to {max(early):.1f} ps before it
reaches the ``dec_last`` copies, and every branch pays that. The best tile, {best}, has
{bs['spine']:.1f} ps of spine on a branch of {branch[best]['distance']:.1f} um and {bs['slack']:+.1f} ps
of slack.
"""
    if args.include:
        if not (pathlib.Path(args.out).parent / args.include).is_file():
            raise ValueError(f"no {args.include} beside {args.out}")
        text += f"\n.. include:: {args.include}\n"
    with open(args.out, "w") as handle:
        handle.write(reflow(text))
    print(f"{args.out}: worst setup {ws['slack']:+.1f} ps ({worst}), worst hold {hold_slack:+.1f} ps "
          f"({worst_hold[0]} {worst_hold[1]}), one session against two: {max(differences):.2f} ps")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, StopIteration, ValueError, OSError) as error:
        sys.stderr.write(f"loop_report: {error!r}\n")
        sys.exit(1)
