import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("size", nargs="?", type=int, default=1600)
parser.add_argument("--boundary", metavar="PNG", help="a second picture with the boundary cells and their regions marked")
args = parser.parse_args()
platform = os.environ["PLATFORM_DIR"]
lef_names = ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", "RM_IHPSG13_1P_1024x16_c2_bm_bist")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in lef_names]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (189/4)"

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(args.png_file, args.size, args.size)

if args.boundary:
    sizes = {}
    for name in lef_names[1:]:
        macro = None
        with open(os.path.join(platform, "lef", name + ".lef")) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))

    with open(args.def_file) as handle:
        text = handle.read()

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return found.group(1) if found else ""

    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    cells = []
    for statement in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found or not found.group(1).startswith("u_boundary."):
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s*(PLACED|FIXED)\s*" + point, rest)
        if not place or master not in sizes:
            raise SystemExit("%s: boundary cell %s is not placed or has no LEF size" % (args.def_file, name))
        x, y = int(place.group(2)), int(place.group(3))
        width, height = sizes[master]
        cells.append(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
    frames = []
    for statement in section("REGIONS").split(";"):
        found = re.match(r"\s*-\s+(boundary_\S+)(.*)", statement, re.S)
        if found:
            corners = [(int(x), int(y)) for x, y in re.findall(point, found.group(2))]
            frames += [db.Box(*corners[index], *corners[index + 1]) for index in range(0, len(corners) - 1, 2)]
    if not cells:
        raise SystemExit("%s: no boundary cells" % args.def_file)

    # cells in red, their regions framed in cyan, both scaled into the database units of the loaded layout
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    scale = db.ICplxTrans(1.0 / (dbu * layout.dbu))
    marks = []
    for number, boxes, colour, solid in ((1, cells, 0xff2020, True), (2, frames, 0x00e0ff, False)):
        layer = layout.layer(1000, number)
        for box in boxes:
            top.shapes(layer).insert(box.transformed(scale))
        node = lay.LayerPropertiesNode()
        node.source = "1000/%d@1" % number
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if solid else 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    print("%s: %d boundary cells, %d regions" % (args.boundary, len(cells), len(frames)))
    view.save_image(args.boundary, args.size, args.size)
