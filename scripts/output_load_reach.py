#!/usr/bin/env python3
"""External load up to which each output interface still meets its budget, from a sweep of loads."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

UNITS_IN_FF = {"ff": 1.0, "pf": 1e3}
INTERFACE = re.compile(r"^interface (\w+) (-?[\d.]+|none) (\S+) (\S+) ([\d.]+) (\S+) (\d+)$")
DRIVER = re.compile(r"^driver (\w+) (\S+) (\S+) (\S+)/(\S+) ([\d.]+)$")


class ReachError(Exception):
    pass


def read_result(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReachError(f"cannot read {path}: {error.strerror}")
    load = sdc = None
    interfaces = {}
    drivers = defaultdict(dict)
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "load" and len(fields) == 2:
            load = float(fields[1])
        elif fields[0] == "sdc" and len(fields) == 2:
            sdc = fields[1]
        elif INTERFACE.match(line):
            name, slack, start, end, slew, slew_port, ports = INTERFACE.match(line).groups()
            if name in interfaces:
                raise ReachError(f"{path}: interface {name} listed twice")
            interfaces[name] = {"slack": None if slack == "none" else float(slack), "start": start, "end": end,
                                "slew": float(slew), "slew_port": slew_port, "ports": int(ports)}
        elif DRIVER.match(line):
            name, port, pin, cell, cell_pin, total = DRIVER.match(line).groups()
            drivers[name][port] = (pin, cell, cell_pin, float(total))
        else:
            raise ReachError(f"unparsed line {path}:{number}: {line}")
    if load is None or sdc is None or not interfaces:
        raise ReachError(f"{path} lacks its load, SDC or interfaces")
    for name, figures in interfaces.items():
        if len(drivers[name]) != figures["ports"]:
            raise ReachError(f"{path}: {len(drivers[name])} drivers for the {figures['ports']} {name} outputs")
    return load, sdc, interfaces, drivers


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def pin_limits(cell, pin, libs, cache):
    """The pin's max_capacitance (fF) and max_transition (ps) from the first library that has the cell"""
    if (cell, pin) in cache:
        return cache[cell, pin]
    for path in libs:
        try:
            with open_liberty(path) as file:
                text = file.read()
        except OSError as error:
            raise ReachError(f"cannot read {path}: {error.strerror}")
        start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", text)
        if not start:
            continue
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in UNITS_IN_FF:
            raise ReachError(f"{path}: no capacitive_load_unit in fF or pF")
        time = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
        if not time:
            raise ReachError(f"{path}: no time_unit of 1ps or 1ns")
        scales = {"max_capacitance": float(unit.group(1)) * UNITS_IN_FF[unit.group(2).lower()],
                  "max_transition": 1.0 if time.group(1) == "ps" else 1e3}
        depth = 0
        for end in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{[^{}]*",
                         text[start.end():end])
        if not body:
            raise ReachError(f"{path}: no pin {pin} in {cell}")
        limits = []
        for name, scale in scales.items():
            found = re.search(name + r"\s*:\s*([\d.]+)", body.group(0)) \
                or re.search(r"default_" + name + r"\s*:\s*([\d.]+)", text)
            if not found:
                raise ReachError(f"{path}: {cell}/{pin} has no {name}")
            limits.append(float(found.group(1)) * scale)
        cache[cell, pin] = tuple(limits)
        return cache[cell, pin]
    raise ReachError(f"no library holds the cell {cell}")


def zero_crossing(points):
    """Load at which the margin reaches zero, linear between the sweep's loads, with a qualifier"""
    if points[0][1] < 0:
        return "<", points[0][0]
    for (low, low_margin), (high, high_margin) in zip(points, points[1:]):
        if high_margin < 0:
            return "", low + low_margin * (high - low) / (low_margin - high_margin)
    return ">", points[-1][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", nargs="+", help="output_load_reach.tcl results, one for each mode and load")
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner libraries of the drivers")
    parser.add_argument("--title", default="")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        sweeps = defaultdict(dict)
        modes = {}
        drivers = {}
        for path in args.results:
            load, sdc, interfaces, port_drivers = read_result(path)
            for name, figures in interfaces.items():
                if load in sweeps[name]:
                    raise ReachError(f"{path}: {name} at {load:g} fF is timed twice")
                if modes.setdefault(name, sdc) != sdc:
                    raise ReachError(f"{path}: {name} timed with {sdc} and with {modes[name]}")
                sweeps[name][load] = figures
            for name in interfaces:
                drivers.setdefault(name, {})[load] = port_drivers[name]
        loads = sorted({load for sweep in sweeps.values() for load in sweep})
        for name, sweep in sweeps.items():
            missing = [f"{load:g}" for load in loads if load not in sweep]
            if missing:
                raise ReachError(f"{name} has no result at {', '.join(missing)} fF")
            if any(figures["slack"] is None for figures in sweep.values()):
                raise ReachError(f"{name} has no timed path from a register to its outputs")
        if len(loads) < 2:
            raise ReachError("a sweep needs two loads at least")

        lines = [f"# {args.title}" if args.title else "# output load reach",
                 "# worst setup slack of the register-to-output paths at the slow corner, derates of the SDC",
                 "# crossings interpolated linearly between the loads of the sweep"]
        cache = {}
        for name, sweep in sweeps.items():
            lines += ["", f"{name} ({modes[name]}, {sweep[loads[0]]['ports']} outputs)",
                      f"  {'load fF':>8} {'slack ps':>9} {'endpoint':<14} {'transition ps':>13} {'at':<14}"]
            for load in loads:
                figures = sweep[load]
                lines.append(f"  {load:8g} {figures['slack']:9.2f} {figures['end']:<14} {figures['slew']:13.2f} "
                             f"{figures['slew_port']:<14}")
            qualifier, reach = zero_crossing([(load, sweep[load]["slack"]) for load in loads])

            # The cell's capacitance limit applies to the whole net, so the wire and pins at the lowest load
            # are taken off. The slew limit is held against the transition at the port.
            limits = []
            cells = set()
            transition_limit = None
            for port, (pin, cell, cell_pin, total) in sorted(drivers[name][loads[0]].items()):
                capacitance, transition = pin_limits(cell, cell_pin, args.libs, cache)
                cells.add(f"{cell} max_capacitance {capacitance:g} fF, max_transition {transition:g} ps")
                limits.append((capacitance - (total - loads[0]), port, cell))
                transition_limit = min(transition, transition_limit or transition)
            headroom, headroom_port, headroom_cell = min(limits)
            slew_qualifier, slew_reach = zero_crossing([(load, transition_limit - sweep[load]["slew"])
                                                        for load in loads])
            lines.append(f"  budget holds up to {qualifier}{reach:.0f} fF")
            lines.append(f"  drivers: {'; '.join(sorted(cells))}")
            lines.append(f"  max_capacitance allows {headroom:.0f} fF outside at {headroom_port} ({headroom_cell})")
            lines.append(f"  transition reaches {transition_limit:g} ps at {slew_qualifier}{slew_reach:.0f} fF")
            bounds = sorted([(reach, qualifier, "the budget"), (headroom, "", "max_capacitance"),
                             (slew_reach, slew_qualifier, "max_transition")], key=lambda bound: bound[0])
            usable, usable_qualifier, usable_by = bounds[0]
            lines.append(f"  usable load {usable_qualifier}{usable:.0f} fF, set by {usable_by}")
    except ReachError as error:
        print(f"FAIL output_load_reach: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
