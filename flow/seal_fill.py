import sys
import time

import pya

top_name = "clary_bdm"
started = time.time()


def log(text):
    print("[%5.0f s] %s" % (time.time() - started, text), flush=True)


# klayout ends with status 0 on sys.exit with a message, so the message is written first and the status given alone
def stop(text):
    sys.stderr.write(text + "\n")
    sys.exit(1)


try:
    gds_in, gds_out
except NameError:
    stop("usage: klayout -n sg13g2 -zz -r seal_fill.py -rd gds_in=UNFILLED.gds -rd gds_out=FILLED.gds")

layout = pya.Layout()
layout.read(gds_in)
if not layout.has_cell(top_name):
    stop("%s has no cell %s" % (gds_in, top_name))
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, purpose):
    return layout.layer(number, purpose)


flat = {}


def drawn(number, purpose=0):
    if (number, purpose) not in flat:
        flat[number, purpose] = pya.Region(top.begin_shapes_rec(layer(number, purpose))).merged()
    return flat[number, purpose]


# die outline from the design's boundary shape
boundary = pya.Region(top.shapes(layer(189, 4)))
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
log("die %s um" % die.to_dtype(dbu))

# seal ring from the kit's PCell, made static so that no library context is written
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("the SG13_dev library is not loaded: run klayout with -n sg13g2 and KLAYOUT_PATH at the kit's libs.tech/klayout")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default.rstrip("u"))
variant = layout.add_pcell_variant(library, declaration.id(), {
    "w": "%gu" % (die.width() * dbu - 2 * edge_box),
    "l": "%gu" % (die.height() * dbu - 2 * edge_box)})
seal = layout.cell(layout.convert_cell_to_static(variant))
seal.name = "%s_sealring" % top_name
layout.delete_cell(variant)
top.insert(pya.CellInstArray(seal.cell_index(), pya.Trans(die.left, die.bottom)))

edge_seal = pya.Region(seal.begin_shapes_rec(layer(39, 0))).moved(die.left, die.bottom)
edge_seal.merge()
inside_seal = (edge_seal.holes() - edge_seal).merged()
if edge_seal.is_empty() or inside_seal.is_empty():
    stop("the seal ring PCell drew no closed EdgeSeal ring")
seal_width = (edge_seal.area() / (edge_seal.edges().length() / 2)) * dbu
log("seal ring EdgeSeal %.2f um wide, inner edge at %.2f um from the die edge"
    % (seal_width, (inside_seal.bbox().left - die.left) * dbu))

# cell outlines by kind
outlines, sram, pads, bond_pads = pya.Region(), pya.Region(), pya.Region(), pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or instance.cell_index == seal.cell_index():
        continue
    box = pya.Region(instance.bbox())
    outlines += box
    if name.startswith("RM_IHPSG13"):
        sram += box
    elif name.startswith("bondpad"):
        bond_pads += box
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        pads += box
for region in (outlines, sram, pads, bond_pads):
    region.merge()
log("outlines: %d SRAM, %d pad and %d bond pad pieces" % (sram.count(), pads.count(), bond_pads.count()))

fill_area = inside_seal.sized(-um(6.0))
trans = drawn(26)
no_metal_fill = drawn(160)


# each fill cell also carries its step box on a scratch layer, from which the covered area is read back
scratch = layout.insert_layer(pya.LayerInfo())


# one fill cell on a grid whose origin moves until nothing more fits; returns the region left uncovered
def fill(region, shapes, pitch, name):
    cell = layout.create_cell(name)
    for number, purpose, box in shapes:
        cell.shapes(layer(number, purpose)).insert(pya.DBox(*box))
    step = pya.DBox(0, 0, *pitch).to_itype(dbu)
    cell.shapes(scratch).insert(step)
    top.fill_region_multi(region, cell.cell_index(), step, pya.Vector(step.width(), 0), pya.Vector(0, step.height()),
                          pya.Vector(), None, pya.Box())
    iterator = top.begin_shapes_rec(scratch)
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index()])
    return region - pya.Region(iterator)


# activ and poly, clear of every cell outline, since the cells hold all other front-end shapes
# A tile holds an Activ square and a GatPoly bar beside it, never overlapping, so GFil.j has no end cap to check.
front = fill_area - outlines.sized(um(1.2)) - bond_pads.sized(um(3.0)) - trans.sized(um(1.5))
front -= drawn(1, 23) + drawn(5, 23)
for number in (1, 5, 6, 31):
    front -= pya.Region(top.shapes(layer(number, 0))).sized(um(1.5))
