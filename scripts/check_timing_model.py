#!/usr/bin/env python3
"""Compare the port arcs of the block's timing models with those of the flat routed design."""

import argparse
import re
import sys
from collections import defaultdict

# Tolerance in ps, either way. The models' tables are flat timing at their index points, so between
# them the difference is the error of linear interpolation and of adding the effects of load, clock
# transition and data transition, which the tables assume independent.
TOLERANCE_PS = 2.0

CHECKS = ("setup", "hold", "output_max", "output_min")
ARC_LINE = re.compile(r"^(\S+) (setup|hold|output_max|output_min) (clk|tck) (rise|fall) (rise|fall) "
                      r"([\d.]+) ([\d.]+) (-?\d+\.\d+)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
TEMPLATE = re.compile(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.S)


def write_wrapper(netlist, top, cell, path):
    """A module named top with the ports of the final netlist and one instance of the model's cell."""
    declarations = []
    names = []
    with open(netlist) as file:
        for line in file:
            if re.match(r"^\s*(wire|endmodule)\b", line):
                break
            match = PORT_LINE.match(line)
            if match:
                declarations.append(line.strip())
                names.append(match.group(4))
    if not names:
        sys.exit(f"FAIL timing_model: no port declarations in {netlist}")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    with open(path, "w") as file:
        file.write(f"// One instance of the timing model, written by scripts/check_timing_model.py\n")
        file.write(f"module {top} ({', '.join(names)});\n")
        for declaration in declarations:
            file.write(f"  {declaration}\n")
        file.write(f"\n  {cell} u_block (\n{connections});\nendmodule\n")


def wrapper_ports(path, problems):
    """Every port bit of the wrapper, which has the final netlist's port declarations"""
    ports = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return ports
    for line in lines:
        match = PORT_LINE.match(line)
        if not match:
            continue
        high, low, name = match.group(2), match.group(3), match.group(4)
        if high is None:
            ports.append(name)
        else:
            step = 1 if int(low) <= int(high) else -1
            ports.extend(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
    if not ports:
        problems.append(f"no port declarations in {path}")
    return ports


def uncovered_ports(arcs, ports, untimed):
    """Ports that lack setup and hold, or late and early clock-to-output, arcs"""
    checks = defaultdict(set)
    for key in arcs:
        checks[key[0]].add(key[1])
    missing = []
    for port in ports:
        if port in untimed:
            continue
        found = checks.get(port, set())
        if not ({"setup", "hold"} <= found or {"output_max", "output_min"} <= found):
            missing.append(f"{port} ({', '.join(sorted(found)) or 'no arc'})")
    return missing


def read_arcs(path, problems):
    arcs = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return arcs
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        match = ARC_LINE.match(line)
        if not match:
            problems.append(f"unparsed line {path}:{number}: {line}")
            continue
        port, check, clock, edge, data, load, transition, slack = match.groups()
        key = (port, check, clock, edge, data, float(load), float(transition))
        if key in arcs:
            problems.append(f"arc listed twice in {path}: {' '.join(map(str, key))}")
        arcs[key] = float(slack)
    if not arcs:
        problems.append(f"no arcs in {path}")
    return arcs


def index_points(path, problems):
    """Loads and transitions at the index points of the model's tables"""
    loads, transitions = set(), set()
    try:
        text = open(path).read()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return loads, transitions
    templates = TEMPLATE.findall(text)
    for name, body in templates:
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]+)"', body):
            points = {float(value) for value in values.split(",")}
            if variables.get(number) == "total_output_net_capacitance":
                loads |= points
            elif variables.get(number, "").endswith("transition"):
                transitions |= points
    if not loads or not transitions:
        problems.append(f"no load or transition index in the templates of {path}")
    return loads, transitions


def point(load, transition):
    return f"{load:g} fF, {transition:g} ps"


