#!/usr/bin/env python3
"""Share of super-low-threshold cells among the placed cells of a DEF."""

import argparse
import re
import sys
from collections import Counter

# The specification's leakage target for the chip
SLVT_LIMIT_PCT = 25.0

# Fill, decap and tap cells carry no logic and are left out of the count
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
                master = None
    return classes


def def_components(path):
    masters = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return masters
        elif inside and words[0] == "-" and len(words) >= 3:
            masters.append(words[2])
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs of every flavour")
    options = parser.parse_args()

    try:
        classes = lef_classes(options.lef)
        masters = def_components(options.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    flavours = Counter()
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind.startswith("BLOCK") or kind in PHYSICAL_CLASSES:
            continue
        else:
            match = FLAVOUR.search(master)
            flavours[match.group(1) if match else "other"] += 1
    if unknown:
        print(f"FAIL slvt_share: {len(unknown)} masters in no LEF, such as {sorted(unknown)[:3]}")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"FAIL slvt_share: no logic cells in {options.def_file}")
        return 1
    if flavours["other"]:
        print(f"FAIL slvt_share: {flavours['other']} cells of no known threshold flavour")
        return 1

    share = 100.0 * flavours["SL"] / cells
    print(f"slvt_share: {cells} cells without fill, decap and taps: "
          + ", ".join(f"{name} {flavours[name]}" for name in ("SL", "L", "R")))
    state = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{state} slvt_share: {share:.2f}% SLVT, at most {SLVT_LIMIT_PCT:.0f}%")
    return 0 if state == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
