#!/usr/bin/env python3
"""Power of the final layout by unit and by group, from the timer's per-instance report."""

import argparse
import collections
import json
import math
import sys
import tomllib
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
GROUP_TITLES = {"clock": "clock tree", "sequential": "registers", "combinational": "combinational",
                "macro": "macros (Liberty)"}
OUTSIDE = "(outside units)"
TOP = "mikkeli_me (own registers)"


class CheckError(Exception):
    pass


def read_summary(path):
    summary = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        summary[fields[0]] = int(fields[1])
    for key in ("instances", "activity_names", "unannotated_pins"):
        if key not in summary:
            raise CheckError(f"{path}: no '{key}' line")
    return summary


def read_groups(path):
    """Group totals of report_power in watts, from its JSON form."""
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}") from None
    groups = {}
    for key, group in (("Sequential", "sequential"), ("Combinational", "combinational"),
                       ("Clock", "clock"), ("Macro", "macro"), ("Pad", "pad"), ("Total", "total")):
        if key not in report:
            raise CheckError(f"{path}: no group '{key}'")
        entry = report[key]
        groups[group] = {part: float(entry[part]) for part in ("internal", "switching", "leakage", "total")}
    return groups


def read_instances(path, expected):
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in GROUPS:
                raise CheckError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            try:
                internal, switching, leakage = (float(value) for value in fields[3:])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable number in '{line.rstrip()}'") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage)):
                raise CheckError(f"{path}:{number}: power is not a number")
            rows.append({"name": fields[0].replace("\\", ""), "cell": fields[1], "group": fields[2],
                         "internal": internal, "switching": switching, "leakage": leakage})
    if len(rows) != expected:
        raise CheckError(f"{path}: {len(rows)} instances, the timer reported {expected}")
    return rows


