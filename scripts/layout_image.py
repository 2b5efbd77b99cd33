import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
extra_lefs = [os.path.abspath(lef) for lef in sys.argv[4:]]
missing = [lef for lef in extra_lefs if not os.path.isfile(lef)]
if missing:
    sys.exit("error: no LEF at " + ", ".join(missing))

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
config.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.lef_files += extra_lefs
config.instance_property_name = "name"
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# one layer per unit
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("placement")
units = {}
for instance in top.each_inst():
    name = instance.property("name")
    if name is None or instance.bbox().empty():
        continue
    if instance.cell.name.startswith(("FILLER", "DECAP")):
        continue
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    if instance.cell.name == "rip_tile":
        unit = "tile"
    elif match:
        unit = match.group(1)
    elif re.match(r"(input|output)\d+", name):
        unit = "port buffers"
    elif instance.cell.name.startswith("TAPCELL"):
        unit = "taps"
    elif instance.cell.name.startswith("TIE"):
        unit = "ties"
    elif re.match(r"(clkbuf|clkload|delaybuf|clock_delay)", name):
        unit = "clock tree"
    elif name.startswith("hold"):
        unit = "hold buffers"
    else:
        unit = "other"
    if unit not in units:
        units[unit] = picture.layer(len(units) + 1, 0, unit)
    canvas.shapes(units[unit]).insert(instance.bbox())
outline = picture.layer(100, 0, "die")
canvas.shapes(outline).insert(top.bbox())

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf,
          0x000080, 0x808000, 0x008080, 0xc0c0c0]
for number, (unit, layer) in enumerate(sorted(units.items())):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (picture.get_info(layer).layer, index + 1)
    properties.fill_color = colors[number % len(colors)]
    properties.frame_color = colors[number % len(colors)]
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@%d" % (index + 1)
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, max(height, 60))
print("colours:", ", ".join("%s #%06x" % (unit, colors[number % len(colors)]) for number, unit in enumerate(sorted(units))))
