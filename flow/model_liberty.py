#!/usr/bin/env python3
"""Late and early Liberty models of the block from its flat port timing (flow/model_timing.tcl)."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# rst_n and trst_n reach the asynchronous resets, so their checks are recovery and removal
ASYNC_PINS = {"rst_n", "trst_n"}
CHECK_TYPES = {"setup": "setup", "hold": "hold"}
ASYNC_TYPES = {"setup": "recovery", "hold": "removal"}
HEADER_KEYS = ("nom_process", "nom_temperature", "nom_voltage", "input_threshold_pct_rise",
               "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
               "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise",
               "slew_upper_threshold_pct_fall", "slew_derate_from_library")


class Timing:
    """The port timing of one session"""

    def __init__(self, path):
        self.path = path
        self.load = None
        self.base = None
        self.pins = {}
        self.arcs = {}
        ended = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if ended:
                    self.fail(number, "text after end")
                kind = words[0]
                if kind == "load" and len(words) == 2:
                    self.load = float(words[1])
                elif kind == "base_transition" and len(words) == 2:
                    self.base = float(words[1])
                elif kind == "constant":
                    self.constant = words[1:]
                elif kind == "pin" and len(words) == 4 and words[2] in ("input", "output"):
                    self.pins[words[1]] = (words[2], float(words[3]))
                elif kind == "arc" and len(words) in (9, 10):
                    port, check, clock, edge, data = words[1:6]
                    key = (port, check, clock, edge, data, float(words[6]), float(words[7]))
                    if key in self.arcs:
                        self.fail(number, "arc listed twice")
                    self.arcs[key] = tuple(float(word) for word in words[8:])
                elif kind == "end" and len(words) == 1:
                    ended = True
                else:
                    self.fail(number, f"unparsed line: {line.strip()}")
        if not ended:
            sys.exit(f"{path}: no end line, the session did not finish")
        if self.load is None or self.base is None or not self.pins or not self.arcs:
            sys.exit(f"{path}: no load, base transition, pins or arcs")

    def fail(self, number, message):
        sys.exit(f"{self.path}:{number}: {message}")


def library_header(path):
    """Operating point and thresholds of the cell library of the corner"""
    opener = gzip.open if path.endswith(".gz") else open
    values = {}
    with opener(path, "rt") as file:
        for line in file:
            match = re.match(r"\s*(\w+)\s*:\s*([-\d.eE+]+)\s*;", line)
            if match and match.group(1) in HEADER_KEYS and match.group(1) not in values:
                values[match.group(1)] = match.group(2)
            if re.match(r"\s*cell\s*\(", line):
                break
    missing = [key for key in HEADER_KEYS if key not in values]
    if missing:
        sys.exit(f"{path}: no {', '.join(missing)} ahead of the first cell")
    return values


def die_area(path):
    """Area of the die in um2, from the head of the DEF"""
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) * (y1 - y0) / units ** 2
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"{path}: no units and rectangular die area ahead of the components")


def numbers(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table(name, template, rows, pad):
    lines = [f"{pad}{name} ({template}) {{", f"{pad}  values ( \\"]
    for index, row in enumerate(rows):
        end = ", \\" if index < len(rows) - 1 else " \\"
        lines.append(f'{pad}    "{numbers(row)}"{end}')
    lines += [f"{pad}  );", f"{pad}}}"]
    return lines


def build_tables(sessions, sweep, clock_transitions, data_transitions, loads):
    """Tables of every arc. An input's setup or hold over (clock, data transition) is its value at the
    base point plus the change along each axis, and an output's arrival and slew over (clock
    transition, load) likewise. Each session's setup and hold must equal the sweep session's."""
    base = sweep.base
    reference_load = sweep.load
    for session in sessions:
        if session.base != base:
            sys.exit(f"{session.path}: base transition {session.base:g}, the sweep has {base:g}")
        for key, value in session.arcs.items():
            if key[1] in ("setup", "hold"):
                other = sweep.arcs.get(key)
                if other is None or abs(other[0] - value[0]) > 0.01:
                    sys.exit(f"{session.path}: {' '.join(map(str, key[:5]))} is {value[0]:.3f}, at the sweep's load "
                             f"{'absent' if other is None else f'{other[0]:.3f}'}; an input arc must not depend on the "
                             f"output load")
        inputs = [key for key in session.arcs if key[1] in ("setup", "hold")]
        base_inputs = [key for key in sweep.arcs if key[1] in ("setup", "hold") and key[5] == base and key[6] == base]
        if session is not sweep and len(inputs) != len(base_inputs):
            sys.exit(f"{session.path}: {len(inputs)} input arcs, the sweep has {len(base_inputs)} at the base")
    by_load = {session.load: session for session in sessions}
    if sorted(by_load) != sorted(loads) or len(by_load) != len(sessions):
        sys.exit(f"sessions at {sorted(by_load)} fF, the table's loads are {sorted(loads)}")

    constraints = defaultdict(dict)
    outputs = defaultdict(dict)
    for key in sweep.arcs:
        port, check, clock, edge, data, clock_transition, data_transition = key
        if clock_transition != base or data_transition != base:
            continue
        arc = (port, check, clock, edge, data)

        def value(clock_at, data_at, session=sweep, field=0):
            found = session.arcs.get((port, check, clock, edge, data, clock_at, data_at))
            if found is None:
                sys.exit(f"{session.path}: no {' '.join(arc)} at clock transition {clock_at:g}, "
                         f"data transition {data_at:g}")
            return found[field]

        if check in ("setup", "hold"):
            centre = value(base, base)
            constraints[(port, check, clock, edge)][data] = [
                [value(base, data_at) + value(clock_at, base) - centre for data_at in data_transitions]
                for clock_at in clock_transitions]
        else:
            tables = []
            for field in (0, 1):
                centre = value(base, base, sweep, field)
                tables.append([[value(base, base, by_load[load], field) + value(clock_at, base, sweep, field) - centre
                                for load in loads] for clock_at in clock_transitions])
            outputs[(port, check, clock, edge)][data] = tables
    return constraints, outputs


def pin_groups(pins):
    """Bus name and bits of each port, in the netlist's order"""
    groups = {}
    for name, (direction, capacitance) in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus = match.group(1) if match else None
        groups.setdefault(bus or name, []).append((name, int(match.group(2)) if match else None))
    return groups


