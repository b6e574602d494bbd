import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="worst setup and hold path of each mode in a sign-off run, with the "
                                 "places of their start and end cells")
parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(text):
    sys.exit("worst_paths: " + text)


# path reports: start, end and slack of each path
def paths(report):
    found = []
    start = end = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            else:
                match = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
                if match:
                    if start is None or end is None:
                        stop("slack without a start or end in %s" % report)
                    found.append((float(match.group(1)), start, end))
                    start = end = None
    if not found:
        stop("no path in %s" % report)
    return found


# placed instances and the die from the DEF, in um
places = {}
units = 1000
die = None
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
if not places or die is None:
    stop("no placed instance or die area in %s" % args.def_file)


def place(name):
    if name not in places:
        return "port"
    master, x, y = places[name]
    return "%.0f,%.0f" % (x, y)


lines = ["worst setup and hold path of each mode in %s, places of the start and end cells in um (die %.0f x %.0f um)"
         % (args.signoff, die[0], die[1]), "",
         "%-5s %-5s %-16s %9s  %-44s %-11s %-56s %s" % ("mode", "check", "corner", "slack", "start", "at", "end", "at")]
for mode in ("func", "shift", "bist", "extest"):
    for check in ("setup", "hold"):
        worst = None
        folder = os.path.join(args.signoff, "timing", mode)
        if not os.path.isdir(folder):
            stop("no timing folder %s" % folder)
        for corner in sorted(os.listdir(folder)):
            report = os.path.join(folder, corner, check + ".rpt")
            if not os.path.isfile(report):
                stop("missing report %s" % report)
            slack, start, end = min(paths(report))
            if worst is None or slack < worst[0]:
                worst = (slack, corner, start, end)
        slack, corner, start, end = worst
        lines.append("%-5s %-5s %-16s %9.4f  %-44s %-11s %-56s %s"
                     % (mode, check, corner, slack, start, place(start), end, place(end)))
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
