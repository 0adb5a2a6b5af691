#!/usr/bin/env python3
"""Table of the memory BIST runs, from their simulation logs."""

import os
import re
import sys

MACROS = ["u_tile0a", "u_tile0b", "u_tile1a", "u_tile1b", "u_tr0", "u_tr1", "u_tr2", "u_tr3",
          "u_sp0", "u_sp1", "u_sp2", "u_sp3", "u_besterr", "u_cand"]
# Runs with a fault that only the last March element finds, and the macro each one names
LATE = {"u_cand_late": "u_cand"}
RESULT = re.compile(r"MBIST RESULT fault=(\S+) cycles=(\d+) flags=(\S+) failing=(\S+) result=(\w+)")
STATUS = re.compile(r"^simulator exit status (\d+)$", re.M)


def read_run(path):
    run = os.path.splitext(os.path.basename(path))[0]
    text = open(path, errors="replace").read()
    result = RESULT.search(text)
    status = STATUS.search(text)
    row = {"run": run, "cycles": "-", "failing": "-", "result": "FAIL", "note": ""}
    if result:
        row.update(cycles=result.group(2), failing=result.group(4))
    if not result:
        row["note"] = "no result line"
    elif not status or status.group(1) != "0":
        row["note"] = "simulator exit status " + (status.group(1) if status else "missing")
    elif result.group(5) == "PASS":
        row["result"] = "PASS"
    errors = re.findall(r"^MBIST ERROR: (.*)$", text, re.M)
    if errors:
        row["note"] = errors[0]
    return row


def main(paths):
    rows = [read_run(path) for path in paths]
    runs = [row["run"] for row in rows]
    missing = [name for name in ["clean"] + MACROS + list(LATE) if name not in runs]

    print(f"{'run':<12} {'expected':<10} {'failing':<24} {'cycles':>7}  result")
    for row in rows:
        expected = "none" if row["run"] == "clean" else LATE.get(row["run"], row["run"])
        print(f"{row['run']:<12} {expected:<10} {row['failing']:<24} {row['cycles']:>7}  {row['result']}"
              + (f"  ({row['note']})" if row["note"] else ""))
    passed = sum(row["result"] == "PASS" for row in rows)
    print(f"{passed} of {len(rows)} runs passed")
    if missing:
        print("runs missing: " + " ".join(missing))
    return 0 if passed == len(rows) and not missing else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
