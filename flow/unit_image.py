import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
platform = os.environ["PLATFORM_DIR"]
sram_master = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

palette = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6,
           0xbfef45, 0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0xfffac8, 0xaaffc3]
other_colour = 0x707070

# master sizes
sizes = {}
pad_masters = set()
for name in ("sg13g2_stdcell", "sg13g2_io", "bondpad_70x70", sram_master):
    macro = None
    with open(os.path.join(platform, "lef", name + ".lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                if name in ("sg13g2_io", "bondpad_70x70"):
                    pad_masters.add(macro)

with open(def_file) as handle:
    text = handle.read()


def section(name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
regions = {}
for statement in section("REGIONS").split(";"):
    found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
    if found:
        corners = [(int(x), int(y)) for x, y in re.findall(point, found.group(2))]
        regions[found.group(1)] = [corners[index] + corners[index + 1] for index in range(0, len(corners) - 1, 2)]

# a group names its members and its region, for a DEF whose components carry no region
members = {}
for statement in section("GROUPS").split(";"):
    found = re.match(r"\s*-\s+\S+(.*?)\+\s*REGION\s+(\S+)", statement, re.S)
    if found:
        for name in found.group(1).split():
            members[name] = found.group(2)

components = []
for statement in section("COMPONENTS").split(";"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
    if not found:
        continue
    name, master, rest = found.groups()
    place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*" + point + r"\s*(\S+)", rest)
    if master not in sizes:
        sys.exit("%s: master %s of %s is in none of the LEFs" % (def_file, master, name))
    if not place:
        sys.exit("%s: %s is not placed" % (def_file, name))
    region = re.search(r"\+\s*REGION\s+(\S+)", rest)
    unit = region.group(1) if region else members.get(name)
    cell_width, cell_height = sizes[master]
    if place.group(4) in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    x, y = int(place.group(2)), int(place.group(3))
    components.append((name, master, unit, x, y, x + round(cell_width * dbu), y + round(cell_height * dbu)))

if not regions or not components:
    sys.exit("%s: no regions or no components" % def_file)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("units")
units = sorted(regions)
colours = {unit: palette[index % len(palette)] for index, unit in enumerate(units)}
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(units)}
frames = {unit: layout.layer(index + 1, 1) for index, unit in enumerate(units)}
other_layer = layout.layer(100, 0)
sram_layer = layout.layer(101, 0)
pad_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

# cells, macros and pads
counts = {unit: [0, 0] for unit in units}
others = 0
for name, master, unit, x0, y0, x1, y1 in components:
    box = db.Box(x0, y0, x1, y1)
    if master == sram_master:
        top.shapes(sram_layer).insert(box)
    elif master in pad_masters:
        top.shapes(pad_layer).insert(box)
    elif unit in layers:
        top.shapes(layers[unit]).insert(box)
        centre = box.center()
        counts[unit][1] += 1
        if any(b[0] <= centre.x <= b[2] and b[1] <= centre.y <= b[3] for b in regions[unit]):
            counts[unit][0] += 1
    else:
        top.shapes(other_layer).insert(box)
        others += 1
for unit in units:
    for x0, y0, x1, y1 in regions[unit]:
        top.shapes(frames[unit]).insert(db.Box(x0, y0, x1, y1))
top.shapes(pad_layer).insert(db.Box(*die))

# legend beside the die
generator = db.TextGenerator.default_generator()
line_height = (die[3] - die[1]) // 24
left = die[2] + line_height
legend = [(unit, "%s %d cells, %.0f%% inside" % (unit, counts[unit][1], 100.0 * counts[unit][0] / max(1, counts[unit][1])))
          for unit in units] + [(None, "%d other cells" % others), ("sram", "SRAM macros")]
for row, (unit, label) in enumerate(legend):
    y = die[3] - (row + 1) * line_height
    swatch = db.Box(left, y, left + line_height * 6 // 10, y + line_height * 6 // 10)
    target = layers.get(unit, sram_layer if unit == "sram" else other_layer)
    top.shapes(target).insert(swatch)
    lettering = generator.text(label, layout.dbu, line_height * 0.5 * layout.dbu)
    top.shapes(text_layer).insert(lettering.moved(left + line_height, y))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, colour, solid, line_width=1):
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layout.get_info(layer).layer, layout.get_info(layer).datatype)
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


show(other_layer, other_colour, True)
for unit in units:
    show(layers[unit], colours[unit], True)
for unit in units:
    show(frames[unit], colours[unit], False, 2)
show(sram_layer, 0xffffff, False, 2)
show(pad_layer, 0x909090, False)
show(text_layer, 0xffffff, True)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_fit()
height = round(width * (die[3] - die[1]) / (left + line_height * 14 - die[0]))
view.save_image(png_file, width, height)