def write_library(path, name, description, header, pins, constraints, outputs, side, clock_transitions,
                  data_transitions, loads, area):
    lines = [f"library ({name}) {{",
             f'  comment : "{description}";',
             "  delay_model : table_lookup;",
             "  simulation : false;",
             "  capacitive_load_unit (1,fF);",
             "  leakage_power_unit : 1pW;",
             '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";',
             '  time_unit : "1ps";',
             '  voltage_unit : "1V";',
             ""]
    lines += [f"  {key} : {header[key]};" for key in HEADER_KEYS]
    lines += [f"  voltage_map (VDD, {header['nom_voltage']});",
              "  voltage_map (VSS, 0);",
              "",
              "  lu_table_template (clock_to_output) {",
              "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;",
              f'    index_1 ("{numbers(clock_transitions)}");',
              f'    index_2 ("{numbers(loads)}");',
              "  }",
              "  lu_table_template (port_constraint) {",
              "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;",
              f'    index_1 ("{numbers(clock_transitions)}");',
              f'    index_2 ("{numbers(data_transitions)}");',
              "  }"]

    groups = pin_groups(pins)
    for bus, bits in groups.items():
        if bits[0][1] is None:
            continue
        indices = [bit for _, bit in bits]
        lines += [f"  type ({bus}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {len(bits)};", f"    bit_from : {max(indices)};", f"    bit_to : {min(indices)};",
                  "    downto : true;", "  }"]

    lines += ["", "  cell (mikkeli_me) {", f"    area : {area:.4f};", "    is_macro_cell : true;",
              "    dont_touch : true;", "    dont_use : true;", "    interface_timing : true;",
              "    pg_pin (VDD) {", "      voltage_name : VDD;", "      pg_type : primary_power;", "    }",
              "    pg_pin (VSS) {", "      voltage_name : VSS;", "      pg_type : primary_ground;", "    }"]

    def pin_lines(pin, indent):
        direction, capacitance = pins[pin]
        pad = " " * indent
        body = [f'{pad}pin ("{pin}") {{', f"{pad}  direction : {direction};"]
        if direction == "input":
            body.append(f"{pad}  capacitance : {capacitance:.4f};")
            body.append(f"{pad}  max_transition : {max(data_transitions + clock_transitions):.4f};")
            if pin in ("clk", "tck"):
                body.append(f"{pad}  clock : true;")
        else:
            body.append(f"{pad}  max_capacitance : {max(loads):.4f};")
        for (port, check, clock, edge), by_data in sorted(constraints.items()):
            if port != pin:
                continue
            kind = (ASYNC_TYPES if pin in ASYNC_PINS else CHECK_TYPES)[check]
            body += [f"{pad}  timing () {{", f'{pad}    related_pin : "{clock}";',
                     f"{pad}    timing_type : {kind}_{'rising' if edge == 'rise' else 'falling'};"]
            for data in ("rise", "fall"):
                if data in by_data:
                    body += table(f"{data}_constraint", "port_constraint", by_data[data], pad + "    ")
            body.append(f"{pad}  }}")
        for (port, check, clock, edge), by_data in sorted(outputs.items()):
            if port != pin or check != side:
                continue
            body += [f"{pad}  timing () {{", f'{pad}    related_pin : "{clock}";',
                     f"{pad}    timing_type : {'rising' if edge == 'rise' else 'falling'}_edge;"]
            for data in ("rise", "fall"):
                if data in by_data:
                    delay, slew = by_data[data]
                    body += table(f"cell_{data}", "clock_to_output", delay, pad + "    ")
                    body += table(f"{data}_transition", "clock_to_output", slew, pad + "    ")
            body.append(f"{pad}  }}")
        body.append(f"{pad}}}")
        return body

    for bus, bits in groups.items():
        if bits[0][1] is None:
            lines += pin_lines(bits[0][0], 4)
            continue
        direction = pins[bits[0][0]][0]
        lines += [f'    bus ("{bus}") {{', f"      bus_type : {bus};", f"      direction : {direction};"]
        for pin, _ in bits:
            lines += pin_lines(pin, 6)
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sweep", required=True, help="session with the transition sweeps")
    parser.add_argument("--loads", nargs="+", required=True, help="sessions at the other loads of the table")
    parser.add_argument("--clock-transitions", nargs="+", type=float, required=True)
    parser.add_argument("--data-transitions", nargs="+", type=float, required=True)
    parser.add_argument("--cell-library", required=True, help="a cell library of the corner, for the header")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die area")
    parser.add_argument("--name", required=True, help="library name of the late model")
    parser.add_argument("--description", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    args = parser.parse_args()

    sweep = Timing(args.sweep)
    sessions = [sweep] + [Timing(path) for path in args.loads]
    loads = sorted(session.load for session in sessions)
    for axis, values in (("clock", args.clock_transitions), ("data", args.data_transitions)):
        if values != sorted(set(values)) or sweep.base not in values:
            sys.exit(f"the {axis} transitions must rise and hold the base transition {sweep.base:g}")
    constraints, outputs = build_tables(sessions, sweep, args.clock_transitions, args.data_transitions, loads)

    # Late against early, at every point of every output table
    for (port, check, clock, edge), by_data in outputs.items():
        if check != "late":
            continue
        early = outputs.get((port, "early", clock, edge), {})
        for data, (delay, _) in by_data.items():
            if data not in early:
                sys.exit(f"{port} {clock} {edge} {data}: a late arrival without an early one")
            low = min(a - b for row, other in zip(delay, early[data][0]) for a, b in zip(row, other))
            if low < -0.01:
                sys.exit(f"{port} {clock} {edge} {data}: the early arrival is {-low:.3f} ps later than the late one")

    header = library_header(args.cell_library)
    area = die_area(args.def_file)
    for side, path, name in (("late", args.late, args.name), ("early", args.early, args.name + "_early")):
        use = "setup" if side == "late" else "hold"
        description = (f"{args.description}, {side} model for {use}. Tables from flat timing with the routed "
                       f"parasitics and no derates. Written by flow/model_liberty.py.")
        write_library(path, name, description, header, sweep.pins, constraints, outputs, side,
                      args.clock_transitions, args.data_transitions, loads, area)
    arcs = sum(len(by_data) for by_data in constraints.values()) + sum(
        len(by_data) for (_, check, _, _), by_data in outputs.items() if check == "late")
    print(f"timing models: {args.late}, {args.early}: {len(sweep.pins)} pins, {arcs} arcs, "
          f"{len(args.clock_transitions)} x {len(loads)} output and "
          f"{len(args.clock_transitions)} x {len(args.data_transitions)} constraint points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
