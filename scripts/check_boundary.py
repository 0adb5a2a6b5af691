#!/usr/bin/env python3
"""Boundary cells at the signal ports of a placed or routed layout, a table of every port and a verdict"""

import argparse
import re
import sys
from collections import defaultdict

INPUT_COUNT = 209
OUTPUT_COUNT = 116
CLOCK_PORTS = ("clk", "tck")
MAX_DISTANCE = 10.0
MAX_TRANSITION = 150.0
PORT_LOAD = 50.0

# Orientation as a map of a point about the origin, as DEF and LEF define it
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def plain(name):
    """Name without the escapes of DEF and Verilog, so that both spell it alike."""
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name.replace("\\", "")


def port_order(name):
    """Buses in bit order"""
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def centre(rects):
    return ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
            (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        with open(path) as file:
            for line in file:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                keyword = fields[0]
                if macro is None:
                    if keyword == "MACRO":
                        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
                        masters[fields[1]] = macro
                    continue
                if pin is None:
                    if keyword == "SIZE":
                        macro["size"] = (float(fields[1]), float(fields[3]))
                    elif keyword == "ORIGIN":
                        macro["origin"] = (float(fields[1]), float(fields[2]))
                    elif keyword == "PIN":
                        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                        macro["pins"][fields[1]] = pin
                        pin_name = fields[1]
                    elif keyword == "END" and len(fields) > 1 and fields[1] in masters \
                            and masters[fields[1]] is macro:
                        macro = None
                    continue
                if keyword == "DIRECTION":
                    pin["direction"] = fields[1]
                elif keyword == "USE":
                    pin["use"] = fields[1]
                elif keyword == "PORT":
                    in_port = True
                elif keyword == "END" and len(fields) == 1:
                    in_port = False
                elif keyword == "END" and fields[1] == pin_name:
                    pin = None
                elif in_port and keyword == "RECT":
                    start = 3 if fields[1] == "MASK" else 1
                    values = [float(value) for value in fields[start:start + 4]]
                    pin["rects"].append((min(values[0], values[2]), min(values[1], values[3]),
                                         max(values[0], values[2]), max(values[1], values[3])))
                elif in_port and keyword == "POLYGON":
                    start = 3 if fields[1] == "MASK" else 1
                    values = [float(value) for value in fields[start:] if value != ";"]
                    xs, ys = values[0::2], values[1::2]
                    pin["rects"].append((min(xs), min(ys), max(xs), max(ys)))
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


# DEF
def statements(lines):
    """Statements of a DEF section, each as its tokens up to the closing semicolon."""
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
        elif tokens and tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []
    if tokens:
        raise CheckError("DEF section ends inside a statement")


def parse_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise CheckError(f"point expected at {' '.join(tokens[index:index + 4])}")
    return float(tokens[index + 1]), float(tokens[index + 2])


def parse_pin(tokens, units):
    """Port name, net, direction, use and the centre of its shapes in um"""
    name = plain(tokens[1])
    pin = {"net": None, "direction": None, "use": "SIGNAL", "centre": None}
    ports = []
    shapes = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword == "NET":
                pin["net"] = plain(tokens[index + 2])
            elif keyword == "DIRECTION":
                pin["direction"] = tokens[index + 2]
            elif keyword == "USE":
                pin["use"] = tokens[index + 2]
            elif keyword == "PORT":
                shapes = {"rects": [], "place": None}
                ports.append(shapes)
            elif keyword in ("LAYER", "POLYGON"):
                if shapes is None:
                    shapes = {"rects": [], "place": None}
                    ports.append(shapes)
                at = index + 3
                while tokens[at] != "(":
                    at += 1
                points = []
                while at < len(tokens) and tokens[at] == "(":
                    points.append(parse_point(tokens, at))
                    at += 4
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                shapes["rects"].append((min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if shapes is None:
                    shapes = {"rects": [], "place": None}
                    ports.append(shapes)
                shapes["place"] = (parse_point(tokens, index + 2), tokens[index + 6])
        index += 1

    rects = []
    for shapes in ports:
        if shapes["place"] is None or not shapes["rects"]:
            continue
        (x, y), orient = shapes["place"]
        rotate = ROTATIONS[orient]
        for rect in shapes["rects"]:
            corners = [rotate(rect[0], rect[1]), rotate(rect[2], rect[3])]
            rects.append((x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if rects:
        cx, cy = centre(rects)
        pin["centre"] = (cx / units, cy / units)
    return name, pin


def read_connections(tokens, connections, net):
    """Adds the ( instance pin ) pairs of a line of a net; false once the options begin."""
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckError(f"connection of net {net} not understood")
        connections.append((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index += 4
    if index == len(tokens):
        return True
    if tokens[index] not in ("+", ";"):
        raise CheckError(f"net {net}: '{tokens[index]}' among its connections")
    return False


def read_def(path):
    units = None
    pins = {}
    components = {}
    nets = {}
    special = set()
    section = None
    body = []
    collecting = False
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.split(" ", 1)[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                    section = stripped.split()[0]
                    body = []
                continue
            if stripped == f"END {section}":
                if section == "PINS":
                    for tokens in statements(body):
                        name, pin = parse_pin(tokens, units)
                        pins[name] = pin
                elif section == "COMPONENTS":
                    for tokens in statements(body):
                        place = None
                        for index, token in enumerate(tokens):
                            if token in ("PLACED", "FIXED", "COVER"):
                                point = parse_point(tokens, index + 1)
                                place = (point[0] / units, point[1] / units, tokens[index + 5])
                        components[plain(tokens[1])] = {"master": tokens[2], "place": place}
                section = None
                continue
            if section in ("PINS", "COMPONENTS"):
                body.append(line)
            elif stripped.startswith("- "):
                # A net's connections come before its first option and may run over several lines
                fields = stripped.split()
                name = plain(fields[1])
                if section == "SPECIALNETS":
                    special.add(name)
                    continue
                connections = []
                nets[name] = connections
                collecting = read_connections(fields[2:], connections, name)
            elif section == "NETS" and collecting:
                collecting = read_connections(stripped.split(), connections, name)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for label, table in (("PINS", pins), ("COMPONENTS", components), ("NETS", nets)):
        if not table:
            raise CheckError(f"{path}: empty or missing {label} section")
    return pins, components, nets, special


# Netlist
def read_netlist(path):
    """Top module's port directions and each net's instance pins, with assign aliases merged"""
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    directions = {}
    aliases = {}
    connections = defaultdict(list)
    masters = {}

    def root(name):
        while aliases.get(name, name) != name:
            name = aliases[name]
        return name

    identifier = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for statement in text.split(";"):
        statement = statement.strip()
        if re.match(r"^endmodule\s+module\b", statement):
            raise CheckError("the netlist holds more than one module")
        if not statement or re.match(r"^(module|endmodule|wire)\b", statement):
            continue
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if match:
            for name in match.group(4).split(","):
                name = plain(name.strip())
                if match.group(2) is None:
                    directions[name] = match.group(1)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        directions[f"{name}[{bit}]"] = match.group(1)
            continue
        match = re.match(r"^assign\s+" + identifier + r"\s*=\s*" + identifier + r"\s*$", statement + " ", re.S)
        if match:
            left, right = root(plain(match.group(1))), root(plain(match.group(2)))
            if left != right:
                aliases[right] = left
            continue
        if statement.startswith("assign"):
            # A tie to a constant leaves the port off every cell, which the rule then reports
            if re.match(r"^assign\s+" + identifier + r"\s*=\s*\d+'[bh][01xz]+\s*$", statement + " ", re.S):
                continue
            raise CheckError(f"netlist statement not understood: {statement[:80]}")
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"netlist statement not understood: {statement[:80]}")
        master, instance = match.group(1), plain(match.group(2))
        masters[instance] = master
        for pin, net in re.findall(r"\.([^\s(]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", match.group(3)):
            if net.startswith("{"):
                # A bus pin takes a concatenation, its most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if not re.match(r"^\d+'", bit):
                        connections[plain(bit)].append((instance, f"{pin}[{len(bits) - 1 - index}]"))
            elif net and not re.match(r"^\d+'", net):
                connections[plain(net)].append((instance, pin))
    if not directions:
        raise CheckError(f"{path}: no port declarations")
    merged = defaultdict(set)
    for net, pins in connections.items():
        merged[root(net)].update(pins)
    return directions, {name: root(name) for name in directions}, merged, masters


# Timer results
def read_transitions(path):
    ports = {}
    load = None
    count = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "load":
                load = float(fields[1])
            elif fields[0] == "port" and len(fields) == 6:
                ports[fields[1]] = {"drivers": [] if fields[2] == "-" else fields[2].split(","),
                                    "port": float(fields[3]), "driver": float(fields[4]),
                                    "capacitance": float(fields[5])}
            elif fields[0] == "outputs":
                count = int(fields[1])
            else:
                raise CheckError(f"{path}: line not understood: {line.strip()}")
    if load != PORT_LOAD:
        raise CheckError(f"{path}: timed at a load of {load} fF, not {PORT_LOAD:g} fF")
    if count is None or count != len(ports):
        raise CheckError(f"{path}: {len(ports)} output lines for a count of {count}, file incomplete")
    return ports


# The rule, port by port
def pin_centre(masters, components, instance, pin):
    component = components[instance]
    master = masters.get(component["master"])
    if master is None or pin not in master["pins"] or not master["pins"][pin]["rects"]:
        return None
    if component["place"] is None or master["size"] is None:
        return None
    x, y, orient = component["place"]
    width, height = master["size"]
    rotate = ROTATIONS[orient]
    outline = [rotate(cx, cy) for cx in (0, width) for cy in (0, height)]
    left = min(point[0] for point in outline)
    bottom = min(point[1] for point in outline)
    ox, oy = master["origin"]
    px, py = centre(master["pins"][pin]["rects"])
    rx, ry = rotate(px + ox, py + oy)
    return x + rx - left, y + ry - bottom


def judge(name, pin, design, netlist, transitions):
    masters, pins, components, nets, special, cell_pins = design
    directions, port_nets, netlist_nets, netlist_masters = netlist
    row = {"port": name, "direction": pin["direction"].lower(), "cell": "-", "master": "-",
           "distance": None, "transition": None, "problems": []}
    problems = row["problems"]
    net = pin["net"]
    if net in special or net not in nets:
        problems.append(f"net {net} is not a signal net of the DEF")
        return row
    if pin["centre"] is None:
        problems.append("port has no placed shape")

    others = [entry for entry in nets[net] if entry[0] != "PIN"]
    ports = [entry[1] for entry in nets[net] if entry[0] == "PIN"]
    if ports != [name]:
        problems.append(f"net {net} joins ports {', '.join(ports)}")

    # Same connections in the netlist
    if directions.get(name) != pin["direction"].lower():
        problems.append(f"netlist direction {directions.get(name)}")
    listed = netlist_nets.get(port_nets.get(name), set())
    if set(others) != listed:
        problems.append(f"netlist connects {len(listed)} cell pins, DEF {len(others)}")
    for instance, _ in others:
        if netlist_masters.get(instance) != components[instance]["master"]:
            problems.append(f"{instance} is {netlist_masters.get(instance)} in the netlist")

    def lef_pin(instance, cell_pin):
        master = masters.get(components[instance]["master"])
        return master["pins"].get(cell_pin) if master else None

    if pin["direction"] == "INPUT":
        chosen = others
        if len(others) != 1:
            problems.append(f"{len(others)} cell pins on the net")
    else:
        chosen = [entry for entry in others
                  if lef_pin(*entry) and lef_pin(*entry)["direction"] in ("OUTPUT", "INOUT")]
        if len(chosen) != 1:
            problems.append(f"{len(chosen)} drivers on the net")
        extra = len(others) - len(chosen)
        if extra:
            problems.append(f"{extra} more {'load' if extra == 1 else 'loads'} on the net")

    if len(chosen) >= 1:
        # The nearest one stands in the table, so that a fault is shown against the cell meant
        located = [(entry, pin_centre(masters, components, *entry)) for entry in chosen]
        if pin["centre"] is not None:
            located.sort(key=lambda item: float("inf") if item[1] is None else
                         abs(item[1][0] - pin["centre"][0]) + abs(item[1][1] - pin["centre"][1]))
        (instance, cell_pin), location = located[0]
        row["cell"] = f"{instance}/{cell_pin}"
        row["master"] = components[instance]["master"]
        details = lef_pin(instance, cell_pin)
        if details is None:
            problems.append(f"pin {cell_pin} of {row['master']} is not in the LEF files")
        elif details["use"] in ("POWER", "GROUND"):
            problems.append(f"{cell_pin} is a supply pin")
        elif pin["direction"] == "INPUT" and details["direction"] != "INPUT":
            problems.append(f"{cell_pin} is not an input pin")
        if location is None:
            problems.append(f"no placement or pin shape for {instance}")
        elif pin["centre"] is not None:
            row["distance"] = abs(location[0] - pin["centre"][0]) + abs(location[1] - pin["centre"][1])
            if name not in CLOCK_PORTS and row["distance"] > MAX_DISTANCE:
                problems.append(f"{row['distance']:.1f} um from the port")

        if pin["direction"] == "OUTPUT":
            for other_pin, other_net in cell_pins[instance]:
                details = lef_pin(instance, other_pin)
                if other_pin != cell_pin and details and details["direction"] in ("OUTPUT", "INOUT") \
                        and len(nets[other_net]) > 1:
                    problems.append(f"{instance}/{other_pin} drives net {other_net} too")

    if pin["direction"] == "OUTPUT":
        timed = transitions.get(name)
        if timed is None:
            problems.append("no transition from the timer")
        else:
            row["transition"] = max(timed["port"], timed["driver"])
            if row["transition"] > MAX_TRANSITION:
                problems.append(f"{row['transition']:.0f} ps at {PORT_LOAD:g} fF")
            if timed["capacitance"] < PORT_LOAD:
                problems.append(f"timer saw {timed['capacitance']:.1f} fF on the net, under the load")
            drivers = sorted(f"{instance}/{cell_pin}" for instance, cell_pin in chosen)
            if sorted(timed["drivers"]) != drivers:
                problems.append(f"timer's drivers {','.join(timed['drivers']) or 'none'} differ from the DEF")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--transitions", required=True, help="output transitions written by the timer")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    try:
        masters = read_lefs(args.lef)
        pins, components, nets, special = read_def(args.def_file)
        netlist = read_netlist(args.netlist)
        transitions = read_transitions(args.transitions)

        cell_pins = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    if instance not in components:
                        raise CheckError(f"net {net} names {instance}, which is not a component")
                    cell_pins[instance].append((pin, net))
        design = (masters, pins, components, nets, special, cell_pins)

        signal = {name: pin for name, pin in pins.items()
                  if pin["use"] not in ("POWER", "GROUND") and name not in CLOCK_PORTS}
        inputs = sorted((name for name, pin in signal.items() if pin["direction"] == "INPUT"), key=port_order)
        outputs = sorted((name for name, pin in signal.items() if pin["direction"] == "OUTPUT"), key=port_order)
        others = sorted(set(signal) - set(inputs) - set(outputs))
        for clock in CLOCK_PORTS:
            if clock not in pins:
                raise CheckError(f"no clock port {clock} in the DEF")
        rows = [judge(name, pins[name], design, netlist, transitions) for name in inputs + outputs]
        clocks = [judge(name, pins[name], design, netlist, transitions) for name in CLOCK_PORTS]
    except (CheckError, OSError, KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
        line = f"FAIL boundary: check could not run: {type(error).__name__}: {error}"
        with open(args.report, "w") as report:
            report.write(line + "\n")
        print(line)
        return 1

    lines.append(f"Boundary cells of {args.def_file}, netlist {args.netlist}")
    lines.append(f"Rule: cell pin within {MAX_DISTANCE:g} um of the port (Manhattan, pin centres), "
                 f"outputs at most {MAX_TRANSITION:g} ps at {PORT_LOAD:g} fF at SS")
    lines.append("")
    header = f"{'port':<16} {'dir':<6} {'cell pin':<44} {'master':<22} {'um':>7} {'ps':>6}  result"
    lines.append(header)
    lines.append("-" * len(header))
    for row in rows + clocks:
        distance = "-" if row["distance"] is None else f"{row['distance']:.2f}"
        transition = "-" if row["transition"] is None else f"{row['transition']:.1f}"
        if row["port"] in CLOCK_PORTS:
            result = "clock root, not judged"
            if row["problems"]:
                result += ": " + "; ".join(row["problems"])
        else:
            result = "FAIL: " + "; ".join(row["problems"]) if row["problems"] else "ok"
        lines.append(f"{row['port']:<16} {row['direction']:<6} {row['cell']:<44} {row['master']:<22} "
                     f"{distance:>7} {transition:>6}  {result}")
    lines.append("")

    failed = [row["port"] for row in rows if row["problems"]]
    timed = [row for row in rows if row["transition"] is not None]
    lines.append(f"{len(inputs)} inputs, {len(outputs)} outputs judged; {len(rows) - len(failed)} pass, "
                 f"{len(failed)} fail")
    if timed:
        worst = max(timed, key=lambda row: row["transition"])
        lines.append(f"worst output transition at {PORT_LOAD:g} fF: {worst['port']} {worst['transition']:.1f} ps")
    for row in clocks:
        distance = "no cell" if row["distance"] is None else f"{row['distance']:.2f} um"
        lines.append(f"{row['port']} to its first cell {row['cell']}: {distance}")

    counts = []
    if len(inputs) != INPUT_COUNT:
        counts.append(f"{len(inputs)} inputs where {INPUT_COUNT} are expected")
    if len(outputs) != OUTPUT_COUNT:
        counts.append(f"{len(outputs)} outputs where {OUTPUT_COUNT} are expected")
    if others:
        counts.append(f"signal ports of another direction: {', '.join(others)}")
    if counts:
        lines.append(f"FAIL boundary: port count: {'; '.join(counts)}"
                     + (f"; and {len(failed)} ports break the rule: {' '.join(failed)}" if failed else ""))
    elif failed:
        lines.append(f"FAIL boundary: {len(failed)} ports break the rule: {' '.join(failed)}")
    else:
        lines.append(f"PASS boundary: {len(inputs)} inputs and {len(outputs)} outputs meet their boundary cells")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if counts or failed else 0


if __name__ == "__main__":
    sys.exit(main())
