#!/usr/bin/env python3
"""Checks of the views handed to chip integration against the databases they come from."""

import argparse
import collections
import hashlib
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def examples(items, count=3):
    items = sorted(items)
    if not items:
        return ""
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return " (" + ", ".join(str(item) for item in items[:count]) + more + ")"


# DEF and LEF readers, in database units of the DEF

def read_def(path, sections=("PINS",)):
    """Die box, tracks, pins and component masters of a DEF."""
    design = {"units": 1000, "die": None, "tracks": collections.defaultdict(list), "pins": {},
              "masters": collections.Counter()}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "TRACKS":
                design["tracks"][(words[1], words[-2])].append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] in ("PINS", "COMPONENTS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                design["masters"][words[2]] += 1
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "shapes": [], "use": None}
                    design["pins"][pin["name"]] = pin
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at:] if re.fullmatch(r"-?\d+", word)]
                    pin["shapes"].append((words[at + 1], tuple(numbers[:4])))
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        pin["place"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
    return design


def placed(rect, place):
    x, y, orient = place
    x0, y0, x1, y1 = rect
    corners = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "FN": (-x1, y0, -x0, y1),
               "FS": (x0, -y1, x1, -y0)}
    if orient not in corners:
        raise ValueError(f"pin orientation {orient}")
    a0, b0, a1, b1 = corners[orient]
    return (x + a0, y + b0, x + a1, y + b1)


def read_lef_macro(path, units):
    """Size, pins and obstructions of the one macro of a LEF, in the given units."""
    macro = {"size": None, "pins": collections.defaultdict(list), "obs": collections.defaultdict(list)}
    scale = lambda value: int(round(float(value) * units))
    where = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (scale(words[1]), scale(words[3]))
            elif words[0] == "PIN":
                where = ("pin", words[1])
            elif words[0] == "OBS":
                where = ("obs", None)
            elif words[0] == "END" and where and len(words) == 1 and where[0] == "obs":
                where = None
            elif words[0] == "END" and where and len(words) > 1 and words[1] == where[1]:
                where = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and where:
                rect = tuple(scale(value) for value in words[1:5])
                if where[0] == "pin":
                    macro["pins"][where[1]].append((layer, rect))
                else:
                    macro["obs"][layer].append(rect)
    return macro


def read_tech(path, units):
    """Width and spacing of each routing layer of a technology LEF, in order."""
    layers = collections.OrderedDict()
    name = None
    table = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if re.fullmatch(r"LAYER \S+", line.strip()):
                name = words[1]
                table = False
                layers[name] = {"routing": False}
            elif name and words[0] == "TYPE":
                layers[name]["routing"] = words[1] == "ROUTING"
            elif name and words[0] == "SPACINGTABLE":
                table = True
            elif name and table and words[0] == "WIDTH" and "spacing" not in layers[name]:
                # the least spacing of a table is that of its narrowest wires and shortest run
                layers[name]["spacing"] = int(round(float(words[2]) * units))
            elif name and words[0] in ("WIDTH", "SPACING") and words[0].lower() not in layers[name]:
                layers[name][words[0].lower()] = int(round(float(words[1]) * units))
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return [(layer, values) for layer, values in layers.items() if values["routing"]]


def region(rects):
    shapes = kdb.Region()
    for x0, y0, x1, y1 in rects:
        shapes.insert(kdb.Box(x0, y0, x1, y1))
    return shapes.merged()


# checks

