# Layout picture for the README, from a routed DEF
#
#   klayout -zz -rd def=LAYOUT.def -rd png=PICTURE.png -rd platform=PLATFORM_DIR \
#       -r scripts/layout_picture.py

import os
import sys

import pya


def fail(message):
    print("picture: FAIL " + message)
    sys.exit(1)


for name in ("def", "png", "platform"):
    if name not in globals():
        fail("no -rd " + name)

def_file = globals()["def"]
png_file = globals()["png"]
lef_dir = os.path.join(globals()["platform"], "lef")
if not os.path.isfile(def_file):
    fail("no DEF " + def_file)

# Clock nets
# The DEF reader keeps net names but not their use, so USE CLOCK is taken
# from the NETS section here.
clock_nets = set()
with open(def_file) as stream:
    in_nets = False
    net = None
    for line in stream:
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1].replace("\\", "")
        if net is not None and "+ USE CLOCK" in line:
            clock_nets.add(net)
        if net is not None and ("+ ROUTED" in line or line.rstrip().endswith(";")):
            net = None
if not clock_nets:
    fail("no net with USE CLOCK in " + def_file)

# Layout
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
if len(layout.top_cells()) != 1:
    fail("the DEF gave %d top cells" % len(layout.top_cells()))
top = layout.top_cell()
die = top.bbox()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


# Instances by kind
macros = pya.Region()
logic = pya.Region()
registers = pya.Region()
clock_cells = []
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("VIA", "FILLER", "TAPCELL", "DECAP")):
        continue
    box = instance.bbox()
    name = str(instance.property(config.instance_property_name))
    if box.height() > microns(2.0):
        macros.insert(box)
    elif master.startswith(("ICG", "CKINV")) or "clkbuf" in name or name.startswith(("core_clk_", "fill_clk_")):
        clock_cells.append(box)
    elif master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        registers.insert(box)
    else:
        logic.insert(box)
if macros.is_empty() or logic.is_empty():
    fail("no macro or no logic cell in " + def_file)


drawn_nets = set()


def wires(layer_name, nets):
    region = pya.Region()
    index = layout.find_layer(pya.LayerInfo(layer_name))
    if index is not None:
        for shape in top.shapes(index).each():
            net = shape.property(config.net_property_name)
            if net in nets:
                region.insert(shape.polygon)
                drawn_nets.add(net)
    return region


clock_m6 = wires("M6", clock_nets)
clock_m7 = wires("M7", clock_nets)
clock_wired = len(drawn_nets)
power = wires("M8", {"VDD", "VSS"}) + wires("M9", {"VDD", "VSS"})
if clock_m6.is_empty() or clock_m7.is_empty():
    fail("no clock wire on M6 or on M7")

# Picture
# Wires are widened and cells are closed into areas so that they still
# show at about 4.7 px per micron.
closing = microns(0.6)
cell_area = (logic + registers).sized(closing).sized(-closing) - macros
register_area = registers.sized(microns(0.1)).sized(microns(-0.1))
clock_marks = pya.Region([pya.Box(box.center(), box.center()).enlarged(microns(0.5))
                          for box in clock_cells])
widening = microns(0.2)

# Drawn in this order, each over the last
kinds = [
    ("die", pya.Region(die), 0xffffff, 0x404040, 1, None),
    ("cells", cell_area, 0xdde5ee, 0xdde5ee, 0, "standard cells"),
    ("registers", register_area, 0xaebdd0, 0xaebdd0, 0, "registers"),
    ("macros", macros, 0xf1e3c2, 0x7a5a1e, 0, "SRAM macros"),
    ("power", power, 0xc0c0c0, 0xc0c0c0, 2, "M8/M9 power"),
    ("clock_cells", clock_marks, 0x202020, 0x202020, 0, "clock tree cells"),
    ("clock_m6", clock_m6.sized(widening), 0xd62020, 0xd62020, 0, "M6 clock wire"),
    ("clock_m7", clock_m7.sized(widening), 0x1f5fd0, 0x1f5fd0, 0, "M7 clock wire"),
    ("scale", pya.Region(), 0x202020, 0x202020, 0, None),
    ("text", pya.Region(), 0xffffff, 0xffffff, 1, None),
]

picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
layers = {}
for number, (name, region, _, _, _, _) in enumerate(kinds, 1):
    layers[name] = picture.layer(number, 0)
    canvas.shapes(layers[name]).insert(region)

# Legend under the die, and a scale bar
text_height = 2.6


def write(text, x, y):
    label = pya.Text(text, pya.Trans(microns(x), microns(y)))
    label.size = microns(text_height)
    canvas.shapes(layers["text"]).insert(label)


entries = [kind for kind in kinds if kind[5] is not None]
column_width = die.width() * dbu / 4
for number, (name, _, _, _, _, label) in enumerate(entries):
    x = 1.0 + (number % 4) * column_width
    y = -6.0 - (number // 4) * 5.0
    swatch = pya.Box(microns(x), microns(y), microns(x + 5.0), microns(y + text_height))
    canvas.shapes(layers[name]).insert(swatch)
    write(label, x + 6.5, y)

scale = 20.0
x = die.width() * dbu - scale - 1.0
y = -11.0
canvas.shapes(layers["scale"]).insert(pya.Box(microns(x), microns(y), microns(x + scale), microns(y + 0.6)))
write("%g um" % scale, x + scale / 2 - 3.5, y + 1.2)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
# Labels take this colour, and their layer is drawn in white to hide the
# mark that the viewer puts at each label's origin.
view.set_config("text-color", "#202020")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, _, fill, frame, dither, _ in kinds:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % picture.get_info(layers[name]).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    # A patterned layer lets the layers under it show through.
    node.transparent = dither not in (0, 1)
    view.insert_layer(view.end_layers(), node)

area = canvas.dbbox().enlarged(1.0, 1.0)
width = 900
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(png_file, width, height, 0, 2, 0, area, False)
print("picture: %s, %d x %d px, %d macros, %d of %d clock nets wired on M6 or M7"
      % (png_file, width, height, macros.count(), clock_wired, len(clock_nets)))