def compare(args):
    problems = []
    flat = {}
    for path in args.flat:
        for key, slack in read_arcs(path, problems).items():
            if key in flat:
                problems.append(f"arc in two flat files: {' '.join(map(str, key))}")
            flat[key] = slack
    model = read_arcs(args.model, problems)

    # Every port but the clocks and the mode's constants must be timed, flat and in the model: a port
    # without arcs is one that the chip cannot time
    ports = wrapper_ports(args.wrapper, problems)
    untimed = {}
    for side, arcs in (("flat design", flat), ("model", model)):
        untimed[side] = uncovered_ports(arcs, ports, set(args.untimed))
        if untimed[side]:
            problems.append(f"{len(untimed[side])} ports untimed in the {side}: {', '.join(untimed[side])}")
    to_time = len(ports) - len(set(args.untimed) & set(ports))

    # The check points must lie between the tables' index points
    flat_points = sorted({key[5:] for key in flat})
    model_points = sorted({key[5:] for key in model})
    if flat_points != model_points:
        problems.append(f"points differ: flat {flat_points}, model {model_points}")
    index_loads, index_transitions = index_points(args.late_lib, problems)
    loads = sorted({load for load, _ in flat_points})
    transitions = sorted({transition for _, transition in flat_points})
    for load in loads:
        if load in index_loads:
            problems.append(f"check load {load:g} fF is an index point of the model")
    for transition in transitions:
        if transition in index_transitions:
            problems.append(f"check transition {transition:g} ps is an index point of the model")
    if len(loads) < args.min_loads or len(transitions) < args.min_transitions:
        problems.append(f"{len(loads)} loads and {len(transitions)} transitions compared, at least "
                        f"{args.min_loads} and {args.min_transitions} wanted")

    rows = []
    worst = defaultdict(float)
    worst_by_load = defaultdict(float)
    optimistic = defaultdict(float)
    counts = defaultdict(int)
    for key in sorted(set(flat) | set(model)):
        name = " ".join(key[:5])
        at = point(*key[5:])
        if key not in model:
            problems.append(f"missing in the model at {at}: {name}")
            continue
        if key not in flat:
            problems.append(f"not in the flat design at {at}: {name}")
            continue
        difference = model[key] - flat[key]
        worst[(key[5:], key[1])] = max(worst[(key[5:], key[1])], abs(difference))
        worst_by_load[key[5]] = max(worst_by_load[key[5]], abs(difference))
        optimistic[key[5]] = max(optimistic[key[5]], difference)
        counts[key[5:]] += 1
        verdict = "ok" if abs(difference) <= args.tolerance else "OUT"
        if verdict == "OUT":
            problems.append(f"outside {args.tolerance} ps at {at}: {name} flat {flat[key]:.3f} model {model[key]:.3f}")
        rows.append(f"{key[0]:16} {key[1]:10} {key[2]:4} {key[3]:5} {key[4]:5} {key[5]:6g} {key[6]:6g} "
                    f"{flat[key]:10.3f} {model[key]:10.3f} {difference:8.3f}  {verdict}")

    # Margin against the derated flat timing, by check: how much better the model reads at worst
    margins = []
    if args.derated:
        derated = read_arcs(args.derated, problems)
        for check in CHECKS:
            gaps = [(model[key] - derated[key], key) for key in derated if key[1] == check and key in model]
            if gaps:
                gap, key = max(gaps)
                margins.append(f"{check:10} {len(gaps):5} arcs, model up to {gap:7.3f} ps better than derated flat "
                               f"({' '.join(map(str, key))})")

    by_load = ", ".join(f"{load:g} fF {worst_by_load[load]:.3f} (optimistic up to {max(optimistic[load], 0):.3f})"
                        for load in loads)
    summary = (f"{args.label}: {to_time - len(untimed['flat design'])} of {to_time} ports timed flat and "
               f"{to_time - len(untimed['model'])} in the model, {len(rows)} arcs at {len(flat_points)} points, "
               f"tolerance {args.tolerance} ps, "
               f"worst difference by load {by_load}; {len(problems)} problems")
    with open(args.report, "w") as file:
        file.write(f"Timing models against the flat design, {args.label}\n\n")
        file.write(f"Flat arcs: {', '.join(args.flat)}\nModel arcs: {args.model}\n")
        file.write("Slack of each port arc with zero port delay, in ps, under the mode's clocks and case analysis,\n"
                   "without derates, at each output load and input transition (clocks included). The model is\n"
                   "read as the chip reads it, the late library for max and the early one for min analysis, so\n"
                   "output_max is the late and output_min the early clock-to-output. Setup and hold include\n"
                   "recovery and removal. The edge is the capture edge at an input and the launch edge at an\n"
                   "output. The difference is model minus flat, so a positive one means that the model reads\n"
                   f"better. Index points of the model: loads {sorted(index_loads)} fF, transitions\n"
                   f"{sorted(index_transitions)} ps.\n\n")
        file.write("Worst difference by point and check\n\n")
        for at in flat_points:
            line = ", ".join(f"{check} {worst[(at, check)]:.3f}" for check in CHECKS if (at, check) in worst)
            file.write(f"  {point(*at):16} {counts[at]:5} arcs  {line}\n")
        file.write(f"\n{'port':16} {'check':10} {'clk':4} {'edge':5} {'data':5} {'load':>6} {'trans':>6} "
                   f"{'flat':>10} {'model':>10} {'diff':>8}\n")
        file.write("\n".join(rows) + "\n\n")
        if margins:
            file.write("Not compared: the model against flat timing under the block's derates\n")
            file.write("\n".join(margins) + "\n\n")
        for problem in problems:
            file.write(f"problem: {problem}\n")
        file.write(("FAIL " if problems else "PASS ") + "timing_model " + summary + "\n")

    for margin in margins:
        print(f"derated: {margin}")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    if len(problems) > 20:
        print(f"... {len(problems) - 20} more in {args.report}")
    print(("FAIL " if problems else "PASS ") + "timing_model " + summary)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write the one-instance wrapper of the model")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    wrapper.add_argument("--top", default="mikkeli_me_model_top")
    wrapper.add_argument("--cell", default="mikkeli_me")

    arcs = commands.add_parser("compare", help="compare the flat and model arcs")
    arcs.add_argument("--flat", nargs="+", required=True, help="flat arcs, one file for each load")
    arcs.add_argument("--model", required=True, help="model arcs at every load")
    arcs.add_argument("--late-lib", required=True, help="late model, for its index points")
    arcs.add_argument("--derated", help="flat arcs under the derates, reported and not compared")
    arcs.add_argument("--wrapper", required=True, help="the wrapper, for the list of ports")
    arcs.add_argument("--untimed", nargs="*", default=[], help="ports without arcs: clocks and constants")
    arcs.add_argument("--report", required=True)
    arcs.add_argument("--label", required=True)
    arcs.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    arcs.add_argument("--min-loads", type=int, default=3)
    arcs.add_argument("--min-transitions", type=int, default=2)

    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.cell, args.output)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
