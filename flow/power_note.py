#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"power_note: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="name of the run that made the reports")
parser.add_argument("--power", required=True, help="summary.txt of tests/power/run.sh")
parser.add_argument("--chip", required=True, help="check_chip.txt of tests/chip/run.sh")
parser.add_argument("--signoff", required=True, help="report.json of the whole sign-off")
parser.add_argument("--ir", required=True, help="ir/ folder of the whole sign-off")
parser.add_argument("--map", required=True, help="the IR map to draw at full load")
parser.add_argument("--map-name", required=True, help="the IR map as the note refers to it")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# standard-cell power of the three windows
summary = read(args.power)
if "POWER PASS" not in summary:
    fail(f"{args.power} does not end in POWER PASS")
rows = {}
for title in ("sequential", "combinational", "clock network", "standard cells", "SRAM macros", "pads", "total"):
    match = re.search(rf"^{title}\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s*$", summary, flags=re.M)
    if not match:
        fail(f"no {title} row in {args.power}")
    rows[title] = [float(value) for value in match.groups()]
shares = {}
for window in ("one in four", "idle"):
    match = re.search(rf"^{window} / full load, standard cells:\s+(\d+\.\d+) %, limit (\d+) %, pass", summary, flags=re.M)
    if not match:
        fail(f"no passing {window} share in {args.power}")
    shares[window] = (float(match.group(1)), int(match.group(2)))

# clock gates
chip = read(args.chip)
match = re.search(r"^pass clock gates\s+(\d+) of (\d+) clk flops behind a gate \((\d+\.\d+)%\)", chip, flags=re.M)
spares = re.search(r"unused spare flops (\d+)", chip)
if not match or not spares:
    fail(f"no passing clock gate line in {args.chip}")
gated, flops, gated_pct = int(match.group(1)), int(match.group(2)), float(match.group(3))

# the sign-off's power and drop
report = json.loads(read(args.signoff))
figures = report.get("figures", {})
for name in ("power_mw", "ir_drop_pct", "ir_drop_mv"):
    if name not in figures:
        fail(f"no figure {name} in {args.signoff}")
for check in ("power", "ir"):
    if report.get("checks", {}).get(check, {}).get("status") != "pass":
        fail(f"the {check} check did not pass in {args.signoff}")
groups = {}
for name in ("sequential", "combinational", "clock", "macro", "pad"):
    key = f"{name}_power_mw"
    value = report["checks"]["power"].get("figures", {}).get(key, figures.get(key))
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        fail(f"no figure {key} in {args.signoff}")
    groups[name] = float(value)

# worst drop of each rail, and where
rails = {}
for net in ("VDD", "VSS"):
    path = os.path.join(args.ir, f"{net}.voltage.csv")
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = args.supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, float(row["X location"]), float(row["Y location"]), row.get("Instance", row.get("Pin", "")))
    if worst is None:
        fail(f"no voltages in {path}")
    rails[net] = worst
worse = max(drop for drop, *_ in rails.values())
if abs(100 * worse / args.supply - float(figures["ir_drop_pct"]["value"] if isinstance(figures["ir_drop_pct"], dict)
                                      else figures["ir_drop_pct"])) > 0.001:
    fail("the worst drop of the voltage files differs from the sign-off's ir_drop_pct")

power_mw = figures["power_mw"]["value"] if isinstance(figures["power_mw"], dict) else figures["power_mw"]
core_signoff = groups["sequential"] + groups["combinational"] + groups["clock"] + groups["macro"]
core_full = rows["standard cells"][0] + rows["SRAM macros"][0]
steady = core_full / core_signoff


def table_row(title, values, limit=""):
    cells = [f"{value:.2f}" for value in values]
    return f"{title:<21}  {cells[0]:<9}  {cells[1]:<11}  {cells[2]:<6}  {limit}".rstrip()


