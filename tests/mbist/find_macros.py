#!/usr/bin/env python3
import argparse
import re
import sys

TOP = "clary_bdm"
CELL = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# fail bit k of the MBIST register belongs to the k-th macro
MACROS = [f"u_core.u_sram_{bank}_{buffer}.u_macro" for bank in range(4) for buffer in range(2)]

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def rtl_paths(files):
    modules = {}
    for name in files:
        with open(name) as handle:
            for match in MODULE.finditer(strip_comments(handle.read())):
                modules[match.group(1)] = match.group(2)
    if TOP not in modules:
        sys.exit(f"module {TOP} not found")

    # every instance of the macro cell, by walking the hierarchy
    found = []

    def walk(module, prefix):
        for match in INSTANCE.finditer(modules.get(module, "")):
            kind, name = match.group(1), match.group(2)
            if kind == CELL:
                found.append(prefix + name)
            elif kind in modules:
                walk(kind, prefix + name + ".")

    walk(TOP, "")
    return {path: "dut." + path for path in found}


def netlist_paths(netlist):
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*" + CELL + r"\s+(\\\S+|\S+)\s*\(", re.M)
    found = {}
    for match in pattern.finditer(text):
        name = match.group(1)
        plain = name[1:] if name.startswith("\\") else name

        # an escaped name needs its closing space before the next dot
        reference = f"dut.{name} " if name.startswith("\\") else f"dut.{name}"
        found[plain] = reference
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--rtl", nargs="+")
    mode.add_argument("--netlist")
    args = parser.parse_args()
    found = rtl_paths(args.rtl) if args.rtl else netlist_paths(args.netlist)

    # flattened names may use '/' or '_' for the hierarchy separator
    lines = []
    missing = []
    for index, path in enumerate(MACROS):
        candidates = [path, path.replace(".", "/"), path.replace(".", "_")]
        hits = [name for name in candidates if name in found]
        if not hits:
            missing.append(path)
            continue
        print(f"fail[{index}] {path}: {found[hits[0]].strip()}")
        lines.append(f"`define SRAM_{index} {found[hits[0]]}")
        del found[hits[0]]
    for path in missing:
        print(f"not found: {CELL} {path}")
    for name in sorted(found):
        print(f"not in the list: {CELL} {name}")
    if missing or found:
        sys.exit(1)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
