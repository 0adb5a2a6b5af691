#!/usr/bin/env python3
"""Compare the port arcs of the block's timing model with those of the flat routed design."""

import argparse
import re
import sys

# Tolerances in ps. Setup and hold are single values in the model, so they differ from flat timing by
# rounding alone. Clock-to-output is calibrated onto the flat arrivals at the port load with the same
# linear interpolation that the timer uses, so there only rounding is left. At the second load the
# difference is the error of each table's slope, which calibration does not touch, plus the error of
# linear interpolation between the table's load points. We estimated the latter from the curvature of
# the tables (a quadratic through three neighbouring points) at 1.4 ps at worst (scan_out[0] falling,
# func at SS), so the same 2 ps holds there and a larger difference is a slope error.
TOLERANCE_PS = 2.0
LOADED_TOLERANCE_PS = 2.0

CHECKS = ("setup", "hold", "output_max", "output_min")
ARC_LINE = re.compile(r"^(\S+) (setup|hold|output_max|output_min) (clk|tck) (rise|fall) (rise|fall) (-?\d+\.\d+)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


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
        port, check, clock, edge, data, slack = match.groups()
        key = (port, check, clock, edge, data)
        if key in arcs:
            problems.append(f"arc listed twice in {path}: {' '.join(key)}")
        arcs[key] = float(slack)
    if not arcs:
        problems.append(f"no arcs in {path}")
    return arcs


def compare_arcs(flat, model, tolerance, load, problems):
    """Rows of the report, and the worst difference and count of arcs by check"""
    rows = []
    worst = {}
    counts = {}
    for key in sorted(set(flat) | set(model)):
        name = " ".join(key)
        if key not in model:
            problems.append(f"missing in the model at {load}: {name}")
            continue
        if key not in flat:
            problems.append(f"not in the flat design at {load}: {name}")
            continue
        difference = model[key] - flat[key]
        worst[key[1]] = max(worst.get(key[1], 0.0), abs(difference))
        counts[key[1]] = counts.get(key[1], 0) + 1
        verdict = "ok" if abs(difference) <= tolerance else "OUT"
        if verdict == "OUT":
            problems.append(f"outside {tolerance} ps at {load}: {name} flat {flat[key]:.3f} model {model[key]:.3f}")
        rows.append(f"{key[0]:16} {key[1]:10} {key[2]:4} {key[3]:5} {key[4]:5} {flat[key]:10.3f} "
                    f"{model[key]:10.3f} {difference:8.3f}  {verdict}")
    return rows, worst, counts


def by_check(worst, counts):
    return ", ".join(f"{check} {worst[check]:.3f} ({counts[check]})" for check in CHECKS if check in counts)


def compare(args):
    problems = []
    flat = read_arcs(args.flat, problems)
    model = read_arcs(args.model, problems)
    flat_loaded = read_arcs(args.flat_loaded, problems)
    model_loaded = read_arcs(args.model_loaded, problems)
    for path, arcs in ((args.flat_loaded, flat_loaded), (args.model_loaded, model_loaded)):
        inputs = [key for key in arcs if key[1] not in ("output_max", "output_min")]
        if inputs:
            problems.append(f"input arcs in {path}, which should hold outputs only: {' '.join(inputs[0])}")

    # Both sides must name the same second load in their heads
    loads = []
    for path in (args.flat_loaded, args.model_loaded):
        try:
            head = open(path).readline()
        except OSError:
            head = ""
        match = re.search(r" at ([-\d.]+) fF,", head)
        if match:
            loads.append(float(match.group(1)))
        else:
            problems.append(f"no load in the head of {path}")
    if len(loads) == 2 and loads[0] != loads[1]:
        problems.append(f"second load {loads[0]:g} fF on the flat side, {loads[1]:g} fF on the model side")

    rows, worst, counts = compare_arcs(flat, model, args.tolerance, "the port load", problems)
    loaded_rows, loaded_worst, loaded_counts = compare_arcs(flat_loaded, model_loaded, args.loaded_tolerance,
                                                            "the second load", problems)

    # Margin against the derated flat timing, by check: how much better the model reads at worst
    margins = []
    if args.derated:
        derated = read_arcs(args.derated, problems)
        for check in CHECKS:
            gaps = [(model[key] - derated[key], key) for key in model if key[1] == check and key in derated]
            if gaps:
                gap, key = max(gaps)
                margins.append(f"{check:10} {len(gaps):5} arcs, model up to {gap:7.3f} ps better than derated flat "
                               f"({' '.join(key)})")

    summary = (f"{args.label}: at the port load {len(rows)} arcs, tolerance {args.tolerance} ps, worst "
               f"{by_check(worst, counts)}; at the second load {len(loaded_rows)} arcs, tolerance "
               f"{args.loaded_tolerance} ps, worst {by_check(loaded_worst, loaded_counts)}; {len(problems)} problems")
    header = (f"{'port':16} {'check':10} {'clk':4} {'edge':5} {'data':5} {'flat':>10} {'model':>10} {'diff':>8}\n")
    with open(args.report, "w") as file:
        file.write(f"Timing models against the flat design, {args.label}\n\n")
        file.write(f"Flat arcs: {args.flat}, {args.flat_loaded}\nModel arcs: {args.model}, {args.model_loaded}\n")
        file.write(f"Slack of each port arc with zero port delay and ideal input slew, in ps, under the mode's clocks\n"
                   f"and case analysis, without derates. The model is read as the chip reads it, the late library\n"
                   f"for max and the early one for min analysis, so output_max is the late and output_min the\n"
                   f"early clock-to-output. Setup and hold include recovery and removal. The edge is the capture\n"
                   f"edge at an input and the launch edge at an output. The difference is model minus flat, so a\n"
                   f"positive one means that the model reads better.\n\n")
        file.write(f"At the port load of the constraints, tolerance {args.tolerance} ps. The clock-to-output tables\n"
                   f"are calibrated at this load.\n\n")
        file.write(header + "\n".join(rows) + "\n\n")
        file.write(f"Outputs at the second load, tolerance {args.loaded_tolerance} ps. This checks the slope of\n"
                   f"each clock-to-output table.\n\n")
        file.write(header + "\n".join(loaded_rows) + "\n\n")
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
    arcs.add_argument("flat")
    arcs.add_argument("model")
    arcs.add_argument("--flat-loaded", required=True, help="flat output arcs at the second load")
    arcs.add_argument("--model-loaded", required=True, help="model output arcs at the second load")
    arcs.add_argument("--derated", help="flat arcs under the derates, reported and not compared")
    arcs.add_argument("--report", required=True)
    arcs.add_argument("--label", required=True)
    arcs.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    arcs.add_argument("--loaded-tolerance", type=float, default=LOADED_TOLERANCE_PS)

    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.cell, args.output)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
