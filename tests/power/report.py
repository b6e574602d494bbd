#!/usr/bin/env python3
import argparse
import re
import sys

RUNS = ("workload", "quarter", "idle")
TITLES = {"workload": "full load", "quarter": "one in four", "idle": "idle"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"(-?\d+\.\d+e[-+]\d+)"


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_report(path, pins):
    text = open(path).read()
    annotated = re.search(r"^Annotated (\d+) pin activities", text, flags=re.M)
    if not annotated:
        fail(f"no activity annotation in {path}")
    if int(annotated.group(1)) != pins:
        fail(f"{path}: the timer annotated {annotated.group(1)} pins of the {pins} in the activity file")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", text, flags=re.M)
        if not match:
            fail(f"no {group} row in {path}")
        groups[group] = float(match.group(4))
    instances = {}
    for match in re.finditer(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$", text, flags=re.M):
        instances[match.group(5)] = float(match.group(4))
    macros = {name: power for name, power in instances.items() if name.endswith("u_macro")}
    pads = {name: power for name, power in instances.items() if name.startswith("u_pad_")}
    if len(macros) != 8 or not pads:
        fail(f"{path} lists {len(macros)} macros and {len(pads)} pads")
    for group, members in (("Macro", macros), ("Pad", pads)):
        if abs(sum(members.values()) - groups[group]) > 1e-3 * groups["Total"]:
            fail(f"{path}: the {group} row differs from the sum of its instances")
    groups["Standard"] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(groups["Standard"] + groups["Macro"] + groups["Pad"] - groups["Total"]) > 1e-3 * groups["Total"]:
        fail(f"{path}: the groups do not add up to the total")
    return groups, macros, pads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with RUN.power.txt, RUN.saif.log and sram_idle.txt")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--quarter-limit", type=float, default=40.0, help="percent of full load")
    options = parser.parse_args()

    reports = {}
    for run in RUNS:
        try:
            written = re.search(r"and (\d+) pins", open(f"{options.dir}/{run}.saif.log").read())
            if not written:
                fail(f"no pin count in {options.dir}/{run}.saif.log")
            pins = int(written.group(1))
            reports[run] = read_report(f"{options.dir}/{run}.power.txt", pins)
        except (OSError, ValueError, IndexError) as error:
            fail(str(error))
    full = reports["workload"][0]["Standard"]
    if full <= 0:
        fail("no standard-cell power at full load")

    print(f"{'mW':22}" + "".join(f"{TITLES[run]:>13}" for run in RUNS))
    rows = (("sequential", "Sequential"), ("combinational", "Combinational"), ("clock network", "Clock"),
            ("standard cells", "Standard"), ("SRAM macros", "Macro"), ("pads", "Pad"), ("total", "Total"))
    for title, group in rows:
        print(f"{title:22}" + "".join(f"{reports[run][0][group] * 1e3:13.3f}" for run in RUNS))
    print()
    for name in sorted(reports["workload"][1]):
        print(f"{name:34}" + "".join(f"{reports[run][1][name] * 1e3:13.4f}" for run in RUNS))
    pads = sorted(reports["workload"][2], key=lambda name: -reports["workload"][2][name])
    for name in pads[:4]:
        print(f"{name:34}" + "".join(f"{reports[run][2][name] * 1e3:13.4f}" for run in RUNS))
    print(f"{len(pads) - 4} further pads{'':16}" + "".join(
        f"{sum(reports[run][2][name] for name in pads[4:]) * 1e3:13.4f}" for run in RUNS))
    print()

    verdict = True
    for run, limit in (("quarter", options.quarter_limit), ("idle", options.idle_limit)):
        ratio = 100 * reports[run][0]["Standard"] / full
        passed = ratio <= limit
        verdict &= passed
        print(f"{TITLES[run]} / full load, standard cells: {ratio:5.1f} %, limit {limit:g} %, "
              f"{'pass' if passed else 'FAIL'}")
    try:
        lines = open(f"{options.dir}/sram_idle.txt").read().strip().splitlines()
    except OSError:
        lines = []
    sram = bool(lines) and lines[-1] == "SRAM IDLE PASS"
    verdict &= sram
    print(f"no SRAM enabled while idle: {'pass' if sram else 'FAIL'}")
    print("POWER PASS" if verdict else "POWER FAIL")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