def read_links(path):
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    with path.open() as table:
        if table.readline().rstrip("\n") != "instance\tdirection\tother":
            raise CheckError(f"{path}: unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("input", "output"):
                raise CheckError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            name, direction, other = (field.replace("\\", "") for field in fields)
            (loads if direction == "output" else drivers)[name].append(other)
    return loads, drivers


def macro_estimates(config):
    """[power.macro_mw] of a sign-off configuration and the files it includes, in mW per cell."""
    estimates = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        with path.open("rb") as handle:
            data = tomllib.load(handle)
        included = data.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        estimates.update(data.get("power", {}).get("macro_mw", {}))
    return estimates


def own_unit(name):
    """Unit of an instance by its name, or None for a cell that synthesis or layout named."""
    if "." in name:
        return name.split(".", 1)[0]
    # Registers of the top module keep their RTL name with the register type that synthesis added
    if "$_" in name:
        return TOP
    return None


def reached(names, units, edges, known=None):
    """Named pins reached from each cell through cells outside the units, counted per unit along every
    path. Along loads on a clock or buffer tree this is the number of sinks of each unit below a cell.
    A cell in known stops the search with its own share.
    """
    known = known or {}
    shares = {}
    for start in names:
        if start in shares:
            continue
        stack = [(start, iter(edges.get(start, ())))]
        on_stack = {start}
        counts = {start: collections.Counter()}
        while stack:
            name, pending = stack[-1]
            other = next(pending, None)
            if other is None:
                stack.pop()
                on_stack.discard(name)
                shares[name] = counts.pop(name)
                if stack:
                    counts[stack[-1][0]].update(shares[name])
                continue
            unit = units.get(other)
            if unit is not None:
                counts[name][unit] += 1
            elif other == "port" or other in on_stack:
                continue
            elif other in known:
                counts[name].update(known[other])
            elif other in shares:
                counts[name].update(shares[other])
            else:
                stack.append((other, iter(edges.get(other, ()))))
                on_stack.add(other)
                counts[other] = collections.Counter()
    return shares


def normalized(counter):
    total = sum(counter.values())
    return {unit: value / total for unit, value in counter.items()} if total > 0 else {}


def assign(rows, loads, drivers):
    """Share of each instance's power per unit, and how each outside cell was assigned."""
    units = {}
    for row in rows:
        unit = own_unit(row["name"])
        if unit is not None:
            units[row["name"]] = unit
    outside = [row["name"] for row in rows if row["name"] not in units]
    by_loads = {name: normalized(counter) for name, counter in reached(outside, units, loads).items()}
    # A cell with nothing of a unit below it (a port's buffer) goes by the cells that drive it
    known = {name: share for name, share in by_loads.items() if share}
    by_drivers = reached([name for name in outside if name not in known], units, drivers, known)

    shares = {}
    methods = collections.Counter()
    for name in outside:
        if known.get(name):
            shares[name], method = known[name], "loads"
        elif by_drivers.get(name):
            shares[name], method = normalized(by_drivers[name]), "drivers"
        else:
            shares[name], method = {OUTSIDE: 1.0}, "none"
        methods[method] += 1
    for name, unit in units.items():
        shares[name] = {unit: 1.0}
    return shares, methods


def table(headers, lines, formats):
    widths = [max(len(str(header)), *(len(fmt.format(line[index])) for line in lines))
              if lines else len(str(header)) for index, (header, fmt) in enumerate(zip(headers, formats))]
    out = ["  ".join(str(header).ljust(width) if index == 0 else str(header).rjust(width)
                     for index, (header, width) in enumerate(zip(headers, widths)))]
    out.append("  ".join("-" * width for width in widths))
    for line in lines:
        out.append("  ".join(fmt.format(value).ljust(width) if index == 0 else fmt.format(value).rjust(width)
                             for index, (value, fmt, width) in enumerate(zip(line, formats, widths))))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of power_by_unit.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power.macro_mw]")
    parser.add_argument("--signoff-report", type=Path, required=True, help="report.json of the power run")
    parser.add_argument("--tolerance", type=float, default=0.001, help="allowed difference of the totals")
    parser.add_argument("--top", type=int, default=10, help="units listed")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--units", type=Path, help="TSV of every unit")
    args = parser.parse_args()

    try:
        lines, failures = power_by_unit(args)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        lines, failures = [], [f"check could not run: {error}"]
    lines += [f"FAIL power_by_unit: {failure}" for failure in failures]
    if not failures:
        lines.append("PASS power_by_unit: the units add up to the sign-off's total")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def power_by_unit(args):
    summary = read_summary(args.run / "summary.txt")
    groups = read_groups(args.run / "groups.json")
    rows = read_instances(args.run / "instances.tsv", summary["instances"])
    loads, drivers = read_links(args.run / "links.tsv")
    estimates = macro_estimates(args.config)
    signoff = json.loads(args.signoff_report.read_text())
    signoff_mw = float(signoff["figures"]["power_mw"])
    failures = []
    if summary["unannotated_pins"]:
        failures.append(f"{summary['unannotated_pins']} pins have no activity from the workload")

    # Groups of the timer, instance by instance
    sums = {group: collections.Counter() for group in GROUPS}
    estimate_count = collections.Counter()
    for row in rows:
        row["total"] = row["internal"] + row["switching"] + row["leakage"]
        row["estimate"] = estimates.get(row["cell"], 0.0) * 1e-3
        if row["cell"] in estimates:
            estimate_count[row["cell"]] += 1
        for part in ("internal", "switching", "leakage", "total"):
            sums[row["group"]][part] += row[part]
    # The clocks are gone when the timer sums its groups, so its clock tree is among its registers and
    # combinational cells
    timer_total = groups["total"]["total"]
    limit = args.tolerance * timer_total
    pairs = [("macro", sums["macro"]["total"], groups["macro"]["total"]),
             ("logic", sum(sums[group]["total"] for group in GROUPS if group != "macro"),
              sum(groups[group]["total"] for group in ("clock", "sequential", "combinational"))),
             ("total", sum(sums[group]["total"] for group in GROUPS), timer_total)]
    for name, instances, timer in pairs:
        if abs(instances - timer) > limit:
            failures.append(f"{name}: the instances add up to {instances * 1e3:.4f} mW, "
                            f"report_power gives {timer * 1e3:.4f} mW")
    for cell in estimates:
        if not estimate_count[cell]:
            failures.append(f"the configuration estimates {cell}, which the layout does not use")
    estimate_w = sum(row["estimate"] for row in rows)

    shares, methods = assign(rows, loads, drivers)
    units = collections.defaultdict(collections.Counter)
    for row in rows:
        for unit, share in shares[row["name"]].items():
            entry = units[unit]
            entry[row["group"]] += share * row["total"]
            entry["leakage"] += share * row["leakage"]
            if row["group"] == "macro":
                entry["sram"] += share * row["total"]
                entry["estimate"] += share * row["estimate"]
            else:
                entry["logic"] += share * row["total"]
            if own_unit(row["name"]) is None:
                entry["outside"] += share * row["total"]
    unit_total_w = sum(entry["logic"] + entry["sram"] + entry["estimate"] for entry in units.values())
    instance_w = sum(sums[group]["total"] for group in GROUPS)
    total_w = instance_w + estimate_w

    if abs(unit_total_w * 1e3 - signoff_mw) > args.tolerance * signoff_mw:
        failures.append(f"total of the units {unit_total_w * 1e3:.4f} mW against the sign-off's "
                        f"{signoff_mw:.4f} mW, more than {args.tolerance:.1%} apart")

    out = ["Power by group (mW)", ""]
    group_lines = [[GROUP_TITLES[group]] + [sums[group][part] * 1e3 for part in ("internal", "switching", "leakage",
                                                                                "total")] for group in GROUPS]
    group_lines.append(["SRAM estimates", 0.0, 0.0, 0.0, estimate_w * 1e3])
    group_lines.append(["total"] + [sum(sums[group][part] for group in GROUPS) * 1e3
                                    for part in ("internal", "switching", "leakage")] + [total_w * 1e3])
    out += table(["group", "internal", "switching", "leakage", "total"], group_lines,
                 ["{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"])
    out += ["", f"instances {instance_w * 1e3:.4f} mW (report_power {timer_total * 1e3:.4f} mW) "
                f"+ SRAM estimates {estimate_w * 1e3:.4f} mW = {total_w * 1e3:.4f} mW, "
                f"sign-off {signoff_mw:.4f} mW ({total_w * 1e3 - signoff_mw:+.4f} mW), "
                f"units {unit_total_w * 1e3:.4f} mW", ""]

    ranked = sorted(units.items(), key=lambda item: -(item[1]["logic"] + item[1]["sram"] + item[1]["estimate"]))
    headers = ["unit", "clock", "registers", "comb.", "SRAM lib", "SRAM est.", "total", "no SRAM", "assigned"]
    formats = ["{}"] + ["{:.3f}"] * 8

    def unit_line(unit, entry):
        return [unit, entry["clock"] * 1e3, entry["sequential"] * 1e3, entry["combinational"] * 1e3,
                entry["sram"] * 1e3, entry["estimate"] * 1e3,
                (entry["logic"] + entry["sram"] + entry["estimate"]) * 1e3, entry["logic"] * 1e3,
                entry["outside"] * 1e3]

    out += [f"Power by unit (mW), the {args.top} largest of {len(units)}", ""]
    out += table(headers, [unit_line(unit, entry) for unit, entry in ranked[:args.top]], formats)
    out += ["", "Largest without the SRAM macros (mW)", ""]
    logic = sorted(units.items(), key=lambda item: -item[1]["logic"])
    out += table(headers, [unit_line(unit, entry) for unit, entry in logic[:3]], formats)
    out += ["", f"Cells outside the units, given by their loads: {methods['loads']}, by their drivers: "
                f"{methods['drivers']}, neither: {methods['none']}. 'assigned' is their share in each unit.", ""]

    if args.units:
        lines = ["\t".join(headers)]
        lines += ["\t".join(formats[index].format(value) for index, value in enumerate(unit_line(unit, entry)))
                  for unit, entry in ranked]
        args.units.write_text("\n".join(lines) + "\n")
    return out, failures


if __name__ == "__main__":
    sys.exit(main())
