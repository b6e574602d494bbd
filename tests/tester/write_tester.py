#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from trace_chains import CHAINS, is_scan_flop, pad_driver, read_netlist, scan_loads  # noqa: E402

IR_IDCODE = 0b0001
IR_SCAN = 0b0010
IR_MBIST = 0b0011
IR_BYPASS = 0b1111
IR_CAPTURE = 0b0001
IR_LENGTH = 4
IDCODE = 0x2B0D1001
MBIST_LENGTH = 10
INSTRUCTIONS = {0b0001: "IDCODE", 0b0010: "SCAN", 0b0011: "MBIST", 0b0100: "SAMPLE", 0b0101: "CLAMP",
                0b0110: "EXTEST"}
IR_SAMPLE = 0b0100
IR_CLAMP = 0b0101
IR_EXTEST = 0b0110
BOUNDARY_TABLE = "rtl/boundary_cells.csv"

# pin columns of the boundary file, in the order that the vectors bench reads them
INPUT_PINS = [f"in_i[{bit}]" for bit in range(8)] + [f"in_q[{bit}]" for bit in range(8)] + [
    "in_valid", "in_clk", "spi_sck", "spi_cs_n", "spi_mosi", "test_mode", "rst_n"]
OUTPUT_PINS = [f"out_soft[{bit}]" for bit in range(16)] + ["out_valid", "out_clk", "spi_miso", "irq"]
IDLE_PINS = {pin: 0 for pin in INPUT_PINS} | {"spi_cs_n": 1, "test_mode": 1, "rst_n": 1}

# march c- takes 10,240 clk cycles at 100 MHz after the run bit has crossed and the hold-off has passed,
# and the wait below gives 12,000 cycles
MBIST_WAIT_TCK = 1200
MBIST_EARLY_POLL_TCK = 50

TCK_PERIOD_NS = 100
CLK_PERIOD_NS = 40

NEXT_STATE = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}


def port_of_chain(chain):
    return f"in_i[{chain}]" if chain < 8 else f"in_q[{chain - 8}]"


# chains from the scan-in pad to the scan-out mux, with the inversion from the pad to each flop
def trace(chain, cells, loads):
    source = f"u_pad_in_i_{chain}" if chain < 8 else f"u_pad_in_q_{chain - 8}"
    mux = f"u_core.u_scan_mux_{chain}"
    sink = f"u_pad_out_soft_{chain}"
    if source not in cells:
        raise SystemExit(f"chain {chain}: pad {source} not found")
    net = cells[source][1].get("p2c", "")
    members = []
    inverted = 0
    while True:
        found = scan_loads(net, cells, loads)
        if len(found) != 1:
            last = members[-1][0] if members else source
            raise SystemExit(f"chain {chain}: after {last} the scan path reaches {len(found)} loads")
        name, flip = found[0]
        inverted ^= int(flip)
        if name.startswith("u_core.u_scan_mux_"):
            break
        if any(name == member for member, _, _ in members):
            raise SystemExit(f"chain {chain}: loop at {name}")
        members.append((name, cells[name][0], inverted))
        net = cells[name][1].get("Q", "")
    if name != mux or not pad_driver(cells[mux][1].get("X", ""), cells, loads, sink):
        raise SystemExit(f"chain {chain}: does not end on {mux} and {sink}")
    return members, inverted


def read_chains(netlist):
    cells, loads = read_netlist(netlist)
    chains = [trace(chain, cells, loads) for chain in range(CHAINS)]
    scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    chained = {name for members, _ in chains for name, _, _ in members}
    if scan_flops != chained or sum(len(members) for members, _ in chains) != len(chained):
        raise SystemExit(f"{len(scan_flops)} scan flops, {len(chained)} on chains")
    return chains


