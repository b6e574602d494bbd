import argparse
import json
import os
import re
import statistics
import sys

layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
modes = ["func", "shift", "bist", "extest"]
checks = [("slow", "setup", "slow_1p08V_125C"), ("fast", "hold", "fast_1p32V_m40C")]
scales = {"slow": 1.12, "fast": 0.88}

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--report")
args = parser.parse_args()
failures = []


def stop(text):
    print("FILL TIMING FAIL: " + text)
    sys.exit(1)


def path(name):
    return os.path.join(args.out, name)


# fill boxes by layer
counts = dict.fromkeys(layers, 0)
with open(path("fill_boxes.txt")) as handle:
    header = handle.readline().split()
    if len(header) != 2 or header[0] != "units_per_micron":
        stop("unread header in fill_boxes.txt: %s" % header)
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in counts:
            stop("unread line in fill_boxes.txt: %s" % line.strip())
        counts[fields[0]] += 1
for layer in layers:
    if counts[layer] == 0:
        failures.append("no fill on %s" % layer)


# net capacitance of a SPEF in pF, as written, before any unit scale
def net_caps(name):
    caps = {}
    names = {}
    unit = None
    with open(path(name)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()
            elif line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
            elif re.match(r"^\*\d+ \S+$", line):
                key, value = line.split()
                names[key] = value
    if unit != ["*C_UNIT", "1", "PF"] or not caps:
        stop("%s has %d nets and capacitance unit %s" % (name, len(caps), unit))
    return caps


plain_caps = net_caps("plain_nominal.spef")
fill_caps = net_caps("fill_nominal.spef")
if set(plain_caps) != set(fill_caps):
    stop("the SPEFs with and without fill hold different nets (%d and %d)" % (len(plain_caps), len(fill_caps)))
plain_total = sum(plain_caps.values())
fill_total = sum(fill_caps.values())
rises = sorted(100 * (fill_caps[net] - cap) / cap for net, cap in plain_caps.items() if cap > 0)
if fill_total <= plain_total:
    failures.append("the fill adds no capacitance (%.3f pF against %.3f pF)" % (fill_total, plain_total))


# endpoint tables: pin role slack, the worst of each pin and role
def table(name):
    rows = {}
    with open(path(name)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                stop("unread line in %s: %s" % (name, line.strip()))
            key = (fields[0], fields[1])
            rows[key] = min(float(fields[2]), rows.get(key, float("inf")))
    if not rows:
        stop("%s holds no endpoint" % name)
    return rows


figures = {}
if args.report:
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})

lines = ["fill timing of %s" % args.db,
         "metal fill of %s as grounded metal, %d boxes" % (args.gds, sum(counts.values())),
         "",
         "  ".join("%s %d" % (layer, counts[layer]) for layer in layers),
         "",
         "parasitics: the kit's IHP_rcx_patterns.rules at nominal, capacitance scaled 1.12 at the slow corner (max RC)",
         "and 0.88 at the fast corner (min RC), resistance unscaled, as the sign-off extracts",
         "net capacitance at nominal  %.3f pF, with fill %.3f pF (%+.2f%%)"
         % (plain_total, fill_total, 100 * (fill_total - plain_total) / plain_total),
         "rise by net  median %+.2f%%, 90th percentile %+.2f%%, largest %+.2f%%"
         % (statistics.median(rises), rises[len(rises) * 9 // 10], rises[-1]),
         "",
         "%-5s %-5s %-5s %9s %10s %10s %8s %8s %8s %8s  %s" % ("mode", "check", "corner", "endpoints", "worst",
                                                             "with fill", "change", "mean", "largest", "negative",
                                                             "worst endpoint with fill")]
changes_out = []
worst = {}
for mode in modes:
    for corner, check, corner_name in checks:
        plain = table("%s_%s_plain.txt" % (mode, corner))
        filled = table("%s_%s_fill.txt" % (mode, corner))
        if set(plain) != set(filled):
            stop("%s %s: %d endpoints without fill and %d with fill" % (mode, corner, len(plain), len(filled)))
        changes = {key: filled[key] - plain[key] for key in plain}
        plain_worst = min(plain.values())
        fill_key = min(filled, key=filled.get)
        largest_key = min(changes, key=changes.get)
        negative = sum(1 for value in filled.values() if value < 0)
        lines.append("%-5s %-5s %-5s %9d %10.4f %10.4f %+8.4f %+8.4f %+8.4f %8d  %s"
                     % (mode, check, corner, len(plain), plain_worst, filled[fill_key], filled[fill_key] - plain_worst,
                        statistics.mean(changes.values()), changes[largest_key], negative, fill_key[0]))
        for key in sorted(plain, key=lambda key: filled[key]):
            changes_out.append("%-5s %-5s %-9s %9.4f %9.4f %+8.4f  %s"
                               % (mode, corner, key[1], plain[key], filled[key], changes[key], key[0]))
        if check not in worst or filled[fill_key] < worst[check][0]:
            worst[check] = (filled[fill_key], mode, fill_key[0])
        if negative:
            failures.append("%s %s at the %s corner: %d endpoints below zero with fill, worst %.4f ns at %s"
                            % (mode, check, corner, negative, filled[fill_key], fill_key[0]))
        if args.report:
            figure = "%s_slack_%s_%s_ns" % (check, mode, corner_name)
            if figure not in figures:
                stop("the sign-off report has no figure %s" % figure)
            if abs(figures[figure] - plain_worst) > 0.002:
                failures.append("%s: %.4f ns without fill against the sign-off's %.4f ns"
                                % (figure, plain_worst, figures[figure]))
            lines[-1] += "  (sign-off %.4f)" % figures[figure]

lines += ["",
          "worst with fill  setup %.4f ns (%s, %s), hold %.4f ns (%s, %s)"
          % (worst["setup"] + worst["hold"])]
with open(path("fill_timing_endpoints.txt"), "w") as handle:
    handle.write("%-5s %-5s %-9s %9s %9s %8s  %s\n" % ("mode", "corner", "check", "plain", "fill", "change", "endpoint"))
    handle.write("\n".join(changes_out) + "\n")
lines.append("FILL TIMING FAIL: " + "; ".join(failures) if failures else "FILL TIMING PASS")
with open(path("fill_timing.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
