import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--top-layer", default="Metal5")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# routing order and cut layers from the technology LEF
tech_lef = os.path.join(os.environ["PLATFORM_DIR"], "lef", "sg13g2_tech.lef")
order = []
layer_type = {}
vias = {}
with open(tech_lef) as handle:
    current_layer = None
    current_via = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current_via is None:
            current_layer = words[1]
        elif words[0] == "TYPE" and current_layer:
            layer_type[current_layer] = words[1]
            if words[1] == "ROUTING":
                order.append(current_layer)
            current_layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            current_via = words[1]
            vias[current_via] = []
        elif words[0] == "LAYER" and current_via:
            vias[current_via].append(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == current_via:
            current_via = None
if args.top_layer not in order:
    sys.exit("layer %s is not a routing layer of %s" % (args.top_layer, tech_lef))
top_level = order.index(args.top_layer)

with open(args.def_file) as handle:
    text = handle.read()

def section(name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("no %s section in %s" % (name, args.def_file))
    return match.group(1)

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

# vias generated in the DEF
for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", section("VIAS"), re.M):
    vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]

def level(layer):
    return order.index(layer) if layer in order else -1

# signal and clock wires
nets_checked = 0
nets_above = []
for entry in section("NETS").split("\n    - ")[1:]:
    name = entry.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", entry) or "ROUTED" not in entry:
        continue
    nets_checked += 1
    highest = -1
    for match in re.finditer(r"(?:ROUTED|NEW) (\S+) ([^\n;]*)", entry):
        highest = max(highest, level(match.group(1)))
        for word in match.group(2).split():
            if word in vias:
                highest = max(highest, max(level(layer) for layer in vias[word]))
    if highest > top_level:
        nets_above.append("%s reaches %s" % (name, order[highest]))

# bond pads and the signal ports on them
bond_pads = []
for match in re.finditer(r"^\s*- (\S+) bondpad_70x70 .*?\( (-?\d+) (-?\d+) \)", section("COMPONENTS"), re.M):
    bond_pads.append((int(match.group(2)), int(match.group(3))))
bond_size = 70 * units

ports_checked = 0
ports_off_pad = []
for entry in section("PINS").split("\n    - ")[1:]:
    name = entry.split()[0]
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    ports_checked += 1
    placed = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not placed:
        ports_off_pad.append("%s has no placed pin" % name)
        continue
    x = int(placed.group(6)) + (int(placed.group(2)) + int(placed.group(4))) // 2
    y = int(placed.group(7)) + (int(placed.group(3)) + int(placed.group(5))) // 2
    if not any(bx <= x <= bx + bond_size and by <= y <= by + bond_size for bx, by in bond_pads):
        ports_off_pad.append("%s at %.1f %.1f um is not on a bond pad" % (name, x / units, y / units))

lines = [
    "routed signal and clock nets          %d" % nets_checked,
    "nets with a wire above %-14s %d" % (args.top_layer, len(nets_above)),
    "bond pads                             %d" % len(bond_pads),
    "signal ports                          %d" % ports_checked,
    "signal ports off a bond pad           %d" % len(ports_off_pad),
]
lines += ["  " + finding for finding in (nets_above + ports_off_pad)[:20]]
passed = nets_checked > 0 and ports_checked > 0 and not nets_above and not ports_off_pad
lines.append("LAYERS PASS" if passed else "LAYERS FAIL")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
