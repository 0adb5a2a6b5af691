#!/usr/bin/env python3
"""Worst port figures of each interface in two releases' timing models, side by side."""

import argparse
import fnmatch
import os
import re
import sys

# Mode whose model times each interface, and its ports
INTERFACES = [
    ("streams", "func", ["tile_valid", "tile_data[*]", "tile_tag[*]", "vec_ready"],
     ["tile_ready", "vec_valid", "vec_data[*]"]),
    ("register", "func", ["reg_req", "reg_write", "reg_addr[*]", "reg_wdata[*]"],
     ["reg_ack", "reg_rdata[*]"]),
    ("scan", "shift", ["scan_en", "scan_in[*]"], ["scan_out[*]"]),
    ("tap", "tap", ["tms", "tdi", "trst_n"], ["tdo"]),
]

CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
SLEW_VARIABLES = ("input_net_transition", "input_transition_time")
LOAD_VARIABLE = "total_output_net_capacitance"


class ModelError(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path) as file:
            stream = list(tokens(file.read()))
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error.strerror}")
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(stream) or stream[position] != token:
            found = stream[position] if position < len(stream) else "end of file"
            raise ModelError(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def parse_args():
        nonlocal position
        expect("(")
        args = []
        while position < len(stream) and stream[position] != ")":
            if stream[position] != ",":
                args.append(unquote(stream[position]))
            position += 1
        expect(")")
        return args

    def parse_body(group):
        nonlocal position
        while position < len(stream) and stream[position] != "}":
            name = stream[position]
            position += 1
            if position >= len(stream):
                break
            if stream[position] == ":":
                position += 1
                value = []
                while position < len(stream) and stream[position] not in (";", "}"):
                    value.append(unquote(stream[position]))
                    position += 1
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif stream[position] == "(":
                args = parse_args()
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    group.complex[name] = args
            else:
                raise ModelError(f"{path}: unexpected '{stream[position]}' after '{name}'")

    top = Group("file", [])
    parse_body(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for value in ",".join(values).replace(" ", ",").split(",") if value]
    except ValueError:
        raise ModelError(f"{where}: values that are not numbers: {values}")


# Model contents

class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.templates = {group.args[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            raise ModelError(f"{path}: {len(cells)} cells, expected one")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for pin in group.children("pin"):
                    self.pins[pin.args[0]] = pin
        if not self.pins:
            raise ModelError(f"{path}: no pins")

    def match(self, patterns, direction):
        found = []
        for pattern in patterns:
            names = [name for name in self.pins
                     if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
            if not names:
                raise ModelError(f"{self.path}: no pin {pattern}")
            for name in names:
                if self.pins[name].attributes.get("direction") != direction:
                    raise ModelError(f"{self.path}: pin {name} is not an {direction}")
            found += names
        return sorted(set(found))

    def input_capacitance(self, name):
        pin = self.pins[name]
        values = [float(pin.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if key in pin.attributes]
        if not values:
            raise ModelError(f"{self.path}: pin {name} has no capacitance")
        return max(values)

    def table(self, name, timing, kind):
        tables = timing.children(kind)
        if len(tables) != 1:
            raise ModelError(f"{self.path}: pin {name} has {len(tables)} {kind} tables in its arc from "
                             f"{timing.attributes.get('related_pin')}")
        table = tables[0]
        template = self.templates.get(table.args[0])
        if template is None:
            raise ModelError(f"{self.path}: {kind} of {name} uses the unknown template {table.args[0]}")
        where = f"{self.path}: {kind} of {name}"
        axes = {}
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}")
            index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
            if variable is None or index is None:
                raise ModelError(f"{where}: template {table.args[0]} lacks variable_{number} or index_{number}")
            axes[variable] = (number, numbers(index, where))
        slew = next((variable for variable in SLEW_VARIABLES if variable in axes), None)
        if slew is None or LOAD_VARIABLE not in axes:
            raise ModelError(f"{where}: axes {sorted(axes)} are not the clock transition and the load")
        rows = [numbers([row], where) for row in table.complex.get("values", [])]
        slews, loads = axes[slew][1], axes[LOAD_VARIABLE][1]
        if axes[slew][0] == "2":
            rows = [list(column) for column in zip(*rows)]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise ModelError(f"{where}: {len(rows)} rows of values for {len(slews)} x {len(loads)} index points")
        return slews, loads, rows


def bracket(points, value, where, what, extrapolate):
    """Index pair around value, and the weight of the upper one"""
    if len(points) == 1:
        if value != points[0]:
            raise ModelError(f"{where}: one {what} point ({points[0]:g}), cannot go to {value:g}")
        return 0, 0, 0.0
    if points != sorted(points):
        raise ModelError(f"{where}: {what} index not ascending")
    if value < points[0] or value > points[-1]:
        if not extrapolate:
            raise ModelError(f"{where}: {what} {value:g} is outside the table ({points[0]:g} to {points[-1]:g})")
        low = 0 if value < points[0] else len(points) - 2
    else:
        low = max(number for number in range(len(points) - 1) if points[number] <= value)
    high = low + 1
    return low, high, (value - points[low]) / (points[high] - points[low])


def lookup(table, slew, load, where, extrapolate):
    """Bilinear in clock transition and load, linear beyond the last load only when allowed"""
    slews, loads, rows = table
    row_low, row_high, row_weight = bracket(slews, slew, where, "clock transition", False)
    column_low, column_high, column_weight = bracket(loads, load, where, "load", extrapolate)

    def along_load(row):
        return row[column_low] + column_weight * (row[column_high] - row[column_low])

    low, high = along_load(rows[row_low]), along_load(rows[row_high])
    return low + row_weight * (high - low)


def clock_to_output(model, name, slew, load, extrapolate):
    """Largest clock-to-output delay and output transition of a pin, with the arc each came from"""
    timings = [timing for timing in model.pins[name].children("timing")
               if timing.attributes.get("timing_type", "combinational") in CLOCK_TO_OUTPUT]
    if not timings:
        return None, False
    worst = {}
    extended = False
    for timing in timings:
        clock = timing.attributes.get("related_pin", "?")
        edge = "fall" if timing.attributes["timing_type"] == "falling_edge" else "rise"
        for quantity, kinds in (("delay", DELAY_TABLES), ("transition", TRANSITION_TABLES)):
            for kind in kinds:
                table = model.table(name, timing, kind)
                extended |= load > table[1][-1]
                value = lookup(table, slew, load, f"{model.path}: {kind} of {name}", extrapolate)
                label = f"{clock} {edge}, {kind}"
                if quantity not in worst or value > worst[quantity][0]:
                    worst[quantity] = (value, label, table[1][-1])
    return worst, extended


def interface_rows(model, interface, inputs, outputs, slew, loads, extrapolate):
    """{quantity: (value, pin, note)} of one interface in one model"""
    rows = {}
    notes = []
    input_names = model.match(inputs, "input")
    capacitances = [(model.input_capacitance(name), name) for name in input_names]
    value, pin = max(capacitances)
    rows["input capacitance (fF)"] = (value, pin, "")
    names = model.match(outputs, "output")
    # The mode's case analysis can leave an output without an arc, as shift does for some scan chains
    unclocked = [name for name in names if clock_to_output(model, name, slew, loads[0], True)[0] is None]
    if len(unclocked) == len(names):
        raise ModelError(f"{model.path}: none of the {interface} outputs has a clock-to-output arc")
    rows["outputs without an arc (count)"] = (float(len(unclocked)), unclocked[0] if unclocked else "-", "")
    if unclocked:
        notes.append(f"{model.path}: no clock-to-output arc on {' '.join(unclocked)}")
    for load in loads:
        best = {}
        extended = {}
        for name in names:
            if name in unclocked:
                continue
            worst, beyond = clock_to_output(model, name, slew, load, extrapolate)
            if beyond:
                extended[name] = worst["delay"][2]
            for quantity, (value, arc, _) in worst.items():
                if quantity not in best or value > best[quantity][0]:
                    best[quantity] = (value, name)
        if extended:
            notes.append(f"{model.path}: {len(extended)} {interface} outputs extrapolated linearly to {load:g} fF, "
                         f"beyond the tables' last load of {min(extended.values()):g} fF")
        marker = "*" if extended else ""
        rows[f"clock to output at {load:g} fF (ps)"] = best["delay"] + (marker,)
        rows[f"output transition at {load:g} fF (ps)"] = best["transition"] + (marker,)
    return rows, notes, input_names + names


def model_path(directory, mode, corner):
    path = os.path.join(directory, f"mikkeli_me_{mode}_{corner}.lib")
    if not os.path.isfile(path):
        raise ModelError(f"no model {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the later release")
    parser.add_argument("--names", nargs=2, default=["old", "new"], metavar=("OLD", "NEW"),
                        help="column headings of the two releases")
    parser.add_argument("--corners", nargs="+", default=["ss"], choices=["ss", "ff"])
    parser.add_argument("--clock-slew", type=float, default=20.0,
                        help="transition at the clock pin, ps (default 20, an index point of the models)")
    parser.add_argument("--loads", type=float, nargs="+", default=[4.0, 50.0], help="output loads, fF")
    parser.add_argument("--extrapolate", action="store_true",
                        help="extend the tables linearly beyond their last load instead of failing")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()

    lines = [f"# late models of {args.names[0]} ({args.old}) and {args.names[1]} ({args.new})",
             f"# clock pin transition {args.clock_slew:g} ps, loads {', '.join(f'{load:g}' for load in args.loads)} fF",
             "# worst = largest over the interface's pins, and over rise and fall"]
    header = f"{'interface':<9} {'corner':<6} {'mode':<5} {'quantity':<30} " \
             f"{args.names[0]:>10} {'pin':<14} {args.names[1]:>10} {'pin':<14} {'change':>8}"
    lines += ["", header, "-" * len(header)]
    notes = []
    models = {}
    pin_sets = []
    try:
        for corner in args.corners:
            for interface, mode, inputs, outputs in INTERFACES:
                results = []
                for directory in (args.old, args.new):
                    path = model_path(directory, mode, corner)
                    if path not in models:
                        models[path] = Model(path)
                    rows, extra, pins = interface_rows(models[path], interface, inputs, outputs,
                                                       args.clock_slew, args.loads, args.extrapolate)
                    results.append(rows)
                    notes += [note for note in extra if note not in notes]
                    pin_sets.append((path, set(pins)))
                (old_path, old_pins), (new_path, new_pins) = pin_sets[-2:]
                for path, missing in ((new_path, old_pins - new_pins), (old_path, new_pins - old_pins)):
                    if missing:
                        raise ModelError(f"{path}: no pin {' '.join(sorted(missing))} of the {interface} "
                                         f"interface, which the other release has")
                for quantity in results[0]:
                    (old, old_pin, old_mark), (new, new_pin, new_mark) = results[0][quantity], results[1][quantity]
                    digits = 0 if quantity.endswith("(count)") else 2
                    values = f"{old:9.{digits}f}{old_mark:1} {old_pin:<14} {new:9.{digits}f}{new_mark:1} " \
                             f"{new_pin:<14} {new - old:+8.{digits}f}"
                    lines.append(f"{interface:<9} {corner:<6} {mode:<5} {quantity:<30} {values}")
    except ModelError as error:
        print(f"FAIL compare_models: {error}")
        return 1
    if notes:
        lines += ["", "Notes (* extrapolated with --extrapolate):"] + [f"  {note}" for note in notes]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