class Tap:
    def __init__(self, cells=None):
        self.state = "Test-Logic-Reset"
        self.pins = dict(IDLE_PINS, rst_n=0)
        self.trst_n = 0
        self.lines = []
        self.cells = cells
        self.instruction = "IDCODE"
        self.pending_instruction = "IDCODE"
        self.held = {pin: 0 for pin in OUTPUT_PINS}
        self.pending_held = None
        self.core_known = False
        self.toggle_clock = False

    @property
    def rst_n(self):
        return self.pins["rst_n"]

    @rst_n.setter
    def rst_n(self, value):
        self.pins["rst_n"] = value

    @property
    def test_mode(self):
        return self.pins["test_mode"]

    # what the core drives, as far as the interface defines it
    def core_value(self, pin):
        if pin == "out_clk":
            return str(self.pins["in_clk"])
        if not self.core_known or not self.pins["rst_n"] or pin.startswith("out_soft"):
            return "X"
        if pin == "spi_miso":
            return "0" if self.pins["spi_cs_n"] else "X"
        return "0"

    def expected_pins(self):
        if self.instruction in ("EXTEST", "CLAMP"):
            return "".join(str(self.held[pin]) for pin in OUTPUT_PINS)
        return "".join(self.core_value(pin) for pin in OUTPUT_PINS)

    # the instruction changes and the update flops load on the falling tck edge, ahead of the strobe
    def step(self, tms, tdi=0, tdo="Z", comment=""):
        if not self.trst_n or self.state == "Test-Logic-Reset":
            self.instruction = self.pending_instruction = "IDCODE"
        if not self.trst_n:
            self.held = {pin: 0 for pin in OUTPUT_PINS}
        if self.state == "Update-IR":
            self.instruction = self.pending_instruction
            if self.instruction in ("EXTEST", "CLAMP"):
                self.core_known = False
        if self.state == "Update-DR" and self.instruction in ("SAMPLE", "EXTEST") and self.pending_held:
            self.held = dict(self.pending_held)
        if self.state == "Update-DR":
            self.pending_held = None
        if self.toggle_clock:
            self.pins["in_clk"] ^= 1
        self.lines.append((self.rst_n, self.trst_n, self.test_mode, tms, tdi, tdo, self.state, comment,
                           "".join(str(self.pins[pin]) for pin in INPUT_PINS), self.expected_pins()))
        self.state = "Test-Logic-Reset" if not self.trst_n else NEXT_STATE[self.state][tms]

    def power_up(self, cycles=4):
        self.rst_n = 0
        self.trst_n = 0
        for cycle in range(cycles):
            self.step(1, comment="rst_n and trst_n low" if cycle == 0 else "")
        self.rst_n = 1
        self.trst_n = 1
        self.core_known = True

    # rst_n low with in_clk toggling on every line, since the tck-domain files have no free-running clock
    def core_reset(self, cycles, comment):
        self.rst_n = 0
        self.toggle_clock = True
        for cycle in range(cycles):
            self.step(0, comment=comment if cycle == 0 else "")
        self.rst_n = 1
        self.core_known = True
        for cycle in range(4):
            self.step(0, comment="in_clk running" if cycle == 0 else "")
        self.toggle_clock = False
        self.pins["in_clk"] = 0

    def reset(self):
        for cycle in range(5):
            self.step(1, comment="five TMS high to Test-Logic-Reset" if cycle == 0 else "")

    def idle(self, cycles, comment=""):
        if self.state != "Run-Test/Idle":
            self.step(0)
        for cycle in range(cycles):
            self.step(0, comment=comment if cycle == 0 else "")

    # shifts bits into a register of the given length, with the expected capture bits (None for no compare);
    # bits past the register length come out as they went in
    def shift(self, length, tdi_bits, captured, comment):
        total = len(tdi_bits)
        for index, bit in enumerate(tdi_bits):
            if index < length:
                expected = "X" if captured[index] is None else str(captured[index])
            else:
                expected = str(tdi_bits[index - length])
            self.step(int(index == total - 1), bit, expected, comment if index == 0 else "")
        self.step(1)
        self.step(0)

    def ir_scan(self, code, comment):
        self.step(1)
        self.step(1)
        self.step(0)
        self.step(0)
        self.pending_instruction = INSTRUCTIONS.get(code, "BYPASS")
        self.shift(IR_LENGTH, bits(code, IR_LENGTH), bits(IR_CAPTURE, IR_LENGTH), comment)

    def dr_scan(self, length, tdi_bits, captured, comment):
        self.step(1)
        self.step(0)
        self.step(0)
        self.shift(length, tdi_bits, captured, comment)

    # the boundary register with its capture from the pins as they stand, then the load for the update flops;
    # extra bits in front of the load show the register length
    def boundary_scan(self, load, comment, extra=()):
        captured = []
        for cell in self.cells:
            if cell["cell"] == "output":
                value = self.core_value(cell["port"])
                captured.append(None if value == "X" else int(value))
            else:
                captured.append(self.pins[cell["port"]])
        self.pending_held = {pin: load.get(pin, 0) for pin in OUTPUT_PINS}
        self.dr_scan(len(self.cells), list(extra) + [load.get(cell["port"], 0) for cell in self.cells], captured,
                     comment)
