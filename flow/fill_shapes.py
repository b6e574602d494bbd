import sys

import pya

top_name = "clary_bdm"
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


# klayout ends with status 0 on sys.exit with a message, so the message is written first and the status given alone
def stop(text):
    sys.stderr.write(text + "\n")
    sys.exit(1)


try:
    gds, boxes
except NameError:
    stop("usage: klayout -b -r fill_shapes.py -rd gds=FILLED.gds -rd boxes=FILL_BOXES.txt")

layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(top_name):
    stop("%s has no cell %s" % (gds, top_name))
top = layout.cell(top_name)

# fill boxes in database units, one a line: layer x1 y1 x2 y2
counts = {}
with open(boxes, "w") as handle:
    handle.write("units_per_micron %d\n" % round(1 / layout.dbu))
    for name, number in layers.items():
        index = layout.find_layer(number, 22)
        counts[name] = 0
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box():
                stop("%s has a fill shape on %s that is not a box, at %s" % (gds, name, shape.dbbox()))
            box = shape.box.transformed(shapes.trans())
            handle.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
            counts[name] += 1
            shapes.next()
if not any(counts.values()):
    stop("%s has no metal fill" % gds)
print(" ".join("%s %d" % item for item in counts.items()))
