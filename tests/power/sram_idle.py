#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

from saif import read_scopes, sta_name

MACRO = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
MACROS = 8
ENABLES = ("A_MEN", "A_BIST_EN", "A_BIST_MEN")
CLOCKS = ("A_CLK", "A_BIST_CLK")


def fail(message):
    print(f"SRAM IDLE FAIL: {message}")
    sys.exit(1)


def macro_names(netlist):
    text = open(netlist).read()
    names = [sta_name(name) for name in re.findall(rf"^\s*{MACRO}\s+(\\\S+|\w+)\s*\(", text, flags=re.M)]
    if len(names) != MACROS:
        fail(f"{len(names)} instances of {MACRO} in {netlist}, expected {MACROS}")
    return names


def activity(path, macros):
    duration, scopes = read_scopes(path)
    result = {}
    for macro in macros:
        pins = scopes.get(("clary_bdm_tb", "dut", macro), {})
        for pin in ENABLES + CLOCKS:
            if pin not in pins:
                fail(f"{macro}/{pin} has no activity in {path}")
            result[macro, pin] = pins[pin]
    return duration, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--idle", required=True, help="window activity of the idle run")
    parser.add_argument("--workload", required=True, help="window activity of the full-load run")
    parser.add_argument("--mbist", required=True, help="window activity of the MBIST run")
    parser.add_argument("--digest", help="file with the sha256 of the netlist that the runs simulated")
    options = parser.parse_args()

    try:
        if options.digest:
            recorded = open(options.digest).read().split()[0]
            actual = hashlib.sha256(open(options.netlist, "rb").read()).hexdigest()
            if recorded != actual:
                fail(f"the activity files come from another netlist than {options.netlist}")
        macros = macro_names(options.netlist)
        runs = {name: activity(path, macros) for name, path in
                (("idle", options.idle), ("workload", options.workload), ("mbist", options.mbist))}
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))

    # an enable must stay low over the idle window, and must move in another run to show that it is traced
    errors = []
    idle_ns = runs["idle"][0] / 1000
    print(f"{'macro':34} {'pin':11} {'idle high ns':>12} {'idle toggles':>12} {'workload':>9} {'mbist':>9}")
    for instance in sorted(macros):
        for pin in ENABLES + CLOCKS:
            high, toggles = runs["idle"][1][instance, pin]
            load = runs["workload"][1][instance, pin][1]
            march = runs["mbist"][1][instance, pin][1]
            print(f"{instance:34} {pin:11} {high / 1000:12.1f} {toggles:12d} {load:9d} {march:9d}")
            if pin not in ENABLES:
                continue
            if high or toggles:
                errors.append(f"{instance}/{pin} active while idle ({toggles} toggles, high {high / 1000:.1f} ns)")
            live = load if pin == "A_MEN" else march
            if live == 0:
                run = "workload" if pin == "A_MEN" else "mbist"
                errors.append(f"{instance}/{pin} never toggles in the {run} run, so the probe is dead")
    for error in errors:
        print(f"ERROR {error}")
    print(f"idle window {idle_ns:.0f} ns, {len(macros)} macros, pins {' '.join(ENABLES)} judged")
    if errors:
        print(f"SRAM IDLE FAIL: {len(errors)} errors")
        sys.exit(1)
    print("SRAM IDLE PASS")


if __name__ == "__main__":
    main()