def bits(value, count):
    return [(value >> index) & 1 for index in range(count)]


def header(command, lines):
    return "".join(f"# {line}\n" for line in [f"written by {command}"] + lines)


TAP_TIMING = [
    f"one line per TCK cycle of {TCK_PERIOD_NS} ns (10 MHz)",
    "tck is 1 at 0 ns, falls at 25 ns and rises at 75 ns",
    "rst_n, trst_n, test_mode, tms and tdi are driven at 0 ns, tdo is strobed at 70 ns",
    "tdo: 0 or 1 compare, Z not driven, X no compare",
    "the state is the TAP controller state during the cycle, left at the rising tck edge",
]


def write_tap(path, command, tap, notes):
    with open(path, "w") as handle:
        handle.write(header(command, TAP_TIMING + notes))
        handle.write("# cycle rst_n trst_n test_mode tms tdi tdo state comment\n")
        for cycle, (rst_n, trst_n, test_mode, tms, tdi, tdo, state, comment, _, _) in enumerate(tap.lines):
            handle.write(f"{cycle:7d} {rst_n} {trst_n} {test_mode} {tms} {tdi} {tdo} {state:<16s} {comment}".rstrip()
                         + "\n")


def tap_idcode():
    tap = Tap()
    tap.power_up()
    tap.reset()
    tap.idle(2)
    tap.dr_scan(32, [0] * 32, bits(IDCODE, 32), f"IDCODE after reset, 0x{IDCODE:08X} LSB first")
    tap.ir_scan(IR_IDCODE, "IDCODE instruction, captures 0001")
    pattern = bits(0xC3A55A3C, 32)
    tap.dr_scan(32, pattern + [0] * 32, bits(IDCODE, 32), "IDCODE again, then the 32 bits shifted in")
    tap.ir_scan(IR_BYPASS, "BYPASS instruction")
    tap.dr_scan(1, [1, 0, 1, 1, 0, 0, 1, 0], [0], "bypass captures 0 and delays tdi by one cycle")
    tap.ir_scan(0b0000, "all-zeros code, also BYPASS")
    tap.dr_scan(1, [0, 1, 1, 0, 1, 0, 0, 1], [0], "bypass again")
    tap.reset()
    return tap


def tap_mbist():
    tap = Tap()
    tap.power_up()
    tap.reset()
    tap.idle(2)
    tap.ir_scan(IR_MBIST, "MBIST instruction")
    tap.dr_scan(MBIST_LENGTH, [1] + [0] * 9, [0] * MBIST_LENGTH, "run = 1, captures run 0, done 0, fail 0")
    tap.idle(MBIST_EARLY_POLL_TCK, "March C- running")
    tap.dr_scan(MBIST_LENGTH, [1] + [0] * 9, [1] + [0] * 9, "poll during the March: run 1, done 0, fail 0")
    tap.idle(MBIST_WAIT_TCK, "March C- running")
    tap.dr_scan(MBIST_LENGTH, [0] * MBIST_LENGTH, [1, 1] + [0] * 8, "result: run 1, done 1, fail[7:0] 0; run = 0")
    tap.dr_scan(MBIST_LENGTH, [0] * MBIST_LENGTH, [0, 1] + [0] * 8, "run 0, done 1, fail[7:0] 0")
    tap.reset()
    return tap


