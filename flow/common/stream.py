# GDS of a routed level: its DEF with the kit's cell layouts, cells kept as instances

import os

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

# A hard macro that comes without a layout (the kit's SRAM) keeps the pins of its LEF abstract,
# on the pin and the drawn datatypes, so that the wires of the level end on metal.
abstract_options = technology.load_layout_options
abstract_options.lefdef_config.lef_files = [os.path.abspath(settings["TECH_LEF"])]
for path in settings.get("MACRO_LEFS", "").split():
    abstract = pya.Layout()
    abstract.read(path, abstract_options)
    for source in abstract.each_cell():
        target = layout.cell(source.name)
        if target is None or not target.bbox().empty():
            continue
        target.copy_shapes(source)
        for info in list(layout.layer_infos()):
            if info.datatype == 251:
                for shape in target.shapes(layout.layer(info)).each():
                    target.shapes(layout.layer(info.layer, 0)).insert(shape)
        print(f"{source.name}: LEF abstract, no layout of its own")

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