lines = f"""..
   Written by flow/power_note.py from the reports of run {args.run}; make signoff writes it again under build/.

Clary-BDM power
===============

Power is measured on the routed chip at the typical corner (1.20 V, 25 C) with
the parasitics of the final extraction. The activity comes from three runs of
the testbench on the routed netlist: back-to-back bursts (``test=workload``),
one burst in four slots (``test=quarter``) and no bursts (``test=idle``). The
full-load and one-in-four windows each cover four slots of 6,656 cycles in
steady state, and the idle window covers three slots after reset and the
opening register reads. Standard-cell power leaves out the pads and the SRAM
macros, which are listed on their own. The figures are from
``tests/power/run.sh`` in ``make signoff`` on the chip of run {args.run}.

=====================  =========  ===========  ======  =====
mW                     Full load  One in four  Idle    Limit
=====================  =========  ===========  ======  =====
{table_row("Sequential", rows["sequential"])}
{table_row("Combinational", rows["combinational"])}
{table_row("Clock network", rows["clock network"])}
{table_row("Standard cells", rows["standard cells"])}
{"Share of full load":<21}  {"100%":<9}  {f"{shares['one in four'][0]:.1f}%":<11}  {f"{shares['idle'][0]:.1f}%":<6}  {shares['one in four'][1]}% and {shares['idle'][1]}%
{table_row("SRAM macros (8)", rows["SRAM macros"])}
{table_row("Pads", rows["pads"])}
{table_row("Total", rows["total"])}
=====================  =========  ===========  ======  =====

The unit clock gates stop most of the clock network between bursts: {gated:,} of
the {flops:,} flops on the core clock ({gated_pct:.1f}%) sit behind a gate, by
``tests/chip/run.sh`` in the same run, the {spares.group(1)} unused spare flops apart. The
SRAMs draw only leakage when idle, since no memory or BIST enable is asserted
then (``tests/power/run.sh`` checks every macro's enables over the idle window).
The forwarded clock keeps the ``out_clk`` pad busy in every mode, which is most
of the idle total. Glitch power is not counted, because the simulation has no
delays.

The sign-off command's power check reads {power_mw:.2f} mW in all over the whole
workload run ({groups["sequential"]:.1f} mW sequential, {groups["combinational"]:.1f} mW combinational, {groups["clock"]:.1f} mW clock
network, {groups["macro"]:.1f} mW SRAM, {groups["pad"]:.1f} mW pads), start-up and the last output pass
included, where the full-load window above holds only steady state.

IR drop
-------

The sign-off command's ir check reads the static drop at the power of its
workload run, with VDD and VSS fed only at their five pads each. That power
holds {core_signoff:.2f} mW in the standard cells and SRAMs, and the full-load window
{core_full:.2f} mW, {steady:.3f} times as much. The drop is linear in current, so the
full-load figures below are the sign-off's scaled by {steady:.3f}, which assumes
the same spread of current over the die in both. The requirement's 2% at 1.25
times full load is met when full load stays within 1.6%.

======  ==============  ================  ================  ====================
Rail    Worst pin, um   Sign-off          Full load         1.25 x full load
======  ==============  ================  ================  ====================
"""
for net in ("VDD", "VSS"):
    drop, x, y, where = rails[net]
    place = f"({x:.0f}, {y:.0f})"
    cells = []
    for scale in (1.0, steady, 1.25 * steady):
        cells.append(f"{1000 * drop * scale:.2f} mV, {100 * drop * scale / args.supply:.3f}%")
    lines += f"{net:<6}  {place:<14}  {cells[0]:<16}  {cells[1]:<16}  {cells[2]}\n"
lines += f"""======  ==============  ================  ================  ====================

The limits are 1.6% at full load and 2% at 1.25 times full load. The map shows
the worst drop at full load in each square of the die, VDD on the left and VSS
on the right, from blue at no drop to red at {1000 * worse * steady:.2f} mV
(``flow/ir_map.py --scale {steady:.3f}`` on the sign-off's ``ir`` folder). The
macros hold no standard-cell pins and show black, apart from their supply
straps.

.. image:: {args.map_name}
   :width: 500
"""
# the map at full load
drawn = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "ir_map.py"), "--scale", f"{steady:.3f}",
                        "--supply", str(args.supply), args.ir, args.map], capture_output=True, text=True)
if drawn.returncode != 0:
    fail(f"ir_map.py stopped: {drawn.stdout}{drawn.stderr}")
print(drawn.stdout, end="")

with open(args.out, "w") as handle:
    handle.write(lines)
print(f"wrote {args.out}: full load {core_full:.2f} mW of core power, {steady:.3f} times the sign-off's, "
      f"worst drop at full load {100 * worse * steady / args.supply:.3f}%")
