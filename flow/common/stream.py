# GDS of a routed level: its DEF with the kit's cell layouts, cells kept as instances

import os
import re

import pya


# KLayout ends a script quietly and with status 0 on sys.exit, so failures are raised.
class StreamError(Exception):
    pass


settings = os.environ
design = settings["DESIGN_NAME"]

# The technology's LEF reader settings give the layer map. Its LEF paths count from the DEF's
# folder, so the LEF files are named here in full, or the vias would be lost with a warning.
technology = pya.Technology()
technology.load(settings["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in [settings["TECH_LEF"]]
                                   + settings["SC_LEF"].split() + settings.get("MACRO_LEFS", "").split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["INPUT_DEF"], options)
top = layout.cell(design)
if top is None:
    raise StreamError(f"{settings['INPUT_DEF']} has no design {design}")

# cell layouts from the kit
for path in settings["GDS_FILES"].split():
    layout.read(path)

# Layouts of hard macros, each a GDS whose top cell has the macro's name. They replace the LEF
# abstract that the DEF brought in, and their copies of the kit's cells replace the kit's own.
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in settings.get("MACRO_GDS", "").split():
    layout.read(path, macro_options)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# routing layers: (horizontal, pitch, end-to-end spacing) from the technology LEF
end_rules = {}
for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", open(settings["TECH_LEF"]).read(), re.M | re.S):
    found = [re.search(pattern, body) for pattern in (r"DIRECTION (\w+)", r"PITCH ([\d.]+)", r"ENDTOEND ([\d.]+)")]
    if all(found):
        end_rules[name] = (found[0].group(1) == "HORIZONTAL", float(found[1].group(1)), float(found[2].group(1)))


def supply_pins(path):
    text = open(path).read()
    return {name for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S)
            if re.search(r"USE (POWER|GROUND)", body)}


# The kit's abstracts run their supply straps to 24 nm from the signal pins on the same edge,
# which is no fault for the router, since it never routes inside a macro, but is one for the deck
# once both are drawn. Each end of a supply shape is therefore cut back to the layer's end-to-end
# spacing from any signal pin within two pitches across, the reach of the deck's tip-to-tip rule.
# The abstract is read with pin names as properties, which are dropped here.
def clear_supply_ends(cell, supplies):
    layout, cut = cell.layout(), 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        horizontal, pitch, spacing = end_rules.get(info.name.removesuffix(".PIN"), (True, 0.0, 0.0))
        pitch, spacing = (round(value / layout.dbu) for value in (pitch, spacing))

        def spans(box):
            along, across = (box.left, box.right), (box.bottom, box.top)
            return (along, across) if horizontal else (across, along)

        shapes = cell.shapes(index)
        pins = [(shape.box if shape.is_box() else shape.polygon, shape.property("pin") in supplies)
                for shape in shapes.each()]
        signals = [spans(box) for box, supply in pins if not supply and isinstance(box, pya.Box)]
        shapes.clear()
        for box, supply in pins:
            if supply and isinstance(box, pya.Box):
                (low, high), (side_low, side_high) = spans(box)
                for (pin_low, pin_high), (pin_side_low, pin_side_high) in signals:
                    if pin_side_low - side_high >= 2 * pitch or side_low - pin_side_high >= 2 * pitch:
                        continue
                    if 0 <= low - pin_high < spacing:
                        low = pin_high + spacing
                    elif 0 <= pin_low - high < spacing:
                        high = pin_low - spacing
                if (low, high) != spans(box)[0]:
                    if low >= high:
                        raise StreamError(f"{cell.name}: a supply shape on {info.name} lies between signal pins")
                    box = pya.Box(low, side_low, high, side_high) if horizontal else pya.Box(side_low, low, side_high, high)
                    cut += 1
            shapes.insert(box)
    return cut


# A hard macro that comes without a layout (the kit's SRAM) keeps the pins of its LEF abstract,
# on the pin and the drawn datatypes, so that the wires of the level end on metal.
abstract_options = technology.load_layout_options
abstract_options.lefdef_config.lef_files = [os.path.abspath(settings["TECH_LEF"])]
abstract_options.lefdef_config.produce_pin_props = True
abstract_options.lefdef_config.pin_property_name = "pin"
for path in settings.get("MACRO_LEFS", "").split():
    abstract = pya.Layout()
    abstract.read(path, abstract_options)
    for source in abstract.each_cell():
        target = layout.cell(source.name)
        if target is None or not target.bbox().empty():
            continue
        cut = clear_supply_ends(source, supply_pins(path))
        target.copy_shapes(source)
        for info in list(layout.layer_infos()):
            if info.datatype == 251:
                for shape in target.shapes(layout.layer(info)).each():
                    target.shapes(layout.layer(info.layer, 0)).insert(shape)
        print(f"{source.name}: LEF abstract, no layout of its own, {cut} supply shapes cut back from its signal pins")

empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).bbox().empty()})
if empty:
    raise StreamError(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# Pins are streamed on the pin datatype alone. They are copied to the drawn datatype, so that a
# wire of the level above that ends on a pin reaches the metal below it.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype == 251 and info.layer >= 19:
        drawn = layout.layer(info.layer, 0)
        pins = top.shapes(layout.layer(info))
        for shape in pins.each():
            if not shape.is_text():
                top.shapes(drawn).insert(shape)
                copied += 1

# every via layer that the level routes on must have come through
routed = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
missing = [name for name, number in routed.items()
           if top.begin_shapes_rec(layout.layer(number, 0)).at_end()]
if missing:
    raise StreamError(f"no vias on {' '.join(missing)} in {design}")

# no time stamp, so that the same layout streams to the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(settings["OUTPUT_GDS"], save)
cells = sum(1 for _ in top.each_inst())
print(f"{settings['OUTPUT_GDS']}: {cells} instances of {len(list(top.each_child_cell()))} cells, "
      f"{copied} pin shapes copied to the drawn datatype")