def tap_scan():
    tap = Tap()
    tap.power_up()
    tap.reset()
    tap.idle(2)
    tap.ir_scan(IR_SCAN, "SCAN instruction")
    tap.idle(4, "scan selected, TCK may stop here")
    return tap


def read_boundary_cells(path):
    with open(path, newline="") as handle:
        cells = sorted(({"bit": int(row["bit"]), "port": row["port"], "cell": row["cell"]}
                        for row in csv.DictReader(handle)), key=lambda cell: cell["bit"])
    if [cell["bit"] for cell in cells] != list(range(len(cells))):
        raise SystemExit(f"{path}: bits are not 0 to {len(cells) - 1}")
    inputs = sorted(cell["port"] for cell in cells if cell["cell"] != "output")
    outputs = sorted(cell["port"] for cell in cells if cell["cell"] == "output")
    if inputs != sorted(INPUT_PINS) or outputs != sorted(OUTPUT_PINS):
        raise SystemExit(f"{path}: the cells are not those of the pin columns")
    return cells


def walking(pins):
    patterns = []
    for one in (1, 0):
        for pin in pins:
            patterns.append(({other: int(other == pin) ^ (1 - one) for other in pins},
                             f"walking {'one' if one else 'zero'}, {pin} {one}"))
    return patterns


def tap_boundary(cells):
    tap = Tap(cells)
    tap.toggle_clock = True
    tap.power_up(8)
    tap.toggle_clock = False
    tap.pins["in_clk"] = 0
    tap.reset()
    tap.idle(2)

    # sample the pins in function, then preload the first output pattern
    tap.ir_scan(IR_SAMPLE, "SAMPLE/PRELOAD instruction")
    data = [pin for pin in INPUT_PINS if pin.startswith("in_i") or pin.startswith("in_q")] + ["in_valid", "spi_mosi"]
    for phase in (0, 1):
        for position, pin in enumerate(data):
            tap.pins[pin] = (position + phase) % 2
        tap.idle(2, f"data inputs {'1010' if phase else '0101'} from in_i[0]")
        tap.boundary_scan({}, "sample, 43 cells, then 8 bits that come out as they went in",
                          extra=[1, 1, 0, 1, 0, 0, 1, 0])
    for pin in data:
        tap.pins[pin] = 0
    outputs = walking(OUTPUT_PINS)
    tap.boundary_scan(outputs[0][0], f"preload {outputs[0][1]}")

    # outputs walk with the inputs at 0, then the inputs walk with the outputs at 0
    tap.ir_scan(IR_EXTEST, "EXTEST instruction, pins show the preload")
    tap.pins = {pin: 0 for pin in INPUT_PINS}
    for load, comment in outputs[1:]:
        tap.idle(2)
        tap.boundary_scan(load, f"load {comment}")
    tap.idle(2)
    tap.boundary_scan({}, "load 0 on every output")
    inputs = walking(INPUT_PINS)
    for pattern, comment in inputs:
        tap.pins = dict(pattern)
        tap.idle(2, f"apply {comment}")
        tap.boundary_scan({}, "capture")

    # clamp holds the last load with the bypass register selected
    alternate = {pin: position % 2 for position, pin in enumerate(OUTPUT_PINS)}
    tap.pins = {pin: 0 for pin in INPUT_PINS}
    tap.idle(2)
    tap.boundary_scan(alternate, "load 0101 on the outputs from out_soft[0]")
    tap.ir_scan(IR_CLAMP, "CLAMP instruction, pins hold the last load")
    tap.dr_scan(1, [1, 0, 0, 1, 1, 0, 1, 0], [0], "bypass captures 0 and delays tdi by one cycle")
    tap.idle(4)

    # back to the core, which needs rst_n after a boundary test
    tap.pins = dict(IDLE_PINS)
    tap.ir_scan(IR_BYPASS, "BYPASS instruction, outputs back on the core")
    tap.core_reset(8, "rst_n low with in_clk running")
    tap.reset()
    return tap


BOUNDARY_TIMING = TAP_TIMING[:2] + [
    "trst_n, tms, tdi and every system input are driven at 0 ns, tdo and every system output are strobed at 70 ns",
    "tdo: 0 or 1 compare, Z not driven, X no compare",
    "inputs: " + " ".join(INPUT_PINS),
    "outputs: " + " ".join(OUTPUT_PINS) + ", 0 or 1 compare, X no compare",
    "the state is the TAP controller state during the cycle, left at the rising tck edge",
]