def check_lef(args, result):
    design = read_def(args.def_path)
    units = design["units"]
    macro = read_lef_macro(args.lef, units)
    tech = read_tech(args.tech_lef, units)
    die = design["die"]

    result.item(macro["size"] == (die[2] - die[0], die[3] - die[1]) and die[:2] == (0, 0), "lef/size",
                f"LEF {macro['size']}, DEF die {die} (units of 1/{units} um)")

    # pins: names, layers and shapes
    def_pins = {}
    for name, pin in design["pins"].items():
        if "place" not in pin:
            continue
        def_pins[name] = sorted((layer, placed(rect, pin["place"])) for layer, rect in pin["shapes"])
    lef_pins = {name: sorted(shapes) for name, shapes in macro["pins"].items()}
    missing = set(def_pins) - set(lef_pins)
    extra = set(lef_pins) - set(def_pins)
    moved = [name for name in set(def_pins) & set(lef_pins) if def_pins[name] != lef_pins[name]]
    layers = collections.Counter(layer for shapes in lef_pins.values() for layer, _ in shapes)
    result.item(def_pins and not missing and not extra and not moved, "lef/pins",
                f"{len(lef_pins)} pins in the LEF against {len(def_pins)} in the DEF, shapes by layer "
                f"{dict(sorted(layers.items()))}; {len(missing)} missing{examples(missing)}, {len(extra)} "
                f"extra{examples(extra)}, {len(moved)} with other layers or places{examples(moved)}")

    # openings allowed on each layer: around every pin, and the reserved tracks
    width = dict((layer, values.get("width", 0)) for layer, values in tech)
    spacing = dict((layer, values.get("spacing", 0)) for layer, values in tech)
    allowed = collections.defaultdict(list)
    pin_shapes = collections.defaultdict(list)
    for shapes in lef_pins.values():
        for layer, (x0, y0, x1, y1) in shapes:
            gap = spacing[layer]
            hole = [x0 - gap, y0 - gap, x1 + gap, y1 + gap]
            hole = [die[0] if x0 == die[0] else hole[0], die[1] if y0 == die[1] else hole[1],
                    die[2] if x1 == die[2] else hole[2], die[3] if y1 == die[3] else hole[3]]
            allowed[layer].append(tuple(hole))
            pin_shapes[layer].append((x0, y0, x1, y1))
    grids = design["tracks"].get(("X", args.reserved_layer), [])
    if not grids:
        result.item(False, "lef/reserved_tracks", f"no X tracks of {args.reserved_layer} in the DEF")
        return
    start, count, step = grids[0]
    half_wire = width[args.reserved_layer] // 2
    half_open = half_wire + spacing[args.reserved_layer]
    reserved = [start + index * step for index in range(count) if index % args.reserved_step == 0]
    wires = region([(x - half_wire, die[1], x + half_wire, die[3]) for x in reserved])
    clear = region([(x - half_open, die[1], x + half_open, die[3]) for x in reserved])
    allowed[args.reserved_layer].extend((x - half_open, die[1], x + half_open, die[3]) for x in reserved)

    obs = {layer: region(rects) for layer, rects in macro["obs"].items()}
    reserved_obs = obs.get(args.reserved_layer, kdb.Region()) & clear
    hit = {round(shape.bbox().center().x / units, 3) for shape in reserved_obs.each()}
    result.item(reserved_obs.is_empty() and len(reserved) > 0, "lef/reserved_tracks",
                f"{len(reserved)} of {count} {args.reserved_layer} tracks reserved (one in "
                f"{args.reserved_step} from x = {start / units:.3f} um); {len(hit)} with an obstruction "
                f"within a spacing of the wire{examples(hit)}")

    # blockage: every layer up to the top one is covered except the allowed openings
    outline = region([die])
    names = [layer for layer, _ in tech]
    for layer in names[:names.index(args.top_layer) + 1]:
        covered = obs.get(layer, kdb.Region())
        free = outline - covered
        stray = free - region(allowed[layer])
        over_pins = covered & region(pin_shapes[layer])
        area = free.area() / units ** 2
        blocked = stray.is_empty() and over_pins.is_empty() and not covered.is_empty()
        if layer == args.reserved_layer:
            blocked = blocked and (wires & covered).is_empty()
        result.item(blocked, f"lef/blockage_{layer}",
                    f"{covered.area() / units ** 2:.1f} um2 blocked, {area:.3f} um2 open, of it "
                    f"{stray.area() / units ** 2:.3f} um2 outside pin access"
                    f"{' and the reserved tracks' if layer == args.reserved_layer else ''}, "
                    f"{over_pins.area() / units ** 2:.3f} um2 over pins")


