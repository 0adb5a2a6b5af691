#!/usr/bin/env python3
"""Late and early timing models of the block from one model of write_timing_model and flat arrivals.

write_timing_model gives each output a single clock-to-output table, within 15 ps of the late
arrival, and nothing for hold at the chip. We shift every clock-to-output table so that, at the port
load of the constraints, it gives the flat design's late arrival in the late model and its early
arrival in the early model. The shape of each table over load stays as write_timing_model wrote it.
"""

import argparse
import re
import statistics
import sys

EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TABLES = {"cell_rise": "rise", "cell_fall": "fall"}

PIN_LINE = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
VALUES_LINE = re.compile(r'^(\s*values\(")([^"]+)("\);.*)$')


def read_arrivals(path):
    arrivals = {}
    load = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = re.match(r"^# port load (\S+)$", line)
        if match:
            load = float(match.group(1))
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"calibration: unparsed line {path}:{number}: {line}")
        port, clock, edge, data, late, early = fields
        arrivals[(port, clock, edge, data)] = (float(late), float(early))
    if load is None:
        sys.exit(f"calibration: no port load in {path}")
    if not arrivals:
        sys.exit(f"calibration: no arrivals in {path}")
    return load, arrivals


def interpolate(index, values, x):
    """Linear in load, as the timer reads a one-dimensional table, extrapolated from the end segments."""
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def find_tables(lines):
    """Clock-to-output tables of the model: (port, clock, edge, data) to line numbers and pin capacitance."""
    tables = {}
    pin = None
    capacitance = 0.0
    group = None
    table = None
    index = None
    for number, line in enumerate(lines):
        match = PIN_LINE.match(line)
        if match:
            pin, capacitance, group = match.group(1), 0.0, None
            continue
        if pin is None:
            continue
        match = re.match(r"^\s*capacitance\s*:\s*([-\d.]+)\s*;", line)
        if match and group is None:
            capacitance = float(match.group(1))
        if re.match(r"^\s*timing\(\)\s*\{", line):
            group = {"related": None, "type": None}
            table = None
            continue
        if group is None:
            continue
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            group["related"] = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            group["type"] = match.group(1)
        match = re.match(r"^\s*(\w+)\((\w+)\)\s*\{", line)
        if match:
            table = match.group(1)
            index = None
            continue
        match = re.match(r'^\s*index_1\("([^"]+)"\)', line)
        if match and table:
            index = [float(value) for value in match.group(1).split(",")]
        match = VALUES_LINE.match(line)
        if match and table in TABLES and group["type"] in EDGES:
            if index is None or "," not in match.group(2):
                sys.exit(f"calibration: {table} of {pin} is not a table over load")
            key = (pin, group["related"], EDGES[group["type"]], TABLES[table])
            if key in tables:
                sys.exit(f"calibration: two {table} tables of {pin} from {group['related']}")
            tables[key] = (number, index, capacitance)
    return tables


def shift_line(line, offset):
    head, values, tail = VALUES_LINE.match(line).groups()
    shifted = ",".join(f"{float(value) + offset:.5f}" for value in values.split(","))
    return f"{head}{shifted}{tail}"


def write_library(path, lines, library, comment, offsets):
    edited = list(lines)
    for number, offset in offsets.items():
        edited[number] = shift_line(lines[number], offset)
    edited[0] = re.sub(r"^library\s*\(\s*\S+?\s*\)", f"library ({library})", edited[0])
    if not edited[0].startswith(f"library ({library})"):
        sys.exit(f"calibration: no library line at the head of the model")
    edited.insert(1, f'  comment : "{comment}";')
    with open(path, "w") as file:
        file.write("\n".join(edited))
        if not edited[-1].endswith("\n"):
            file.write("\n")


def describe(offsets):
    values = sorted(offsets)
    return f"{values[0]:+.3f} to {values[-1]:+.3f} ps, median {statistics.median(values):+.3f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model of write_timing_model, async checks relabeled")
    parser.add_argument("arrivals", help="late and early arrivals of the flat design at the port load")
    parser.add_argument("late")
    parser.add_argument("early")
    parser.add_argument("--description", required=True, help="mode and corner for the library comment")
    args = parser.parse_args()

    load, arrivals = read_arrivals(args.arrivals)
    lines = open(args.model).read().splitlines()
    lines = [line for line in lines if not re.match(r"^\s*comment\s*:", line)]
    match = re.match(r"^library\s*\(\s*(\S+?)\s*\)", lines[0]) if lines else None
    if not match:
        sys.exit(f"calibration: {args.model} does not begin with a library group")
    library = match.group(1)
    tables = find_tables(lines)

    missing = sorted(set(arrivals) - set(tables))
    extra = sorted(set(tables) - set(arrivals))
    for key in missing:
        print(f"calibration: no table in the model for {' '.join(key)}")
    for key in extra:
        print(f"calibration: no flat arrival for the table of {' '.join(key)}")
    if missing or extra:
        return 1

    late_offsets = {}
    early_offsets = {}
    for key, (number, index, capacitance) in tables.items():
        values = [float(value) for value in VALUES_LINE.match(lines[number]).group(2).split(",")]
        model = interpolate(index, values, load + capacitance)
        late, early = arrivals[key]
        late_offsets[number] = late - model
        early_offsets[number] = early - model

    common = (f"Clock-to-output tables shifted so that at {load:g} fF on the port, the port load of the "
              f"constraints, they give the flat design's")
    tail = ("The table shapes over load and the transitions are those of write_timing_model. "
            "No derates are applied, so the chip applies its own. Written by flow/calibrate_timing_model.py.")
    write_library(args.late, lines, library,
                  f"{args.description}, late model for setup. {common} late arrival. {tail}", late_offsets)
    write_library(args.early, lines, f"{library}_early",
                  f"{args.description}, early model for hold. {common} early arrival. {tail}", early_offsets)

    print(f"calibration: {len(tables)} clock-to-output tables at {load:g} fF on the port")
    print(f"calibration: late model {args.late}, shifts {describe(late_offsets.values())}")
    print(f"calibration: early model {args.early}, shifts {describe(early_offsets.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
