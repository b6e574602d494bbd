#!/usr/bin/env python3
import re
import sys


def parse_groups(text):
    # groups as (kind, name, attributes, children)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|'
                       r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot parse Liberty near: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(7):
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty")
    return root


def expression(function, names):
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    for word in re.findall(r"[A-Za-z_]\w*", text):
        if word not in names:
            raise ValueError(f"unknown name {word} in function {function!r}")
    text = re.sub(r"(\w+)\s*'", r"!\1", text)
    if re.search(r"[^\w\s!*+^()&|]", text):
        raise ValueError(f"unsupported operator in function {function!r}")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def async_edge(condition, pins):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", condition)
    if not match or match.group(2) not in pins:
        raise ValueError(f"unsupported asynchronous condition {condition!r}")
    pin = match.group(2)
    if match.group(1):
        return f"negedge {pin}", f"!{pin}"
    return f"posedge {pin}", pin


def cell_model(cell):
    _, name, attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") in ("output", "inout")]
    ports = [pin[1] for pin in pins if pin[2].get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin[1]};" for pin in outputs]

    states = []
    for group in children:
        if group[0] == "ff":
            state, state_n = [part.strip() for part in group[1].split(",")]
            group_attributes = group[2]
            clock = group_attributes["clocked_on"].strip()
            if clock not in inputs:
                raise ValueError(f"{name}: unsupported clock {clock!r}")
            if "preset" in group_attributes and "clear" in group_attributes:
                raise ValueError(f"{name}: flops with both clear and preset are not modelled")
            edges = [f"posedge {clock}"]
            lines.append(f"  reg {state};")
            body = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in group_attributes:
                    edge, active = async_edge(group_attributes[kind], inputs)
                    edges.append(edge)
                    body.append(f"if ({active}) {state} <= {value}; else ")
            next_state = expression(group_attributes["next_state"], inputs)
            lines.append(f"  always @({' or '.join(edges)}) {''.join(body)}{state} <= {next_state};")
            lines.append(f"  wire {state_n} = ~{state};")
            states += [state, state_n]
        elif group[0] == "latch":
            state, state_n = [part.strip() for part in group[1].split(",")]
            group_attributes = group[2]
            if "preset" in group_attributes or "clear" in group_attributes:
                raise ValueError(f"{name}: latches with clear or preset are not modelled")
            enable = expression(group_attributes["enable"], inputs)
            data = expression(group_attributes["data_in"], inputs)
            lines.append(f"  reg {state};")
            lines.append(f"  always_latch if ({enable}) {state} = {data};")
            lines.append(f"  wire {state_n} = ~{state};")
            states += [state, state_n]
        elif group[0] == "statetable":
            # only the integrated clock gates use a table, checked here row by row
            if not attributes.get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
                raise ValueError(f"{name}: statetable outside a clock gate")
            columns, state = [part.strip().strip('"') for part in group[1].split(",")]
            columns = columns.split()
            if columns[0] != "CLK":
                raise ValueError(f"{name}: unexpected statetable columns {columns}")
            enables = columns[1:]
            for row in group[2]["table"].split(","):
                fields = [field.split() for field in row.split(":")]
                values, result = fields[0], fields[2][0]
                if values[0] == "L":
                    expected = "H" if "H" in values[1:] else "L"
                else:
                    expected = "N"
                if "-" in values[1:] and values[0] == "L" or result != expected:
                    raise ValueError(f"{name}: statetable row {row.strip()!r} is not a latched OR")
            lines.append(f"  reg {state};")
            lines.append(f"  always_latch if (!CLK) {state} = {' | '.join(enables)};")
            states.append(state)

    names = set(inputs) | set(states)
    for pin in outputs:
        function = pin[2].get("function") or pin[2].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin[1]} has no function")
        value = expression(function, names)
        if "three_state" in pin[2]:
            value = f"({expression(pin[2]['three_state'], names)}) ? 1'bz : {value}"
        lines.append(f"  assign {pin[1]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cells.py NETLIST OUTPUT LIBERTY...")
    netlist, output, *liberties = sys.argv[1:]
    cells = {}
    for liberty in liberties:
        library = parse_groups(open(liberty).read())[3][0]
        cells.update((group[1], group) for group in library[3] if group[0] == "cell")

    # macros keep the kit's model, and cells that Liberty leaves out must be unconnected
    text = open(netlist).read()
    instances = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((\s*\)?)", text, flags=re.M)
    used = {name for name, empty in instances if name in cells}
    physical = {name for name, empty in instances if name not in cells and name.startswith("sg13g2_")}
    connected = sorted({name for name, empty in instances if name in physical and not empty.endswith(")")})
    if connected:
        sys.exit(f"connected cells without a Liberty view: {' '.join(connected)}")
    with open(output, "w") as handle:
        for name in sorted(used):
            handle.write(cell_model(cells[name]) + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")
    print(f"{len(used)} cell models and {len(physical)} empty ones in {output}")


if __name__ == "__main__":
    main()