def write_boundary(path, command, tap, notes):
    with open(path, "w") as handle:
        handle.write(header(command, BOUNDARY_TIMING + notes))
        handle.write("# cycle trst_n tms tdi tdo inputs outputs state comment\n")
        for cycle, (_, trst_n, _, tms, tdi, tdo, state, comment, inputs, outputs) in enumerate(tap.lines):
            handle.write(f"{cycle:7d} {trst_n} {tms} {tdi} {tdo} {inputs} {outputs} {state:<16s} {comment}".rstrip()
                         + "\n")


SCAN_TIMING = [
    f"one line per in_clk cycle of {CLK_PERIOD_NS} ns (25 MHz)",
    "in_clk rises at 0 ns and falls at 20 ns, so a line's inputs are taken by the rising edge that starts the next line",
    "in_valid (scan enable) and the scan inputs are driven at 3 ns, out_soft is strobed at 35 ns",
    "static: test_mode 1, rst_n 1, trst_n 1, tms 0, tck stopped, spi_cs_n 1, spi_sck 0, spi_mosi 0",
    "the TAP holds SCAN from tap_scan.vec, which is applied first",
    "scan_in is in_i[0] to in_i[7] then in_q[0] to in_q[7] (chains 0 to 15), out_soft is out_soft[0] to out_soft[15]",
    "out_soft: 0 or 1 compare, X no compare",
]


def write_scan(path, command, lines, notes):
    with open(path, "w") as handle:
        handle.write(header(command, SCAN_TIMING + notes))
        handle.write("# cycle in_valid scan_in out_soft comment\n")
        for cycle, (valid, scan_in, expected, comment) in enumerate(lines):
            handle.write(f"{cycle:7d} {valid} {''.join(map(str, scan_in))} {''.join(expected)} {comment}".rstrip()
                         + "\n")


# 0011 with a phase of its own on every chain, so a chain reads its own delayed input
def scan_flush(chains):
    longest = max(len(members) for members, _ in chains)
    cycles = 2 * longest + 8
    data = [[int((cycle + chain) % 4 >= 2) for chain in range(CHAINS)] for cycle in range(cycles)]
    lines = []
    for cycle in range(cycles):
        expected = []
        for chain, (members, inverted) in enumerate(chains):
            shifted = cycle - len(members)
            expected.append(str(data[shifted][chain] ^ inverted) if shifted >= 0 else "X")
        lines.append((1, data[cycle], expected, "shift" if cycle == 0 else ""))
    return lines


def chain_table(path, command, chains, netlist):
    with open(path, "w") as handle:
        handle.write(header(command, [
            f"scan chains of {netlist}",
            "each chain lists its flops from the scan input (position 1) to the scan output,",
            "with the inversion from the scan-input pad to the flop's scan data pin",
        ]))
        for chain, (members, inverted) in enumerate(chains):
            handle.write(f"chain {chain} scan_in {port_of_chain(chain)} scan_out out_soft[{chain}] "
                         f"length {len(members)} inverted {inverted}\n")
            for position, (name, master, parity) in enumerate(members, 1):
                handle.write(f"  {position:4d} {name} {master} {parity}\n")


def read_chain_table(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "chain":
                chains.append(([], int(fields[9])))
            else:
                chains[-1][0].append((fields[1], fields[2], int(fields[3])))
    return chains


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_$]", name) else name


