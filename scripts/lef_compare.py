#!/usr/bin/env python3
"""Compares the outline and pins of one macro in two abstract views (LEF).

A drop-in grade must keep its predecessor's outline and every pin: each pin's name, direction,
use, and the layer and rectangle of every port shape. The check prints a PASS or FAIL line for
each item and exits 1 on any difference, on a file without the macro, and on a line of a macro's
header or pin that it does not read. The reference can also be a pin table that --write-table
made from a LEF, one line per item.
"""

import argparse
import hashlib
import shlex
import sys


class Result:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def read_macro(path, name):
    """Size, origin, class and pins {name: (direction, use, sorted shapes)} of one macro."""
    lines = [line.strip() for line in open(path)]
    start = next((i for i, line in enumerate(lines) if line == f"MACRO {name}"), None)
    if start is None:
        raise ValueError(f"{path} has no MACRO {name}")
    macro = {"size": None, "origin": "0 0", "class": None, "pins": {}}
    index = start + 1
    while index < len(lines):
        line = lines[index]
        if line == f"END {name}":
            break
        words = line.rstrip(" ;").split()
        if not words:
            pass
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = " ".join(words[1:])
        elif words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] in ("FOREIGN", "SYMMETRY", "SITE"):
            pass
        elif words[0] == "PIN":
            pin = words[1]
            direction = use = None
            shapes = []
            layer = None
            index += 1
            while lines[index] != f"END {pin}":
                words = lines[index].rstrip(" ;").split()
                if not words or words[0] in ("PORT", "END"):
                    pass
                elif words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "USE":
                    use = words[1]
                elif words[0] == "SHAPE":
                    pass
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        raise ValueError(f"{path}:{index + 1}: a RECT of pin {pin} before any LAYER")
                    box = tuple(round(float(value), 4) for value in words[1:5])
                    shapes.append((layer,) + box)
                else:
                    raise ValueError(f"{path}:{index + 1}: unread line in pin {pin}: {lines[index]}")
                index += 1
            macro["pins"][pin] = (direction, use, sorted(shapes))
        elif words[0] == "OBS":
            while lines[index] != "END":
                index += 1
        else:
            raise ValueError(f"{path}:{index + 1}: unread line in macro {name}: {line}")
        index += 1
    else:
        raise ValueError(f"{path}: MACRO {name} has no END")
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: MACRO {name} has no SIZE or no pins")
    return macro


# pin table

def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def table_lines(macro, name):
    lines = [f"macro {name}", f"size {macro['size'][0]!r} {macro['size'][1]!r}", f"origin {macro['origin']}",
             f"class {macro['class']}"]
    for pin, (direction, use, shapes) in sorted(macro["pins"].items()):
        if not shapes:
            lines.append(f"pin {pin} {direction} {use} -")
        for layer, *box in shapes:
            lines.append(f"pin {pin} {direction} {use} {layer} " + " ".join(number(value) for value in box))
    return lines


def read_table(path, name):
    """The macro of a pin table, as read_macro gives it from a LEF."""
    macro = {"size": None, "origin": None, "class": None, "pins": {}}
    found = None
    for index, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro" and len(words) == 2:
            found = words[1]
        elif words[0] == "size" and len(words) == 3:
            macro["size"] = (float(words[1]), float(words[2]))
        elif words[0] == "origin" and len(words) > 1:
            macro["origin"] = " ".join(words[1:])
        elif words[0] == "class" and len(words) > 1:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "pin" and len(words) in (5, 9):
            pin, direction, use = words[1:4]
            direction, use = (None if value == "None" else value for value in (direction, use))
            entry = macro["pins"].setdefault(pin, (direction, use, []))
            if entry[:2] != (direction, use):
                raise ValueError(f"{path}:{index}: pin {pin} again with another direction or use")
            if len(words) == 9:
                entry[2].append((words[4],) + tuple(round(float(value), 4) for value in words[5:9]))
        else:
            raise ValueError(f"{path}:{index}: unread line: {line.strip()}")
    if found != name:
        raise ValueError(f"{path} is no pin table of macro {name}")
    if macro["size"] is None or macro["origin"] is None or macro["class"] is None or not macro["pins"]:
        raise ValueError(f"{path}: the table of {name} has no size, origin, class or pins")
    macro["pins"] = {pin: (direction, use, sorted(shapes)) for pin, (direction, use, shapes) in macro["pins"].items()}
    return macro


def write_table(args):
    macro = read_macro(args.lef, args.macro)
    with open(args.lef, "rb") as file:
        digest = hashlib.md5(file.read()).hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/lef_compare.py"] + sys.argv[1:])
    lines = [f"# Generated from {args.source} (MACRO {args.macro} of {args.lef}, md5 {digest}) by: {command}"]
    lines += table_lines(macro, args.macro)
    with open(args.write_table, "w") as out:
        out.write("\n".join(lines) + "\n")
    shapes = sum(len(pin[2]) for pin in macro["pins"].values())
    print(f"lef_compare: {args.write_table}: {len(macro['pins'])} pins, {shapes} port shapes of {args.lef}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--reference", help="abstract of the earlier release")
    reference.add_argument("--table", help="pin table of the earlier release's abstract")
    reference.add_argument("--write-table", metavar="TABLE", help="write the pin table of --lef and compare nothing")
    parser.add_argument("--lef", required=True, help="abstract to compare, or to write the table of")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--source", default="an abstract", help="what the LEF is, for the table's first line")
    args = parser.parse_args()
    result = Result()
    try:
        if args.write_table:
            return write_table(args)
        if args.table:
            reference = read_table(args.table, args.macro)
        else:
            reference = read_macro(args.reference, args.macro)
        candidate = read_macro(args.lef, args.macro)
    except (OSError, ValueError, IndexError) as error:
        result.item(False, "read", str(error))
        return 1

    result.item(reference["size"] == candidate["size"] and reference["origin"] == candidate["origin"],
                "outline", f"{candidate['size'][0]} x {candidate['size'][1]} um at {candidate['origin']}, "
                f"reference {reference['size'][0]} x {reference['size'][1]} um at {reference['origin']}")
    result.item(reference["class"] == candidate["class"], "class", f"{candidate['class']}, reference {reference['class']}")

    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    result.item(not missing and not extra, "pin_names",
                f"{len(candidate['pins'])} pins, reference {len(reference['pins'])}; "
                f"missing {missing[:5]}{'...' if len(missing) > 5 else ''}, "
                f"extra {extra[:5]}{'...' if len(extra) > 5 else ''}")

    differ = []
    for pin in sorted(set(reference["pins"]) & set(candidate["pins"])):
        if reference["pins"][pin] != candidate["pins"][pin]:
            differ.append(pin)
    shapes = sum(len(pin[2]) for pin in candidate["pins"].values())
    layers = sorted({shape[0] for pin in candidate["pins"].values() for shape in pin[2]})
    text = f"{shapes} port shapes on {' '.join(layers)}"
    if differ:
        pin = differ[0]
        text += (f"; {len(differ)} pins differ in direction, use, layer or shape, first {pin}: "
                 f"{candidate['pins'][pin]} against {reference['pins'][pin]}")
    result.item(not differ, "pin_shapes", text)
    print(f"lef_compare: {args.lef} against {args.table or args.reference}: {'FAIL' if result.failed else 'PASS'}")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
