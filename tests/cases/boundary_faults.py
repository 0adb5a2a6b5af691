#!/usr/bin/env python3
"""Copies of a layout's DEF and netlist with boundary faults, and the judgement of the check's report on them"""

import argparse
import re
import sys

SLOW_MASTER = "HB1xp67_ASAP7_75t_R"
MOVE = 20000
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")


def plain(name):
    return name.replace("\\", "")


def read_report(path):
    """Rows of the check's table by port, and its summary lines"""
    rows = {}
    summary = {}
    in_table = False
    with open(path) as file:
        for line in file:
            fields = line.split(None, 6)
            if line.startswith("-----"):
                in_table = True
            elif not line.strip():
                in_table = False
            elif in_table and len(fields) == 7 and fields[1] in ("input", "output"):
                rows[fields[0]] = {"direction": fields[1], "cell": fields[2], "master": fields[3],
                                   "distance": None if fields[4] == "-" else float(fields[4]),
                                   "transition": None if fields[5] == "-" else float(fields[5]),
                                   "result": fields[6].strip()}
            elif line.startswith(("PASS boundary:", "FAIL boundary:")):
                summary["verdict"] = line.strip()
            elif re.match(r"^\d+ inputs, \d+ outputs judged", line):
                summary["inputs"] = int(line.split()[0])
    if not rows or "verdict" not in summary or "inputs" not in summary:
        sys.exit(f"boundary_faults: {path} holds no complete table")
    return rows, summary


def failing_ports(verdict):
    match = re.search(r"ports break the rule: (.*)$", verdict)
    return set(match.group(1).split()) if match else set()


