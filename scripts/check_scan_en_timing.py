#!/usr/bin/env python3
"""Paths from scan_en per mode and corner, and the verdict on the mode that must time them"""

import argparse
import sys
from pathlib import Path

FIELDS = ["mode", "corner", "side", "kind", "endpoints", "expected", "worst_slack_ps", "worst_endpoint"]
KINDS = {"flop": "scan flop SE", "gate": "clock gate SE", "other": "other"}


def read_table(path, problems):
    rows = []
    if not path.is_file():
        problems.append(f"no table {path}")
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != len(FIELDS):
            problems.append(f"{path}:{number}: unreadable line: {line}")
            continue
        row = dict(zip(FIELDS, words))
        try:
            row["endpoints"] = int(row["endpoints"])
            row["expected"] = int(row["expected"])
            row["worst"] = None if row["worst_slack_ps"] == "-" else float(row["worst_slack_ps"])
        except ValueError:
            problems.append(f"{path}:{number}: unreadable figures: {line}")
            continue
        rows.append(row)
    if not rows:
        problems.append(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", type=Path, help="one table for each mode and corner")
    parser.add_argument("--require", required=True, help="the mode that must time scan_en")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the required mode")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    problems = []
    rows = []
    for table in args.tables:
        rows.extend(read_table(table, problems))

    lines = [f"{'mode':8} {'corner':6} {'check':6} {'endpoint':14} {'timed':>7} {'of':>7} {'worst ps':>9}  worst endpoint"]
    for row in rows:
        check = "setup" if row["side"] == "max" else "hold"
        worst = "-" if row["worst"] is None else f"{row['worst']:.1f}"
        lines.append(f"{row['mode']:8} {row['corner']:6} {check:6} {KINDS[row['kind']]:14} {row['endpoints']:7d} "
                     f"{row['expected']:7d} {worst:>9}  {row['worst_endpoint']}")

    # The required mode times every test enable, setup and hold, at each corner, and meets them
    summary = []
    for corner in args.corners:
        for side in ("max", "min"):
            found = [row for row in rows if row["mode"] == args.require and row["corner"] == corner
                     and row["side"] == side]
            if not found:
                problems.append(f"no {side} paths of {args.require} mode at {corner} in the tables")
                continue
            for row in found:
                label = f"{args.require} {corner} {'setup' if side == 'max' else 'hold'} {KINDS[row['kind']]}"
                if row["kind"] != "other":
                    if row["expected"] == 0:
                        problems.append(f"{label}: no such pin in the netlist")
                    elif row["endpoints"] != row["expected"]:
                        problems.append(f"{label}: {row['endpoints']} of {row['expected']} timed from scan_en")
                if row["worst"] is not None and row["worst"] < 0:
                    problems.append(f"{label}: slack {row['worst']:.1f} ps at {row['worst_endpoint']}")
            timed = sum(row["endpoints"] for row in found)
            slacks = [row["worst"] for row in found if row["worst"] is not None]
            if slacks:
                summary.append(f"{corner} {'setup' if side == 'max' else 'hold'} {min(slacks):+.1f} ps on {timed}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines + [""] + [f"problem: {problem}" for problem in problems]) + "\n"
    args.report.write_text(text)
    print(text, end="")
    if problems:
        print(f"FAIL scan_en_timing: {len(problems)} problems: " + "; ".join(problems))
        return 1
    print(f"PASS scan_en_timing: {args.require} mode, paths from scan_en, " + ", ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
