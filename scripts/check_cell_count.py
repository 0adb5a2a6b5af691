#!/usr/bin/env python3
"""Logic cells of the synthesized netlist against the planned size and the limits' ceiling."""

import argparse
import re
import sys
import tomllib

# Planned size from the specification's budgets, and the trial synthesis at LANES=4 that moved it
PLANNED_CELLS = 52000
TRIAL_CELLS = 67096

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def count_cells(path, top, macros):
    text = open(path).read()
    modules = MODULE.findall(text)
    if modules != [top]:
        raise ValueError(f"expected the flat module {top} alone, found {modules[:5]}")
    body = re.search(r"^\s*module\s+" + re.escape(top) + r"\b.*?;(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise ValueError(f"module {top} has no end")
    logic = 0
    macro_count = 0
    for master, _ in INSTANCE.findall(body.group(1)):
        if master in KEYWORDS:
            continue
        if master in macros:
            macro_count += 1
        else:
            logic += 1
    return logic, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limits", required=True, help="sign-off limits with the ceiling 'cells'")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, counted apart")
    parser.add_argument("--top", default="mikkeli_me")
    options = parser.parse_args()

    try:
        with open(options.limits, "rb") as handle:
            ceiling = int(tomllib.load(handle)["cells"])
        logic, macros = count_cells(options.netlist, options.top, set(options.macros))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cell_count: {error}")
        return 1
    if logic == 0:
        print(f"FAIL cell_count: no cell instances found in {options.netlist}")
        return 1

    print(f"cell_count: {logic} logic cells and {macros} macros in {options.netlist}")
    print(f"cell_count: {100.0 * logic / PLANNED_CELLS:.1f}% of the {PLANNED_CELLS} planned, "
          f"{100.0 * logic / TRIAL_CELLS:.1f}% of the {TRIAL_CELLS} of the LANES=4 trial, "
          f"{100.0 * logic / ceiling:.1f}% of the ceiling of {ceiling}")
    state = "PASS" if logic <= ceiling else "FAIL"
    print(f"{state} cell_count: {logic} logic cells, ceiling {ceiling}")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
