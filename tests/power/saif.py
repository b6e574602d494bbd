#!/usr/bin/env python3
import re
import sys

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TZ \d+\) \(TX \d+\) \(TB \d+\))? \(TC (\d+)\)\)$")


def read_scopes(path):
    # nets of every instance path as name: (T1, TC)
    duration = None
    stack = []
    scopes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(DURATION "):
                duration = int(line[10:].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                stack.append(line[10:].strip())
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(TIMESCALE "):
                if line.replace(" ", "") != "(TIMESCALE1ps)":
                    raise ValueError(f"{path}: time unit {line} is not 1 ps")
            elif re.match(r"\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER)\b", line):
                continue
            else:
                match = ENTRY.match(line)
                if not match or not stack or stack[-1] is not None:
                    raise ValueError(f"{path}:{number}: cannot read {line!r}")
                nets = scopes.setdefault(tuple(stack[:-1]), {})
                nets[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if duration is None:
        raise ValueError(f"{path}: no DURATION")
    return duration, scopes


def read_saif(path, scope):
    duration, scopes = read_scopes(path)
    nets = scopes.get(tuple(scope))
    if not nets:
        raise ValueError(f"{path}: no nets in {'/'.join(scope)}")
    return duration, nets


def window_activity(main_path, start_path, scope):
    end, nets = read_saif(main_path, scope)
    start, high_at_start = read_saif(start_path, scope)
    if set(nets) != set(high_at_start):
        raise ValueError(f"{main_path} and {start_path} hold different nets")
    duration = end - start
    if duration <= 0:
        raise ValueError(f"window from {start} to {end} is empty")
    activity = {}
    for name, (high, toggles) in nets.items():
        toggles -= high_at_start[name][1]
        if toggles < 0 or high > duration:
            raise ValueError(f"net {name}: {toggles} toggles, high {high} of {duration}")
        activity[name] = (high, toggles)
    return duration, activity


def net_key(token):
    # net as the simulator names it, none for a constant
    token = token.strip()
    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", token):
        return None
    if token.startswith("\\"):
        return token[1:]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", token)
    if match:
        return f"{match.group(1)}\\[{match.group(2)}\\]"
    return token


def sta_name(token):
    # instance as the timer names it
    name = token[1:] if token.startswith("\\") else token
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^\s*(?:wire|\w+\s+\S+\s*\()", text, flags=re.M | re.S)
    if not header:
        raise ValueError(f"{path}: no module header")
    ports = []
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", header.group(2), flags=re.M):
        if width:
            ports += [f"{name}\\[{bit}\\]" for bit in range(int(width) + 1)]
        else:
            ports.append(name)
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(text, header.end(2)):
        pins = []
        for pin, nets in connection.findall(match.group(3)):
            if nets.startswith("{"):
                bits = re.findall(r"\\\S+\s|[^,{}\s]+", nets[1:-1])
                pins += [(f"{pin}\\[{len(bits) - 1 - index}\\]", net_key(bit)) for index, bit in enumerate(bits)]
            else:
                pins.append((pin, net_key(nets)))
        if pins:
            instances.append((sta_name(match.group(2)), pins))
    if not instances:
        raise ValueError(f"{path}: no instances")
    return ports, instances


def write_saif(path, duration, activity, netlist, top, instance):
    # the timer looks a SAIF net up as a pin of its scope, so every cell pin is written
    ports, instances = read_netlist(netlist)
    identifier = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
    missing = set()
    pins = 0

    def entry(name, key):
        high, toggles = activity[key]
        return f"({name} (T0 {duration - high}) (T1 {high}) (TC {toggles}))"

    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        handle.write(f"(DURATION {duration})\n(INSTANCE {top}\n (INSTANCE {instance}\n  (NET\n")
        for port in ports:
            if port not in activity:
                missing.add(port)
                continue
            handle.write(f"   {entry(port, port)}\n")
            pins += 1
        handle.write("  )\n")
        for name, connections in instances:
            if not identifier.fullmatch(name):
                raise ValueError(f"instance name {name} cannot be written to SAIF")
            lines = []
            for pin, key in connections:
                if key is None:
                    continue
                if key not in activity:
                    missing.add(key)
                    continue
                lines.append(f"    {entry(pin, key)}\n")
            if lines:
                handle.write(f"  (INSTANCE {name}\n   (NET\n{''.join(lines)}   )\n  )\n")
                pins += len(lines)
        handle.write(" )\n)\n)\n")
    if missing:
        raise ValueError(f"{len(missing)} nets of the netlist were not traced, for example {sorted(missing)[0]}")
    return pins


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif.py NETLIST RUN.saif RUN.saif.start OUTPUT.saif")
    netlist, main_path, start_path, output = sys.argv[1:]
    try:
        duration, activity = window_activity(main_path, start_path, ["TOP", "power_top", "tb", "dut"])
        pins = write_saif(output, duration, activity, netlist, "clary_bdm_tb", "dut")
    except (OSError, ValueError) as error:
        sys.exit(f"SAIF ERROR {error}")
    toggles = sum(toggles for high, toggles in activity.values())
    print(f"{len(activity)} nets and {pins} pins over {duration / 1000:.0f} ns, {toggles} net toggles")


if __name__ == "__main__":
    main()
