#!/usr/bin/env python3
"""Nets that cross each vertical cut through the spine of a routed top on its horizontal layers."""
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for layer_start, count, step, layer in re.findall(
            r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks.setdefault(layer, []).extend(
            int(layer_start) + i * int(step) for i in range(int(count)))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("FAIL no COMPONENTS section")
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1)):
        components[name] = (master, int(x), int(y), orient)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("FAIL no NETS section")
    return units, tracks, components, nets.group(1)


def segments(net_text):
    """Horizontal wire segments (layer, y, x_low, x_high) of one net's routing."""
    result = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if last is None and (x == "*" or y == "*"):
                raise ValueError("path starts with a star: " + path[:80])
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            points.append((px, py))
            last = (px, py)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and x0 != x1:
                result.append((layer, y0, min(x0, x1), max(x0, x1)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tile_lef")
    parser.add_argument("--tile", default="nneq_tile")
    parser.add_argument("--layers", default="M2 M4 M6")
    parser.add_argument("--step", type=float, default=5.4, help="cut spacing along the spine, um")
    args = parser.parse_args()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(args.tile_lef).read())
    if not size:
        sys.exit(f"FAIL no SIZE in {args.tile_lef}")
    tile_width, tile_height = float(size.group(1)), float(size.group(2))
    units, tracks, components, nets = read_def(args.def_file)
    tiles = [c for c in components.values() if c[0] == args.tile]
    if len(tiles) != 12:
        sys.exit(f"FAIL {len(tiles)} tiles found")

    # the spine lies between the south row's top edge and the north row's bottom edge
    south_y = min(t[2] for t in tiles)
    spine_low = south_y + round(tile_height * units)
    spine_high = min(t[2] for t in tiles if t[2] > south_y)
    x_low = min(t[1] for t in tiles)
    x_high = max(t[1] for t in tiles) + round(tile_width * units)
    layers = args.layers.split()
    per_layer = {layer: [] for layer in layers}
    for net_name, body in re.findall(r"- (\S+)(.*?);\n", nets, re.S):
        try:
            for layer, y, low, high in segments(body):
                if layer in per_layer and spine_low <= y <= spine_high:
                    per_layer[layer].append((net_name, low, high))
        except ValueError as error:
            sys.exit(f"FAIL {net_name}: {error}")
    if not any(per_layer.values()):
        sys.exit("FAIL no routed wire in the spine")
    free = {layer: sum(1 for y in tracks.get(layer, []) if spine_low < y < spine_high) for layer in layers}
    capacity = sum(free.values())
    print(f"spine y {spine_low / units:.3f} to {spine_high / units:.3f} um, tracks: " +
          ", ".join(f"{layer} {free[layer]}" for layer in layers))

    # distinct nets with a wire across each cut
    worst = (0, 0)
    cut = x_low + round(args.step * units)
    while cut < x_high:
        counts = {layer: len({name for name, low, high in per_layer[layer] if low < cut < high})
                  for layer in layers}
        total = sum(counts.values())
        print(f"x {cut / units:8.3f}  " + "  ".join(f"{layer} {counts[layer]:3d}" for layer in layers) +
              f"  total {total:3d} of {capacity}  {100.0 * total / capacity:5.1f}%")
        worst = max(worst, (total, cut))
        cut += round(args.step * units)
    print(f"worst cut x {worst[1] / units:.3f} um: {worst[0]} nets, {100.0 * worst[0] / capacity:.1f}% of the tracks")


main()