def vectors(args, command):
    chains = read_chains(args.netlist)
    out = args.out
    chain_table(f"{out}/scan_chains.txt", command, chains, args.netlist)
    lengths = [len(members) for members, _ in chains]
    write_tap(f"{out}/tap_idcode.vec", command, tap_idcode(),
              ["static: in_clk running, in_i, in_q and in_valid 0, spi_cs_n 1, spi_sck 0, spi_mosi 0"])
    write_tap(f"{out}/tap_mbist.vec", command, tap_mbist(), [
        "static: in_clk free-running at 100 MHz from the first cycle, in_i, in_q and in_valid 0, spi_cs_n 1,",
        "spi_sck 0, spi_mosi 0",
        "fail bit 2b + f of the result is the SRAM of bank b, buffer f",
    ])
    write_tap(f"{out}/tap_scan.vec", command, tap_scan(),
              ["static: in_clk running, in_i, in_q and in_valid 0, spi_cs_n 1, spi_sck 0, spi_mosi 0"])
    cells = read_boundary_cells(BOUNDARY_TABLE)
    write_boundary(f"{out}/tap_boundary.vec", command, tap_boundary(cells), [
        f"boundary-scan register of {BOUNDARY_TABLE}, {len(cells)} cells, shifted bit 0 first",
        "in_clk is driven by the file and toggles on every line around each rst_n pulse",
    ])
    write_scan(f"{out}/scan_flush.vec", command, scan_flush(chains),
               [f"chain lengths {' '.join(map(str, lengths))}"])

    # one random load and the capture inputs, for the capture on both netlists
    generator = random.Random(args.seed)
    load = {name: generator.randint(0, 1) for members, _ in chains for name, _, _ in members}
    capture_in = [generator.randint(0, 1) for _ in range(CHAINS)]
    with open(f"{out}/capture_load.txt", "w") as handle:
        handle.write(header(command, [f"load of the capture pattern, seed {args.seed}"]))
        handle.write("capture_in " + "".join(map(str, capture_in)) + "\n")
        for members, _ in chains:
            for name, _, _ in members:
                handle.write(f"{name} {load[name]}\n")

    # the synthesized netlist has no chains, so its flops are matched by name and forced
    synth_cells, _ = read_netlist(args.synth)
    synth_flops = {name for name, (master, _) in synth_cells.items() if re.match(r"sg13g2_s?df", master)}
    matched = sorted(set(load) & synth_flops)
    only_routed = sorted(set(load) - synth_flops)
    only_synth = sorted(synth_flops - set(load))
    with open(f"{out}/capture_match.txt", "w") as handle:
        handle.write(header(command, [f"scan flops of {args.netlist} against the flops of {args.synth}"]))
        handle.write(f"matched {len(matched)}\nonly_routed {len(only_routed)}\nonly_synth {len(only_synth)}\n")
        for name in only_routed:
            handle.write(f"only_routed {name}\n")
        for name in only_synth:
            handle.write(f"only_synth {name} {synth_cells[name][0]}\n")
    with open(f"{out}/capture_deposit.svh", "w") as handle:
        handle.write(f"// written by {command}\n")
        handle.write("localparam logic [15:0] CAPTURE_IN = 16'b" + "".join(map(str, reversed(capture_in))) + ";\n")
        handle.write("task automatic force_flops();\n")
        for name in matched:
            handle.write(f"  force dut.{escaped(name)}.deposit_d = 1'b{load[name]};\n")
            handle.write(f"  force dut.{escaped(name)}.deposit_clk = 1'b0;\n")
        handle.write("endtask\n\ntask automatic clock_flops();\n")
        for name in matched:
            handle.write(f"  force dut.{escaped(name)}.deposit_clk = 1'b1;\n")
        handle.write("endtask\n\ntask automatic release_flops();\n")
        for name in matched:
            handle.write(f"  release dut.{escaped(name)}.deposit_d;\n")
            handle.write(f"  release dut.{escaped(name)}.deposit_clk;\n")
        handle.write("endtask\n\ntask automatic dump_flops(input int handle);\n")
        for name in matched:
            handle.write(f"  $fdisplay(handle, \"{name} %b\", dut.{escaped(name)}.Q);\n")
        handle.write("endtask\n")
    print(f"chains {len(chains)}, lengths {' '.join(map(str, lengths))}")
    print(f"flops matched by name {len(matched)}, only routed {len(only_routed)}, only synthesized {len(only_synth)}")
    return 0


def read_load(out):
    load = {}
    capture_in = None
    with open(f"{out}/capture_load.txt") as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "capture_in":
                capture_in = [int(bit) for bit in fields[1]]
            else:
                load[fields[0]] = int(fields[1])
    return load, capture_in