def check_gds(args, result):
    design = read_def(args.def_path)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result.item(tops == [args.top], "gds/top", f"top cells {tops}")
    top = layout.cell(args.top)
    if top is None:
        return
    scale = layout.dbu * design["units"]
    box = top.bbox()
    outline = tuple(int(round(value * scale)) for value in (box.left, box.bottom, box.right, box.top))
    result.item(outline == design["die"], "gds/outline", f"{outline} against the DEF die {design['die']}")

    counts = collections.Counter(layout.cell(inst.cell_index).name for inst in top.each_inst())
    differ = {master: (count, counts.get(master, 0)) for master, count in design["masters"].items()
              if counts.get(master, 0) != count}
    result.item(not differ, "gds/instances",
                f"{sum(design['masters'].values())} components of {len(design['masters'])} masters in "
                f"the DEF, {len(differ)} masters with another count in the GDS{examples(differ)}")

    for name in args.macro:
        cell = layout.cell(name)
        if cell is None:
            result.item(False, f"gds/{name}", "no such cell")
            continue
        layers = collections.Counter()
        for index in layout.layer_indexes():
            shapes = cell.begin_shapes_rec(index)
            count = 0
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                info = layout.get_info(index)
                layers[f"{info.layer}/{info.datatype}"] = count
        size = (cell.bbox().width() * layout.dbu, cell.bbox().height() * layout.dbu)
        result.item(bool(layers), f"gds/{name}",
                    f"{counts.get(name, 0)} instances, {size[0]:.3f} x {size[1]:.3f} um, shapes by "
                    f"layer {dict(sorted(layers.items()))}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def check_copies(args, result):
    for pair in args.pair:
        copy, source = pair.split("=", 1)
        same = sha256(copy) == sha256(source)
        result.item(same, "copy", f"{copy} {'equals' if same else 'differs from'} {source}")


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[(row["port"], row["check"])] = row
    if not rows:
        raise ValueError(f"{path} has no rows")
    return rows


def check_timing(args, result):
    flat = read_table(args.flat)
    model = read_table(args.model)
    for key in sorted(flat):
        if key not in model:
            result.item(False, f"lib/{args.corner}", f"{key[0]} {key[1]}: no path through the model")
            continue
        difference = float(model[key]["slack_ps"]) - float(flat[key]["slack_ps"])
        result.item(abs(difference) <= args.tolerance, f"lib/{args.corner}",
                    f"{key[0]} {key[1]} ({flat[key]['register']}): flat {float(flat[key]['slack_ps']):+.2f} ps, "
                    f"model {float(model[key]['slack_ps']):+.2f} ps, difference {difference:+.2f} ps")


# wrapper and bad copies for the self-tests

def write_wrapper(args, result):
    ports = []
    declarations = []
    inside = False
    with open(args.netlist) as handle:
        for line in handle:
            if re.match(rf"module {re.escape(args.top)}\s*\(", line):
                inside = True
            elif inside:
                found = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
                if found:
                    declarations.append(line.strip())
                    ports.append(found.group(3))
                if line.startswith("endmodule"):
                    break
    result.item(bool(ports), "wrapper", f"{len(ports)} ports of {args.top}")
    with open(args.out, "w") as out:
        out.write(f"module {args.top}_model_check ({', '.join(ports)});\n")
        out.write("".join(f"  {declaration}\n" for declaration in declarations))
        out.write(f"  {args.top} u_macro ({', '.join(f'.{port}({port})' for port in ports)});\n")
        out.write("endmodule\n")


def break_lef(args, result):
    """Moves one pin by two tracks and lays an obstruction across the first reserved track."""
    text = open(args.lef).read()
    pattern = re.compile(rf"(PIN {re.escape(args.pin)}\n.*?RECT\s+)([\d.]+) (\S+) ([\d.]+)", re.S)
    moved = pattern.sub(lambda m: f"{m.group(1)}{float(m.group(2)) + args.shift:.3f} {m.group(3)} "
                                  f"{float(m.group(4)) + args.shift:.3f}", text, count=1)
    obs = moved.find("\n  OBS\n")
    blocked = moved[:obs] + re.sub(rf"(?m)^(    LAYER {args.reserved_layer}\b[^\n]*\n)",
                                   rf"\g<1>     RECT {args.obs} ;\n", moved[obs:], count=1)
    result.item(moved != text and blocked != moved, "break_lef",
                f"{args.pin} moved by {args.shift} um, obstruction {args.obs} on {args.reserved_layer}")
    open(args.out, "w").write(blocked)


def break_lib(args, result):
    """Adds a delay to every table of one pin of a Liberty model."""
    text = open(args.lib).read()
    start = text.find(f'pin("{args.pin}")')
    end = text.find("\n    pin(", start + 1)
    if start < 0:
        result.item(False, "break_lib", f"no pin {args.pin}")
        return
    end = len(text) if end < 0 else end
    number = re.compile(r"-?\d+\.?\d*")
    changed = re.sub(r"values\(([^;]*)\);",
                     lambda m: "values(" + number.sub(lambda n: f"{float(n.group()) + args.add:.2f}", m.group(1))
                     + ");", text[start:end])
    result.item(changed != text[start:end], "break_lib", f"{args.add} ps added to the tables of {args.pin}")
    open(args.out, "w").write(text[:start] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract against the final DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_path", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--reserved-layer", required=True)
    lef.add_argument("--reserved-step", type=int, required=True)
    lef.add_argument("--top-layer", required=True, help="highest layer that must be blocked")

    gds = commands.add_parser("gds", help="merged GDS against the final DEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_path", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--macro", nargs="*", default=[], help="macro cells to describe")

    copies = commands.add_parser("copies", help="copies against their sources")
    copies.add_argument("pair", nargs="+", help="COPY=SOURCE")

    timing = commands.add_parser("timing", help="model port timing against flat timing")
    timing.add_argument("--flat", required=True)
    timing.add_argument("--model", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--tolerance", type=float, required=True, help="ps")

    wrapper = commands.add_parser("wrapper", help="netlist that holds the model once")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)

    bad_lef = commands.add_parser("break-lef", help="bad copy of an abstract")
    bad_lef.add_argument("--lef", required=True)
    bad_lef.add_argument("--out", required=True)
    bad_lef.add_argument("--pin", required=True)
    bad_lef.add_argument("--shift", type=float, required=True, help="um")
    bad_lef.add_argument("--reserved-layer", required=True)
    bad_lef.add_argument("--obs", required=True, help="rectangle in um, 'x0 y0 x1 y1'")

    bad_lib = commands.add_parser("break-lib", help="bad copy of a timing model")
    bad_lib.add_argument("--lib", required=True)
    bad_lib.add_argument("--out", required=True)
    bad_lib.add_argument("--pin", required=True)
    bad_lib.add_argument("--add", type=float, required=True, help="ps")

    args = parser.parse_args()
    result = Result()
    handlers = {"lef": check_lef, "gds": check_gds, "copies": check_copies, "timing": check_timing,
                "wrapper": write_wrapper, "break-lef": break_lef, "break-lib": break_lib}
    try:
        handlers[args.command](args, result)
    except Exception as error:
        result.item(False, args.command, f"could not run: {error!r}")
    return result.finish()


if __name__ == "__main__":
    sys.exit(main())