log("front-end fill area %.3f mm2" % (front.area() * dbu * dbu * 1e-6))
remaining = fill(front, [(1, 22, (0.3, 0.3, 4.7, 4.7)), (5, 22, (5.15, 0.45, 8.15, 4.55))], (8.6, 5.0),
                 "clary_bdm_fill_activ_poly")
remaining = fill(remaining, [(1, 22, (0.3, 0.3, 4.7, 4.7))], (5.0, 5.0), "clary_bdm_fill_activ")
fill(remaining, [(5, 22, (0.45, 0.45, 1.55, 4.55))], (2.0, 5.0), "clary_bdm_fill_poly")
log("front-end fill done")

# metals: squares in the open, then bars along the channels between wires
# Clearance and gaps differ by layer to keep every 800 um window within the limits. Sparse routing in the middle of
# the core needs close bars on Metal2 and Metal4, while the pad ring pushes Metal3 to Metal5 towards the maximum.
# The fill region stops half a bar gap short of the clearance, since each shape sits that far inside its step box.
metals = [("Metal1", 8, 0.75, 0.5, 0.5), ("Metal2", 10, 0.43, 0.5, 0.43), ("Metal3", 30, 0.65, 1.5, 0.43),
          ("Metal4", 50, 0.5, 2.0, 0.5), ("Metal5", 67, 1.0, 2.0, 1.0)]
for name, number, clearance, square_gap, bar_gap in metals:
    free = fill_area - drawn(number).sized(um(clearance - bar_gap / 2)) - drawn(number, 23) - drawn(number, 24)
    free -= no_metal_fill + pads.sized(um(1.0)) + bond_pads.sized(um(5.0)) + trans.sized(um(1.0))
    if number != 67:
        free -= sram.sized(um(1.0))
    for width, height, gap in ((4.5, 4.5, square_gap), (1.0, 4.5, bar_gap), (4.5, 1.0, bar_gap), (1.0, 1.0, bar_gap)):
        inset = gap / 2
        free = fill(free, [(number, 22, (inset, inset, inset + width, inset + height))], (width + gap, height + gap),
                    "clary_bdm_fill_%s_%dx%d" % (name.lower(), round(width * 10), round(height * 10)))
    log("%s fill done" % name)

# top metals
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    free = fill_area - drawn(number).sized(um(3.5)) - drawn(number, 23) - drawn(number, 24) - no_metal_fill
    free -= pads.sized(um(3.5)) + bond_pads.sized(um(10.0)) + trans.sized(um(5.0))
    fill(free, [(number, 22, (1.55, 1.55, 9.55, 9.55))], (11.1, 11.1), "clary_bdm_fill_%s" % name.lower())
    log("%s fill done" % name)

# density over the die and in windows of 800 um at a step of 400 um, as the kit's density deck takes them
area = die.area()
window = um(800.0)
columns = sorted({*range(0, die.width() - window, window // 2), max(die.width() - window, 0)})
rows = sorted({*range(0, die.height() - window, window // 2), max(die.height() - window, 0)})
windows = [pya.Box(x, y, x + window, y + window).moved(die.left, die.bottom) & die for x in columns for y in rows]
# kit limits in percent: global minimum and maximum, then window minimum and maximum
limits = {"Activ": (1, 35, 55, 25, 65), "GatPoly": (5, 15, 100, 0, 100), "TopMetal1": (126, 25, 70, 0, 100),
          "TopMetal2": (134, 25, 70, 0, 100)}
limits.update({"Metal%d" % level: (number, 35, 60, 25, 75) for level, number in zip(range(1, 6), (8, 10, 30, 50, 67))})
failed = []
print("%-10s %8s %8s %8s %8s" % ("layer", "drawn", "filled", "min 800", "max 800"))
for name, (number, low, high, window_low, window_high) in limits.items():
    total = drawn(number) + pya.Region(top.begin_shapes_rec(layer(number, 22)))
    if number == 1:
        total += drawn(1, 20)
    else:
        total -= drawn(number, 24)
    total.merge()
    density = 100 * total.area() / area
    local = [100 * total.area(box) / box.area() for box in windows]
    print("%-10s %7.1f%% %7.1f%% %7.1f%% %7.1f%%" % (name, 100 * drawn(number).area() / area, density, min(local),
                                                   max(local)), flush=True)
    if not (low <= density <= high and window_low <= min(local) and max(local) <= window_high):
        failed.append(name)
if failed:
    stop("density outside the kit's limits on %s; %s not written" % (", ".join(failed), gds_out))

layout.delete_layer(scratch)
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_out, options)
log("wrote %s" % gds_out)
