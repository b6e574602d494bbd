#!/usr/bin/env python3
"""Boundary-scan register against its table: the BSDL read back with a BSDL parser, and the chain traced in netlists."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from boundary import read_pad_order  # noqa: E402

PARSER_PACKAGE = "cb_bsdl_parser==0.12.0"
CELL_TYPES = {"input": ("BC_4", "INPUT"), "clock": ("BC_4", "CLOCK"), "output": ("BC_1", "OUTPUT2")}
TAP_PINS = {"TAP_SCAN_IN": "tdi", "TAP_SCAN_OUT": "tdo", "TAP_SCAN_MODE": "tms", "TAP_SCAN_RESET": "trst_n",
            "TAP_SCAN_CLOCK": "tck"}
RTL_INSTRUCTIONS = {"IDCODE": ["IDCODE"], "SCAN": ["SCAN"], "MBIST": ["MBIST"], "SAMPLE": ["SAMPLE", "PRELOAD"],
                    "CLAMP": ["CLAMP"], "EXTEST": ["EXTEST"]}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|slgcp|lgcp)|RM_IHPSG13")
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)|assign$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Problems(list):
    def add(self, text):
        self.append(text)
        print(f"ERROR {text}")


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    cells = []
    for row in rows:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", row["port"])
        if not match or row["cell"] not in CELL_TYPES:
            raise SystemExit(f"{path}: cannot read row {row}")
        instance = "u_" + match.group(1) + ("" if match.group(2) is None else "_" + match.group(2))
        cells.append({"bit": int(row["bit"]), "port": row["port"], "pad": row["pad"], "cell": row["cell"],
                      "instance": f"u_boundary.{instance}"})
    if [cell["bit"] for cell in cells] != list(range(len(cells) - 1, -1, -1)):
        raise SystemExit(f"{path}: bits must run from {len(cells) - 1} down to 0 in chain order")
    return cells


def read_rtl_tap(path):
    text = path.read_text()
    codes = {name: code for name, code in re.findall(r"localparam logic \[3:0\] IR_(\w+) = 4'b([01]{4});", text)}
    idcode = re.search(r"IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", text)
    capture = re.search(r"state == CAPTURE_IR\) begin\s+ir_shift <= 4'b([01]{4});", text)
    if set(codes) != set(RTL_INSTRUCTIONS) or not idcode or not capture:
        raise SystemExit(f"{path}: cannot read the instruction codes, IDCODE_VALUE or the Capture-IR value")
    return codes, int(idcode.group(1).replace("_", ""), 16), capture.group(1)


def bsdl_port(name):
    match = re.fullmatch(r"(\w+)\((\d+)\)", name)
    return f"{match.group(1)}[{match.group(2)}]" if match else name


# the package's grammar, with every syntax error fatal and the whole file consumed
def parse_bsdl(path):
    try:
        from antlr4 import CommonTokenStream, InputStream, Token
        from antlr4.error.ErrorListener import ErrorListener
        from cb_bsdl_parser import CBBsdl, CBBsdlLexer, CBBsdlParser
    except ImportError as error:
        raise SystemExit(f"BOUNDARY FAIL: no BSDL parser ({error}), install {PARSER_PACKAGE} into Python 3.12 or later")

    class Strict(ErrorListener):
        def syntaxError(self, recognizer, symbol, line, column, message, error):
            raise SystemExit(f"BOUNDARY FAIL: {path}:{line}:{column}: {message}")

    lexer = CBBsdlLexer(InputStream(path.read_text()))
    lexer.removeErrorListeners()
    lexer.addErrorListener(Strict())
    stream = CommonTokenStream(lexer)
    parser = CBBsdlParser(stream)
    parser.removeErrorListeners()
    parser.addErrorListener(Strict())
    tree = parser.bsdl()
    if stream.LA(1) != Token.EOF:
        raise SystemExit(f"BOUNDARY FAIL: {path}: text after the entity from line {stream.LT(1).line}")

    # CBBsdl stops on the CLOCK cell function, so its getters run on the tree and the register is read here
    reader = CBBsdl.__new__(CBBsdl)
    reader.tree = tree
    body = tree.entity().body()
    for rule in ("port_dec", "pin_map", "attr_instr_len", "attr_instr_opcode", "attr_bsr_len", "attr_bsr"):
        if len(getattr(body, rule)()) != 1:
            raise SystemExit(f"BOUNDARY FAIL: {path}: {len(getattr(body, rule)())} parts of kind {rule}, not one")
    reader.build_ports_content()
    reader.build_pin_map_content()
    opcodes = {}
    for definition in body.attr_instr_opcode()[0].opcode_def():
        opcodes[definition.opcode_name().getText()] = [value.getText() for value in definition.opcode_val()]
    register = []
    for definition in body.attr_bsr()[0].bsr_def():
        cell = definition.bsr_cell0()
        if cell is None or cell.cell_port_name() is None:
            raise SystemExit(f"BOUNDARY FAIL: {path}: cell {definition.getText()} is not a plain cell")
        register.append({"bit": int(definition.cell_num().getText()), "type": cell.cell_type().getText(),
                         "port": bsdl_port(cell.cell_port_name().getText()), "function": cell.cell_func().getText(),
                         "safe": cell.cell_safe().getText()})
    others = {}
    for part in body.undef_part():
        text = part.getText()
        match = re.match(r"attribute(\w+)of(\w+):(entity|signal)is(.*);$", text)
        if match:
            others.setdefault(match.group(1), []).append((match.group(2), match.group(4)))
    return {
        "entity": [name.getText() for name in tree.entity().entity_name()],
        "ports": reader.get_ports(),
        "pins": reader.get_pin_map(),
        "instruction_length": reader.get_instr_len(),
        "opcodes": opcodes,
        "idcode": reader.get_id_code(),
        "boundary_length": reader.get_bsr_len(),
        "register": register,
        "others": others,
    }


def strings(value):
    return "".join(re.findall(r'"([^"]*)"', value))


def check_bsdl(bsdl, cells, rtl, pads, problems):
    def expect(what, found, wanted):
        if found != wanted:
            problems.add(f"bsdl {what}: {found}, expected {wanted}")

    codes, idcode, capture = rtl
    expect("entity", bsdl["entity"], ["clary_bdm", "clary_bdm"])
    expect("INSTRUCTION_LENGTH", bsdl["instruction_length"], 4)
    wanted = {name: [] for names in RTL_INSTRUCTIONS.values() for name in names}
    for rtl_name, names in RTL_INSTRUCTIONS.items():
        for name in names:
            wanted[name].append(codes[rtl_name])
    wanted["BYPASS"] = sorted(format(code, "04b") for code in range(16) if format(code, "04b") not in codes.values())
    found = {name: sorted(values) for name, values in bsdl["opcodes"].items()}
    expect("INSTRUCTION_OPCODE", found, {name: sorted(values) for name, values in wanted.items()})
    expect("INSTRUCTION_CAPTURE", [strings(value) for _, value in bsdl["others"].get("INSTRUCTION_CAPTURE", [])],
           [capture])
    expect("IDCODE_REGISTER", bsdl["idcode"], format(idcode, "032b"))
    expect("BOUNDARY_LENGTH", bsdl["boundary_length"], len(cells))
    for attribute, port in TAP_PINS.items():
        expect(attribute, [name for name, _ in bsdl["others"].get(attribute, [])], [port])

    access = strings(" ".join(value for _, value in bsdl["others"].get("REGISTER_ACCESS", [])))
    registers = {}
    for register, instructions in re.findall(r"(\w+(?:\[\d+\])?)\s*\(([^)]*)\)", access):
        for instruction in instructions.split(","):
            registers[instruction.strip()] = register
    for instruction, register in [("SAMPLE", "BOUNDARY"), ("PRELOAD", "BOUNDARY"), ("EXTEST", "BOUNDARY"),
                                  ("CLAMP", "BYPASS"), ("BYPASS", "BYPASS"), ("SCAN", "BYPASS"),
                                  ("MBIST", "MBIST_DATA[10]")]:
        expect(f"REGISTER_ACCESS of {instruction}", registers.get(instruction), register)

    register = sorted(bsdl["register"], key=lambda cell: -cell["bit"])
    expect("cell numbers", [cell["bit"] for cell in register], [cell["bit"] for cell in cells])
    for cell, described in zip(cells, register):
        cell_type, function = CELL_TYPES[cell["cell"]]
        found = (described["bit"], described["port"], described["type"], described["function"])
        expect(f"cell {cell['bit']}", found, (cell["bit"], cell["port"], cell_type, function))

    # the parser names vector bits port.N
    ports = {bsdl_port(re.sub(r"\.(\d+)$", r"(\1)", port)): value["function"] for port, value in bsdl["ports"].items()}
    for cell in cells:
        expect(f"direction of {cell['port']}", ports.get(cell["port"]), "out" if cell["cell"] == "output" else "in")
    for port in TAP_PINS.values():
        expect(f"direction of {port}", ports.get(port), "out" if port == "tdo" else "in")
    pins = {bsdl_port(re.sub(r"\.(\d+)$", r"(\1)", port)): number for number, port in bsdl["pins"].items()}
    for cell in cells:
        expect(f"pin of {cell['port']}", pins.get(cell["port"]), str(pads.get(cell["pad"])))
    for port in TAP_PINS.values():
        expect(f"pin of {port}", pins.get(port), str(pads.get(f"u_pad_{port}")))
    expect("pins mapped", len(pins), len(pads))
    return register


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)})
    for number, (target, source) in enumerate(ASSIGN.findall(text)):
        cells[f"assign {number}"] = ("assign", {"A": source.lstrip("\\"), "X": target.lstrip("\\")})
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise SystemExit(f"BOUNDARY FAIL: {path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise SystemExit(f"BOUNDARY FAIL: no cells read from {path}")
    return cells, drivers, loads


# flops, pads and undriven nets behind a net through combinational cells, and the nets passed on the way
def fan_in(net, cells, drivers):
    sources = set()
    nets = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        if net not in drivers:
            sources.add(f"net {net}")
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master) or pin == "p2c" or pin.startswith("L_"):
            sources.add(name)
        else:
            pending += [other for input_pin, other in pins.items() if input_pin not in OUTPUT_PINS and other]
    return sources, nets


# whether a net reaches the given cell pin through buffers
def buffered_load(net, cells, loads, wanted, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return False
    seen.add(net)
    for name, pin in loads.get(net, []):
        if (name, pin) == wanted:
            return True
        if BUFFER.match(cells[name][0]) and pin == "A" and buffered_load(cells[name][1].get("X", ""), cells, loads,
                                                                         wanted, seen):
            return True
    return False


def buffered_driver(net, cells, drivers):
    while net in drivers:
        name, _ = drivers[net]
        if not BUFFER.match(cells[name][0]):
            return name
        net = cells[name][1].get("A", "")
    return None


# the net that a pad multiplexer passes in function, behind buffers and the scan multiplexer that scan
# insertion puts in front of each out_soft cell
def functional_source(net, cells, drivers):
    while net in drivers:
        name, _ = drivers[net]
        master, pins = cells[name]
        if BUFFER.match(master):
            net = pins.get("A", "")
        elif name.startswith("u_core.u_scan_mux_"):
            net = pins.get("A0", "")
        else:
            break
    return net


def check_netlist(path, cells, register, problems):
    before = len(problems)
    netlist, drivers, loads = read_netlist(path)
    by_instance = {cell["instance"] + ".serial_out_reg": cell for cell in cells}
    flops = sorted(name for name in netlist if re.fullmatch(r"u_boundary\.\w+\.serial_out_reg", name))
    if set(flops) != set(by_instance):
        problems.add(f"{path}: capture flops {len(flops)}, not those of the table: "
                     f"{' '.join(sorted(set(flops) ^ set(by_instance))[:6])}")
        return
    tdi = netlist.get("u_pad_tdi", (None, {}))[1].get("p2c")
    tdo_pad = netlist.get("u_pad_tdo", (None, {}))[1].get("c2p")
    if not tdi or not tdo_pad:
        problems.add(f"{path}: no tdi or tdo pad")
        return

    # each capture flop's data input has exactly one chain neighbour before it
    previous = {}
    observed = {}
    cones = {}
    for flop in flops:
        sources, nets = fan_in(netlist[flop][1].get("D", ""), netlist, drivers)
        cones[flop] = nets
        chain = sorted(source for source in sources if source in by_instance and source != flop)
        if "u_pad_tdi" in sources:
            chain.append("tdi")
        if len(chain) != 1 or flop not in sources:
            problems.add(f"{path}: {flop} takes {' '.join(chain) or 'no chain neighbour'}"
                         f"{'' if flop in sources else ' and does not hold its own value'}")
            continue
        previous[flop] = chain[0]
        observed[flop] = sorted(source for source in sources if source.startswith("u_pad_") and source != "u_pad_tdi")
    if len(problems) > before:
        return

    # tdi to tdo
    order = []
    following = {before_flop: flop for flop, before_flop in previous.items()}
    current = "tdi"
    while current in following and len(order) <= len(flops):
        current = following[current]
        order.append(current)
    tdo_flop = buffered_driver(tdo_pad, netlist, drivers)
    if tdo_flop is None:
        problems.add(f"{path}: no flop drives the tdo pad")
        return
    tdo_sources, _ = fan_in(netlist[tdo_flop][1].get("D", ""), netlist, drivers)
    last = sorted(source for source in tdo_sources if source in by_instance)
    if len(order) != len(flops) or last != order[-1:]:
        problems.add(f"{path}: the chain from tdi passes {len(order)} of {len(flops)} cells, "
                     f"and {tdo_flop} takes {' '.join(last) or 'none of them'}")
        return

    # position, port and cell kind against the table and the BSDL
    described_ports = {cell["bit"]: cell["port"] for cell in register}
    for position, flop in enumerate(order):
        cell = cells[position]
        ports = []
        if flop != cell["instance"] + ".serial_out_reg":
            problems.add(f"{path}: bit {cell['bit']} is {flop}, the table has {cell['instance']} ({cell['port']})")
            continue
        if cell["cell"] == "output":
            mux = cell["instance"] + ".u_mux.u_cell"
            master, pins = netlist.get(mux, (None, {}))
            held = buffered_driver(pins.get("A1", ""), netlist, drivers)
            held_sources = fan_in(netlist[held][1].get("D", ""), netlist, drivers)[0] if held in netlist else set()
            select = buffered_driver(pins.get("S", ""), netlist, drivers)
            for port_pad in (name for name, (master, _) in netlist.items() if name.startswith("u_pad_")):
                if buffered_load(pins.get("X", ""), netlist, loads, (port_pad, "c2p")):
                    ports.append(port_pad)
            core_value = functional_source(pins.get("A0", ""), netlist, drivers)
            if master is None or core_value not in cones[flop] or flop not in held_sources \
                    or select is None or not select.endswith("bsr_drive_reg"):
                problems.add(f"{path}: bit {cell['bit']}: the multiplexer {mux} does not take the core value, "
                             f"the update flop and the drive select")
        else:
            ports = observed[flop]
        if ports != [cell["pad"]]:
            problems.add(f"{path}: bit {cell['bit']} ({flop}) is at {' '.join(ports) or 'no pad'}, "
                         f"the table has {cell['pad']}")
        if described_ports.get(cell["bit"]) != cell["port"]:
            problems.add(f"{path}: bit {cell['bit']} is {cell['port']}, "
                         f"the BSDL has {described_ports.get(cell['bit'])}")
    if len(problems) == before:
        print(f"{path}: tdi, {' '.join(cell['port'] for cell in cells)}, {tdo_flop}")
        print(f"{path}: {len(order)} cells in the order of the table and the BSDL, each at its own pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=Path("rtl/boundary_cells.csv"))
    parser.add_argument("--bsdl", type=Path, default=Path("views/clary_bdm.bsdl"))
    parser.add_argument("--tap", type=Path, default=Path("rtl/bdm_tap.sv"))
    parser.add_argument("--padring", type=Path, default=Path("flow/padring.tcl"))
    parser.add_argument("--netlist", action="append", default=[], help="netlist to trace, may be given again")
    args = parser.parse_args()
    for path in [args.table, args.bsdl, args.tap, args.padring] + args.netlist:
        if not Path(path).is_file():
            print(f"BOUNDARY FAIL: missing file {path}")
            return 1

    problems = Problems()
    cells = read_table(args.table)
    bsdl = parse_bsdl(args.bsdl)
    register = check_bsdl(bsdl, cells, read_rtl_tap(args.tap), read_pad_order(args.padring), problems)
    if not problems:
        print(f"{args.bsdl}: {len(register)} cells, opcodes, IDCODE, capture, access and pins as in {args.table}, "
              f"{args.tap} and {args.padring}")
    for path in args.netlist:
        check_netlist(path, cells, register, problems)
    if problems:
        print(f"BOUNDARY FAIL: {len(problems)} errors")
        return 1
    print("BOUNDARY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
