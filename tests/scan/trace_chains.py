#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return cells, loads


def is_scan_flop(master):
    return master.startswith("sg13g2_sdfrbp")


# scan data pins and scan mux inputs behind a net, through buffers and inverters
def scan_loads(net, cells, loads, inverted=False, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if is_scan_flop(master) and pin == "SCD":
            found.append((name, inverted))
        elif name.startswith("u_core.u_scan_mux_") and pin == "A1":
            found.append((name, inverted))
        elif re.match(r"sg13g2_(buf_|dlygate)", master) and pin == "A":
            found += scan_loads(pins.get("X", ""), cells, loads, inverted, seen)
        elif master.startswith("sg13g2_inv_") and pin == "A":
            found += scan_loads(pins.get("Y", ""), cells, loads, not inverted, seen)
    return found


# whether a net reaches the c2p pin of a pad through buffers and the core input of the pad's boundary multiplexer
def pad_driver(net, cells, loads, pad, seen=None, boundary=False):
    seen = set() if seen is None else seen
    if net in seen:
        return False
    seen.add(net)
    boundary_mux = "u_boundary.u_%s.u_mux.u_cell" % pad[len("u_pad_"):]
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if name == pad and pin == "c2p" and boundary:
            return True
        if re.match(r"sg13g2_(buf_|dlygate)", master) and pin == "A":
            if pad_driver(pins.get("X", ""), cells, loads, pad, seen, boundary):
                return True
        if name == boundary_mux and pin == "A0" and not boundary:
            if pad_driver(pins.get("X", ""), cells, loads, pad, seen, True):
                return True
    return False


def trace(chain, cells, loads):
    source = f"u_pad_in_i_{chain}" if chain < 8 else f"u_pad_in_q_{chain - 8}"
    mux = f"u_core.u_scan_mux_{chain}"
    sink = f"u_pad_out_soft_{chain}"
    if source not in cells:
        return None, [], f"pad {source} not found"
    net = cells[source][1].get("p2c", "")
    members = []
    inverted = False
    while True:
        found = scan_loads(net, cells, loads)
        if len(found) != 1:
            last = members[-1] if members else source
            names = ", ".join(name for name, _ in found) or "nothing"
            return None, members, f"after {last} the scan path reaches {names}"
        name, flip = found[0]
        inverted ^= flip
        if name.startswith("u_core.u_scan_mux_"):
            break
        if name in members:
            return None, members, f"loop at {name}"
        members.append(name)
        net = cells[name][1].get("Q", "")
    if name != mux:
        return None, members, f"chain ends on {name}, not {mux}"
    if not pad_driver(cells[mux][1].get("X", ""), cells, loads, sink):
        return None, members, f"{mux} does not drive {sink} through the core input of its boundary multiplexer"
    return inverted, members, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    problems = []
    chained = set()
    rows = []
    for chain in range(CHAINS):
        inverted, members, problem = trace(chain, cells, loads)
        if problem:
            problems.append(f"chain {chain}: {problem}")
            continue
        repeated = chained.intersection(members)
        if repeated:
            problems.append(f"chain {chain}: shares {len(repeated)} flops with another chain")
        chained.update(members)
        rows.append((chain, len(members), int(inverted), members[0], members[-1]))

    missing = scan_flops - chained
    if missing and not problems:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")

    with open(args.table, "w") as handle:
        for row in rows:
            handle.write("%d %d %d %s %s\n" % row)
    for chain, length, inverted, first, last in rows:
        print(f"chain {chain:2d} {length:4d} flops{' inverted' if inverted else ''}  first {first}  last {last}")
    print(f"scan flops {len(scan_flops)}, on chains {len(chained)}")
    for problem in problems:
        print(f"ERROR {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
