#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# Icarus 13 splits every SDF instance path at its dots, escaped or not, finds each instance by a linear search
# of its parent and takes minutes for every thousand INTERCONNECT entries. The flat netlist is therefore
# rewritten with plain names, its standard cells are put into groups of a few hundred, and each wire delay of
# the SDF becomes a delayed assignment in front of its load pin.
GROUP_SIZE = 400
TOP_CELLS = re.compile(r"^(sg13g2_IOPad|RM_IHPSG13_)")
ESCAPED = re.compile(r"\\(\S+)\s")
STATEMENT_INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
TRIPLE = re.compile(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)")


def plain(name):
    text = re.sub(r"[^A-Za-z0-9_]", "_", name)
    return text if re.match(r"[A-Za-z_]", text) else "n_" + text


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            for name, _, body in MODULE.findall(handle.read()):
                pins = set()
                for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                    pins.update(part.strip() for part in match.group(1).split(","))
                outputs[name] = pins
    return outputs


def split_module(text):
    start = text.index("module clary_bdm")
    end = text.rindex("endmodule")
    header_end = text.index(";", start) + 1
    return text[:start], text[start:header_end], text[header_end:end], text[end:]


def concatenation(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [part.strip() for part in expr[1:-1].split(",")]
    return None


def nets_of(expr):
    parts = concatenation(expr)
    parts = parts if parts is not None else [expr.strip()]
    return [part for part in parts if part and not re.match(r"^\d+'[bh]", part)]


# Icarus reads no bit index in an IOPATH and the SRAM model has one path per clock to the whole A_DOUT bus,
# so the bits are joined with the latest (slow) or earliest (fast) of their delays. The SRAM Liberty view has
# no arc from A_BIST_CLK, and both macro clocks come from one gated net, so the BIST clock takes the same delays.
def bus_paths(block, pick, counts):
    paths = defaultdict(list)
    for source, bus, rise, fall in re.findall(r"\(IOPATH (\w+) (\w+)\[\d+\] \(([-0-9.]+)\) \(([-0-9.]+)\)\)", block):
        paths[(source, bus)].append((float(rise), float(fall)))
    choose = min if pick == 0 else max
    lines = []
    for (source, bus), values in sorted(paths.items()):
        rise = choose(value[0] for value in values)
        fall = choose(value[1] for value in values)
        for clock in [source] + (["A_BIST_CLK"] if source == "A_CLK" else []):
            lines.append(f"    (IOPATH {clock} {bus} ({rise:.4f}) ({fall:.4f}))")
        counts[f"bus paths joined, {source} to {bus}"] += 1
    kept = [line for line in block.split("\n") if not re.match(r"\s*\(IOPATH \w+ \w+\[\d+\]", line)]
    at = next(index for index, line in enumerate(kept) if "(ABSOLUTE" in line) + 1
    return "\n".join(kept[:at] + lines + kept[at:])


def rewrite(args):
    with open(args.netlist) as handle:
        text = handle.read()

    # plain names
    originals = {}
    for name in set(ESCAPED.findall(text)):
        originals[plain(name)] = name
    existing = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", ESCAPED.sub(" ", text)))
    if len(originals) != len(set(ESCAPED.findall(text))) or existing & set(originals):
        sys.exit("plain names clash")
    text = ESCAPED.sub(lambda match: plain(match.group(1)) + " ", text)
    before, header, body, after = split_module(text)

    declarations = []
    cells = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = STATEMENT_INSTANCE.match(statement)
        if re.match(r"^\s*(input|output|inout|wire)\b", statement) or not match:
            declarations.append(statement.strip())
            continue
        master, name, pins = match.groups()
        cells.append([master, name, dict(PIN.findall(pins))])
    if not cells:
        sys.exit("no instances in the netlist")

    # groups by the unit of the original name
    outputs = output_pins(args.models)
    groups = defaultdict(list)
    home = {}
    for cell in cells:
        master, name, pins = cell
        if master not in outputs:
            sys.exit(f"no model for {master}")
        if TOP_CELLS.match(master) or any(concatenation(expr) is not None for expr in pins.values()):
            home[name] = None
            continue
        original = originals.get(name, name).split(".")
        groups[".".join(original[:2]) if len(original) > 2 else original[0] if len(original) > 1 else "top"].append(cell)
    group_cells = []
    for key in sorted(groups):
        members = sorted(groups[key], key=lambda cell: cell[1])
        for first in range(0, len(members), GROUP_SIZE):
            group_cells.append(members[first:first + GROUP_SIZE])
    for index, members in enumerate(group_cells):
        for cell in members:
            home[cell[1]] = index

    # where each net is driven and used
    driver = {}
    users = defaultdict(set)
    for master, name, pins in cells:
        for pin, expr in pins.items():
            for net in nets_of(expr):
                users[net].add(home[name])
                if pin in outputs[master]:
                    driver[net] = home[name]
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
    for net in list(users):
        if net.split("[")[0] in ports:
            users[net].add(None)

    # wire delays in front of the load pins
    by_name = {cell[1]: cell for cell in cells}
    extra = defaultdict(list)
    counts = Counter()
    pick = 0 if args.pick == "min" else 2
    with open(args.sdf) as handle:
        sdf = handle.read()
    interconnect = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)\s*$", re.M)
    serial = 0
    delayed_nets = set()
    for source, load, rise, fall in interconnect.findall(sdf):
        load = load.replace("\\", "")
        instance, pin = load.rsplit("/", 1)
        instance = plain(instance)
        index = None
        bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if bit:
            pin, index = bit.group(1), int(bit.group(2))
        cell = by_name.get(instance)
        if cell is None:
            counts["wire delays to a removed cell (antenna, bond pad)"] += 1
            continue
        if "/" not in source.replace("\\/", ""):
            counts["wire delays from a chip port to its pad"] += 1
            continue
        values = []
        for triple in (rise, fall):
            parts = triple.strip("()").split(":")
            parts = parts if len(parts) == 3 else [parts[0]] * 3
            values.append(float(parts[pick] or 0.0))
        if max(values) == 0.0:
            counts["wire delays of zero"] += 1
            continue
        expr = cell[2].get(pin)
        if expr is None:
            sys.exit(f"{instance} has no pin {pin}")
        serial += 1
        parts = concatenation(expr)
        if parts is not None:
            position = len(parts) - 1 - index
            net = parts[position]
            delayed = f"{plain(net)}__w{serial}"
            parts[position] = delayed
            cell[2][pin] = "{" + ", ".join(parts) + "}"
        else:
            net = expr.strip()
            delayed = f"{plain(net)}__w{serial}"
            cell[2][pin] = delayed
        extra[home[instance]].append((delayed, net, values))
        delayed_nets.add(delayed)
        counts["wire delays annotated"] += 1

    def instance_text(master, name, pins):
        connections = ",\n    ".join(f".{pin}({expr})" for pin, expr in pins.items())
        return f" {master} {name} (\n    {connections});\n"

    # netlist
    # 1 ps resolution, so that the wire delays are not rounded away
    with open(args.netlist_out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + before)
        for index, members in enumerate(group_cells):
            inside = {net for _, net, _ in extra[index]}
            for _, _, pins in members:
                for expr in pins.values():
                    inside.update(net for net in nets_of(expr) if net not in delayed_nets)
            port_nets = sorted(net for net in inside if driver.get(net) != index or users[net] != {index})
            names = {net: plain(net) if "[" in net else net for net in port_nets}
            handle.write(f"module sdf_group_{index} ({', '.join(names[net] for net in port_nets)});\n")
            for net in port_nets:
                handle.write(f"  {'output' if driver.get(net) == index else 'input'} {names[net]};\n")
            for net in sorted(inside - set(port_nets)):
                handle.write(f"  wire {net};\n")
            for delayed, net, values in extra[index]:
                handle.write(f"  wire {delayed};\n  assign #({values[0]:.4f}, {values[1]:.4f}) {delayed} = {names.get(net, net)};\n")
            for master, name, pins in members:
                local = {pin: (names.get(expr.strip(), expr)) for pin, expr in pins.items()}
                handle.write(instance_text(master, name, local))
            handle.write("endmodule\n\n")
            members.append(port_nets)
        handle.write(header + "\n")
        for declaration in declarations:
            handle.write(f"  {declaration};\n")
        for delayed, net, values in extra[None]:
            handle.write(f"  wire {delayed};\n  assign #({values[0]:.4f}, {values[1]:.4f}) {delayed} = {net};\n")
        for master, name, pins in cells:
            if home[name] is None:
                handle.write(instance_text(master, name, pins))
        for index, members in enumerate(group_cells):
            port_nets = members[-1]
            connections = ", ".join(f".{plain(net) if '[' in net else net}({net})" for net in port_nets)
            handle.write(f" sdf_group_{index} g{index} ({connections});\n")
        handle.write(after)

    # sdf with the cells' delays only, on the grouped paths, with the chosen value of each triple
    sdf = sdf.rstrip()
    if not sdf.endswith(")"):
        sys.exit(f"{args.sdf} does not end its DELAYFILE")
    blocks = re.split(r"\n(?= \(CELL\n)", sdf[:-1].rstrip())
    with open(args.sdf_out, "w") as handle:
        head = blocks[0].replace("(DIVIDER /)", "(DIVIDER .)")
        head = re.sub(r"([-0-9.]+):([-0-9.]*):([-0-9.]+)", lambda match: match.group(pick + 1), head)
        handle.write(head)
        for block in blocks[1:]:
            match = re.search(r"\(CELLTYPE \"(\w+)\"\)\s*\(INSTANCE ([^)]*)\)", block)
            if not match or match.group(1) == "clary_bdm":
                continue
            instance = plain(match.group(2).replace("\\", ""))
            if instance not in home:
                counts["cells in the SDF missing from the netlist"] += 1
                continue
            path = instance if home[instance] is None else f"g{home[instance]}.{instance}"
            block = block.replace(f"(INSTANCE {match.group(2)})", f"(INSTANCE {path})")
            checks = block.find("  (TIMINGCHECK")
            if checks >= 0:
                counts["cells with a TIMINGCHECK entry, left out"] += 1
                block = block[:checks].rstrip() + "\n )"
            counts["cells annotated, " + match.group(1)] += 1
            counts["IOPATH entries"] += block.count("(IOPATH")
            block = TRIPLE.sub(lambda match: f"({match.group(pick + 1)})" if match.group(pick + 1) else "()", block)
            if re.search(r"\(IOPATH \w+ \w+\[\d+\]", block):
                block = bus_paths(block, pick, counts)
            handle.write("\n" + block.rstrip())
        handle.write("\n)\n")

    with open(args.report, "w") as handle:
        handle.write(f"# written by tests/sdf/annotated_netlist.py from {args.netlist} and {args.sdf}, "
                     f"{args.pick} values\n")
        handle.write(f"groups {len(group_cells)}, standard cells in groups {sum(len(m) - 1 for m in group_cells)}, "
                     f"cells at the top {sum(1 for value in home.values() if value is None)}\n")
        for key in sorted(counts):
            handle.write(f"{key}: {counts[key]}\n")
    print(open(args.report).read(), end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--pick", choices=["min", "max"], required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--sdf-out", required=True)
    parser.add_argument("--report", required=True)
    rewrite(parser.parse_args())


if __name__ == "__main__":
    main()