def read_def(path):
    """Die, placed pins, component masters and the head lines of the nets"""
    die = None
    pins = {}
    masters = {}
    heads = {}
    section = None
    pin = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = numbers[:4]
            elif re.match(r"^(PINS|COMPONENTS|NETS) \d+ ;$", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "PINS":
                if stripped.startswith("- "):
                    pin = plain(stripped.split()[1])
                    net = re.search(r"\+ NET (\S+)", stripped)
                    pins[pin] = {"net": plain(net.group(1)) if net else None, "at": None}
                placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if placed and pin:
                    pins[pin]["at"] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                masters[plain(fields[1])] = fields[2]
            elif section == "NETS" and stripped.startswith("- "):
                fields = stripped.split()
                connections = re.findall(r"\( (\S+) (\S+) \)", stripped.split(" + ")[0])
                # Only nets whose connections end on the head line can give a pin away
                complete = " + " in stripped or stripped.endswith(";")
                heads[plain(fields[1])] = {"connections": [(plain(a), plain(b)) for a, b in connections],
                                           "complete": complete}
    if die is None or not pins or not masters or not heads:
        sys.exit(f"boundary_faults: {path} is not a complete DEF")
    return die, pins, masters, heads


def choose_faults(rows, die, pins, masters, heads):
    judged = {name: row for name, row in rows.items() if row["cell"] != "-" and not row["result"].startswith("clock")}
    inputs = [name for name, row in judged.items() if row["direction"] == "input"]
    outputs = [name for name, row in judged.items() if row["direction"] == "output"]
    taken = set()

    def first(candidates, test):
        for name in candidates:
            if name not in taken and test(name, rows[name]):
                taken.add(name)
                return name
        sys.exit("boundary_faults: no port of this layout can take the fault")

    def one_cell(name, row):
        net = pins[name]["net"] or ""
        return "cell pins on the net" not in row["result"] and (SIMPLE.match(net) or net == name)

    far = first(inputs, lambda name, row: one_cell(name, row) and "um from the port" not in row["result"])
    second = first(inputs, one_cell)
    netlist_only = first(inputs, one_cell)
    extra = first(outputs, lambda name, row: "more load" not in row["result"]
                  and (SIMPLE.match(pins[name]["net"] or "") or pins[name]["net"] == name))
    slow = first(outputs, lambda name, row: re.match(r"^(BUF|INV|HB)", row["master"])
                 and row["cell"].endswith("/Y") and SIMPLE.match(row["cell"][:-2]))
    inout = first(reversed(inputs), lambda name, row: True)

    # Donors: the input pin A of a buffer or inverter on a net of at least three pins and no port,
    # all three named without escapes
    used = {rows[name]["cell"].rsplit("/", 1)[0] for name in taken}
    donors = []
    for net, head in heads.items():
        if len(donors) == 3:
            break
        if not head["complete"] or len(head["connections"]) < 3 or not SIMPLE.match(net):
            continue
        if any(instance == "PIN" for instance, _ in head["connections"]):
            continue
        for instance, pin in head["connections"]:
            if pin == "A" and SIMPLE.match(instance) and instance not in used \
                    and re.match(r"^(BUF|INV)", masters.get(instance, "")):
                donors.append((net, instance, pin))
                used.add(instance)
                break
    if len(donors) < 3:
        sys.exit("boundary_faults: too few donor pins in the DEF")

    # The far cell moves along the axis from the port towards the middle of the die
    port_x, port_y = pins[far]["at"]
    dx, dy = (die[0] + die[2]) / 2 - port_x, (die[1] + die[3]) / 2 - port_y
    shift = (MOVE if dx > 0 else -MOVE, 0) if abs(dx) >= abs(dy) else (0, MOVE if dy > 0 else -MOVE)

    return {
        "far": {"port": far, "cell": rows[far]["cell"].rsplit("/", 1)[0], "shift": shift},
        "second_load": {"port": second, "net": pins[second]["net"], "donor": donors[0]},
        "netlist_only": {"port": netlist_only, "net": pins[netlist_only]["net"], "donor": donors[1]},
        "extra_load": {"port": extra, "net": pins[extra]["net"], "donor": donors[2]},
        "slow": {"port": slow, "cell": rows[slow]["cell"][:-2], "master": SLOW_MASTER},
        "inout": {"port": inout},
    }


def write_def(source, target, faults):
    far = faults["far"]
    moves = {far["cell"]: far["shift"]}
    swaps = {faults["slow"]["cell"]: faults["slow"]["master"]}
    taken = {}
    given = {}
    for name in ("second_load", "extra_load"):
        net, instance, pin = faults[name]["donor"]
        taken[net] = f" ( {instance} {pin} )"
        given[faults[name]["net"]] = (faults[name]["port"], f" ( {instance} {pin} )")
    done = []
    section = None
    inout = faults["inout"]["port"]
    with open(source) as file, open(target, "w") as out:
        for line in file:
            stripped = line.strip()
            if re.match(r"^(PINS|COMPONENTS|NETS) \d+ ;$", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "PINS" and stripped.startswith(f"- {inout} ") and "+ DIRECTION INPUT" in line:
                line = line.replace("+ DIRECTION INPUT", "+ DIRECTION INOUT")
                done.append("inout")
            elif section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                name = plain(fields[1])
                if name in moves:
                    placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    x, y = int(placed.group(2)) + moves[name][0], int(placed.group(3)) + moves[name][1]
                    line = line[:placed.start()] + f"{placed.group(1)} ( {x} {y} )" + line[placed.end():]
                    done.append("far")
                if name in swaps:
                    line = line.replace(f" {fields[2]} ", f" {swaps[name]} ", 1)
                    done.append("slow")
            elif section == "NETS" and stripped.startswith("- "):
                name = plain(stripped.split()[1])
                if name in taken and taken[name] in line:
                    line = line.replace(taken[name], "", 1)
                    done.append(f"taken {name}")
                if name in given:
                    port, connection = given[name]
                    anchor = f"( PIN {port} )"
                    if anchor in line:
                        line = line.replace(anchor, anchor + connection, 1)
                        done.append(f"given {name}")
            out.write(line)
    if len(done) != 7:
        sys.exit(f"boundary_faults: only {', '.join(done)} of the DEF edits were made")


def verilog_name(name, ports):
    if SIMPLE.match(name):
        return name
    match = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", name)
    if match and match.group(1) in ports:
        return name
    return f"\\{name} "


def write_netlist(source, target, faults, ports):
    with open(source) as file:
        text = file.read()

    def edit(instance, change):
        pattern = re.compile(r"^(\s*)(\S+)(\s+" + re.escape(instance) + r"\s*\()([^;]*;)", re.M)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"boundary_faults: {len(matches)} statements for {instance} in {source}")
        match = matches[0]
        replacement = change(match)
        return text[:match.start()] + replacement + text[match.end():]

    for name in ("second_load", "netlist_only", "extra_load"):
        net, instance, pin = faults[name]["donor"]
        new_net = verilog_name(faults[name]["net"], ports)

        def rewire(match, pin=pin, net=net, new_net=new_net):
            body, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}({new_net})",
                                  match.group(4))
            if count != 1:
                sys.exit(f"boundary_faults: pin {pin} on {net} not found in {match.group(0)[:80]}")
            return match.group(1) + match.group(2) + match.group(3) + body
        text = edit(instance, rewire)

    slow = faults["slow"]
    text = edit(slow["cell"], lambda match: match.group(1) + slow["master"] + match.group(3) + match.group(4))
    with open(target, "w") as out:
        out.write(text)


