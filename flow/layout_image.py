# Layout picture from a DEF, rendered by KLayout without a display.
# Run as: klayout -zz -r flow/layout_image.py -rd def_file=FILE -rd png=FILE -rd lefs="A B"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
# Every macro takes its size from the LEF, since no GDS is read.
options.lefdef_config.macro_resolution_mode = 1
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# The picture is a flat layout of its own: a box for each SRAM, tap or fill
# and other cell, and the top level's met4 and met5 shapes.
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("urm")
layers = {}
colours = {
    "taps": 0xd9ead3,
    "cells": 0x6aa84f,
    "srams": 0x5b5f86,
    "met4": 0x3c78d8,
    "met5": 0xcc4125,
}
for number, kind in enumerate(colours):
    layers[kind] = picture.layer(number + 1, 0)

regions = {kind: pya.Region() for kind in ("taps", "cells", "srams")}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    filler = any(part in name for part in ("tapvpwrvgnd", "__fill_", "__decap_"))
    kind = "srams" if name.startswith("sky130_sram") else "taps" if filler else "cells"
    regions[kind].insert(instance.bbox())
for kind, region in regions.items():
    canvas.shapes(layers[kind]).insert(region.merged())
for kind in ("met4", "met5"):
    index = design.find_layer(pya.LayerInfo(kind))
    if index is not None:
        canvas.shapes(layers[kind]).insert(top.shapes(index))
canvas.shapes(picture.layer(99, 0)).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = pya.LayerPropertiesNode()
outline.source = "99/0"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1240)