# load, one capture with the scan enable low, and unload, with the expected bits from the synthesized capture
def capture(args, command):
    out = args.out
    chains = read_chain_table(f"{out}/scan_chains.txt")
    load, capture_in = read_load(out)
    captured = {}
    with open(args.captured) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[1] not in ("0", "1", "x", "z"):
                raise SystemExit(f"{args.captured}: cannot read '{line.strip()}'")
            captured[fields[0]] = fields[1]
    longest = max(len(members) for members, _ in chains)

    # bit shifted in at load cycle t reaches position longest - t
    lines = []
    for cycle in range(longest):
        scan_in = []
        for members, _ in chains:
            position = longest - cycle
            if position <= len(members):
                name, _, parity = members[position - 1]
                scan_in.append(load[name] ^ parity)
            else:
                scan_in.append(0)
        lines.append([1, scan_in, ["X"] * CHAINS, "load" if cycle == 0 else ""])

    # the last flop shows its loaded value, then every flop its captured value from the last one down
    expected = []
    for members, inverted in chains:
        name, _, parity = members[-1]
        expected.append(str(load[name] ^ inverted ^ parity))
    lines.append([0, capture_in, expected, "capture, scan enable low"])
    masked = []
    missing = []
    for cycle in range(longest):
        expected = []
        for chain, (members, inverted) in enumerate(chains):
            if cycle < len(members):
                position = len(members) - cycle
                name, _, parity = members[position - 1]
                value = captured.get(name)
                if value is None:
                    missing.append(name)
                    expected.append("X")
                elif value in ("x", "z"):
                    masked.append(name)
                    expected.append("X")
                else:
                    expected.append(str(int(value) ^ inverted ^ parity))
            else:
                expected.append(str(inverted))
        lines.append([1, [0] * CHAINS, expected, "unload" if cycle == 0 else ""])
    write_scan(f"{out}/scan_capture.vec", command, lines, [
        f"load of seed {args.seed if args.seed is not None else 'as in capture_load.txt'}, one capture, unload",
        f"expected unload from the capture of the same load on the synthesized netlist, {len(masked)} bits X there",
    ])
    with open(f"{out}/capture_masked.txt", "w") as handle:
        handle.write(header(command, ["flops whose synthesized capture is unknown, not compared"]))
        for name in masked:
            handle.write(f"masked {name}\n")
        for name in missing:
            handle.write(f"missing {name}\n")
    print(f"capture vectors: {len(lines)} cycles, {len(masked)} bits unknown in the synthesized capture, "
          f"{len(missing)} flops without a synthesized value")
    return 0


# names of the flops behind the mismatches that the player reported
def misses(args, command):
    chains = read_chain_table(f"{args.out}/scan_chains.txt")
    longest = max(len(members) for members, _ in chains)
    pattern = re.compile(r"^MISS scan line (\d+) chain (\d+) expected (\S) got (\S)")
    count = 0
    with open(args.log) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            cycle, chain = int(match.group(1)), int(match.group(2))
            members = chains[chain][0]
            unload = cycle - longest - 1
            if 0 <= unload < len(members):
                where = members[len(members) - unload - 1][0]
            elif unload == -1:
                where = members[-1][0] + " (loaded value)"
            else:
                where = "shift path"
            print(f"miss chain {chain} cycle {cycle}: expected {match.group(3)}, got {match.group(4)}, {where}")
            count += 1
    return 1 if count else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["vectors", "capture", "misses"])
    parser.add_argument("--netlist")
    parser.add_argument("--synth")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int)
    parser.add_argument("--captured")
    parser.add_argument("--log")
    args = parser.parse_args()
    command = "tests/tester/write_tester.py " + " ".join(sys.argv[1:])
    if args.step == "vectors":
        if not args.netlist or not args.synth or args.seed is None:
            parser.error("vectors needs --netlist, --synth and --seed")
        return vectors(args, command)
    if args.step == "capture":
        if not args.captured:
            parser.error("capture needs --captured")
        return capture(args, command)
    if not args.log:
        parser.error("misses needs --log")
    return misses(args, command)


if __name__ == "__main__":
    sys.exit(main())