def make(args):
    rows, summary = read_report(args.baseline)
    die, pins, masters, heads = read_def(args.def_file)
    faults = choose_faults(rows, die, pins, masters, heads)
    with open(args.netlist) as file:
        ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\w+)", file.read(), re.M))
    write_def(args.def_file, args.out_def, faults)
    write_netlist(args.netlist, args.out_netlist, faults, ports)
    with open(args.expect, "w") as out:
        out.write(f"inputs {summary['inputs']}\n")
        for name, fault in faults.items():
            out.write(f"{name} {fault['port']}\n")
    for name, fault in faults.items():
        detail = {key: value for key, value in fault.items() if key != "port"}
        print(f"{name}: {fault['port']} {detail}")
    return 0


# What each fault must add to its port's row
REASONS = {
    "far": "um from the port",
    "second_load": "2 cell pins on the net",
    "netlist_only": "netlist connects 2 cell pins, DEF 1",
    "extra_load": "1 more load on the net",
}


def verify(args):
    baseline, unchanged = read_report(args.baseline)
    faulted, summary = read_report(args.faulted)
    faults = {}
    inputs = None
    with open(args.expect) as file:
        for line in file:
            key, value = line.split()
            if key == "inputs":
                inputs = int(value)
            else:
                faults[key] = value
    problems = []

    verdict = summary["verdict"]
    inout = faults["inout"]
    count_text = f"FAIL boundary: port count: {inputs - 1} inputs where 209 are expected; " \
                 f"signal ports of another direction: {inout}"
    if not verdict.startswith(count_text):
        problems.append(f"the verdict does not begin with '{count_text}'")

    targets = {faults[name] for name in faults if name != "inout"}
    expected = (failing_ports(unchanged["verdict"]) | targets) - {inout}
    named = failing_ports(verdict)
    if named != expected:
        problems.append(f"named {len(named)} ports, expected {len(expected)}: "
                        f"missing {sorted(expected - named)}, extra {sorted(named - expected)}")

    for name, reason in REASONS.items():
        port = faults[name]
        if reason in baseline[port]["result"]:
            problems.append(f"{name}: {port} already had '{reason}'")
        if reason not in faulted[port]["result"]:
            problems.append(f"{name}: {port} lacks '{reason}': {faulted[port]['result']}")
    port = faults["slow"]
    before, after = baseline[port]["transition"], faulted[port]["transition"]
    if after is None or after <= 150 or after < before + 100 or "ps at 50 fF" not in faulted[port]["result"]:
        problems.append(f"slow: {port} went from {before} to {after} ps")
    if inout in faulted:
        problems.append(f"{inout} was judged as an input")

    for problem in problems:
        print(problem)
    listing = ", ".join(f"{name} {port}" for name, port in faults.items())
    if problems:
        print(f"FAIL boundary selftest: {len(problems)} faults not reported as expected ({listing})")
        return 1
    print(f"PASS boundary selftest: every fault reported at its port, no other port's verdict changed ({listing})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("make")
    maker.add_argument("--def", dest="def_file", required=True)
    maker.add_argument("--netlist", required=True)
    maker.add_argument("--baseline", required=True, help="the check's report on the unchanged layout")
    maker.add_argument("--out-def", required=True)
    maker.add_argument("--out-netlist", required=True)
    maker.add_argument("--expect", required=True)
    checker = commands.add_parser("verify")
    checker.add_argument("--baseline", required=True)
    checker.add_argument("--faulted", required=True)
    checker.add_argument("--expect", required=True)
    args = parser.parse_args()
    return make(args) if args.command == "make" else verify(args)


if __name__ == "__main__":
    sys.exit(main())
