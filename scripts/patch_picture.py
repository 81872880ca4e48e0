# Close-up of an ECO patch in a routed DEF: cells, the patch's cells and the
# wires of the nets it touched
#
#   klayout -zz -rd def=LAYOUT.def -rd png=PICTURE.png -rd platform=PLATFORM_DIR \
#       -rd cells=NAME,NAME -rd nets=NAME,NAME [-rd margin=6] -r scripts/patch_picture.py

import os
import sys

import pya


def fail(message):
    print("picture: FAIL " + message)
    sys.exit(1)


for name in ("def", "png", "platform", "cells", "nets"):
    if name not in globals():
        fail("no -rd " + name)

def_file = globals()["def"]
png_file = globals()["png"]
patch_cells = set(globals()["cells"].split(","))
patch_nets = set(globals()["nets"].split(","))
margin = float(globals().get("margin", "6"))
lef_dir = os.path.join(globals()["platform"], "lef")
if not os.path.isfile(def_file):
    fail("no DEF " + def_file)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_64x256.lef",
)]
config.produce_net_names = True
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


cells = pya.Region()
patch = pya.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA"):
        continue
    name = str(instance.property(config.instance_property_name))
    if name in patch_cells:
        patch.insert(instance.bbox())
    elif not master.startswith(("FILLER", "TAPCELL")):
        cells.insert(instance.bbox())
if patch.count() != len(patch_cells):
    fail("found %d of the %d patch cells" % (patch.count(), len(patch_cells)))
# The window is a square around the patch's cells with a margin
span = patch.bbox()
centre = span.center()
half = max(span.width(), span.height()) * dbu / 2 + margin
window = pya.Box(centre, centre).enlarged(microns(half), microns(half))
cells = cells & pya.Region(window)

# Wires of the touched nets, by layer, and every other signal wire in grey
layer_colours = [("M1", 0x7f7f7f), ("M2", 0x2b8c2b), ("M3", 0xd62020), ("M4", 0x1f5fd0),
                 ("M5", 0xc07800), ("M6", 0x8a2be2), ("M7", 0x008b8b)]
touched = {}
others = pya.Region()
found_nets = set()
for layer_name, _ in layer_colours:
    index = layout.find_layer(pya.LayerInfo(layer_name))
    touched[layer_name] = pya.Region()
    if index is None:
        continue
    for shape in top.shapes(index).each_overlapping(window):
        net = shape.property(config.net_property_name)
        if net in patch_nets:
            touched[layer_name].insert(shape.polygon)
            found_nets.add(net)
        elif net not in ("VDD", "VSS"):
            others.insert(shape.polygon)
others = others & pya.Region(window)

# On a wide window the other wires would hide the patch, so they are left
# out, and the patch's cells and wires are drawn larger.
if half > 15:
    others = pya.Region()
    patch = patch.sized(microns(0.8))
    for layer_name in touched:
        touched[layer_name] = touched[layer_name].sized(microns(0.15))

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
kinds = [("window", pya.Region(window), 0xffffff, 0x404040, 1),
         ("cells", cells, 0xdde5ee, 0xaebdd0, 0),
         ("others", others, 0xd0d0d0, 0xd0d0d0, 0),
         ("patch", patch, 0xf1c232, 0x7a5a1e, 0)]
for layer_name, colour in layer_colours:
    kinds.append((layer_name, touched[layer_name], colour, colour, 0))
layers = {}
for number, (name, region, _, _, _) in enumerate(kinds, 1):
    layers[name] = picture.layer(number, 0)
    canvas.shapes(layers[name]).insert(region)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, _, fill, frame, dither in kinds:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(layers[name]).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_box(pya.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
view.save_image(png_file, 640, 640)
print("picture: %s, %.1f um around the patch at (%.3f, %.3f) um, %d of %d nets drawn"
      % (png_file, 2 * half, centre.x * dbu, centre.y * dbu, len(found_nets), len(patch_nets)))
