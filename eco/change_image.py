import fnmatch
import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) < 8:
    sys.exit("usage: change_image.py LAYOUT.def IMAGE.png X0 Y0 X1 Y1 NAME... (window in um; nets and cells to show)")
def_file, png_file = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
patterns = sys.argv[7:]
platform = os.environ["PLATFORM_DIR"]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", name + ".lef")
    for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", "RM_IHPSG13_1P_1024x16_c2_bm_bist")
]
config.read_lef_with_def = False
config.net_property_name = "net"
config.instance_property_name = "inst"

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
window = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

def named(shape_or_instance, key):
    value = layout.properties_hash(shape_or_instance.prop_id).get(key) if shape_or_instance.prop_id else None
    return value is not None and any(fnmatch.fnmatchcase(str(value).replace("\\", ""), pattern) for pattern in patterns)

# cell sizes from the LEF, since the abstracts come in empty
sizes = {}
for lef in config.lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = db.DBox(0, 0, float(words[1]), float(words[3])).to_itype(layout.dbu)

# a flat picture: the cells' outlines grey, the named cells' outlines white, and the named nets' wires in one
# colour a metal
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("change")
cells = picture.layer(1000, 0)
chosen = picture.layer(1001, 0)
vias = picture.layer(1002, 0)
for instance in top.each_inst():
    properties = layout.properties_hash(instance.prop_id) if instance.prop_id else {}
    box = instance.trans * sizes[instance.cell.name] if instance.cell.name in sizes else instance.bbox()
    if not box.overlaps(window):
        continue
    if "inst" in properties:
        canvas.shapes(chosen if named(instance, "inst") else cells).insert(box)
    elif named(instance, "net"):
        canvas.shapes(vias).insert(box)

metals = {8: "#4060ff", 10: "#ff4040", 30: "#40ff40", 50: "#ffd040", 67: "#ff60ff"}
for number in metals:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    target = picture.layer(number, 0)
    for shape in top.shapes(index).each_overlapping(window):
        if named(shape, "net"):
            canvas.shapes(target).insert(shape.polygon)

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "change"
view.set_config("background-color", "#000000")

def show(number, colour, fill=True):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

show(1000, "#505050", fill=False)
for number, colour in metals.items():
    show(number, colour)
show(1002, "#ffffff")
show(1001, "#ffffff", fill=False)

view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 700
height = round(width * (y1 - y0) / (x1 - x0))
view.save_image(png_file, width, height)
print("%s: window %.0f %.0f %.0f %.0f um, %d x %d pixels" % (png_file, x0, y0, x1, y1, width, height))
