#!/usr/bin/env python3
"""Pass only if an eqcheck report holds a counter-example at the given port."""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eqcheck_counterexample.py REPORT_JSON PORT")
    path, port = sys.argv[1:]

    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        why = report["why"]
        differences = report["comparison"]["differences"]
        pairs = [(difference["golden"], difference["candidate"]) for difference in differences]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL {path}: no verdict could be read ({error!r})")

    print(f"eqcheck verdict {verdict} (exit {exit_code}): {why}")
    if verdict != "NOT-EQUIVALENT" or exit_code != 1:
        sys.exit(f"FAIL {path}: {verdict} (exit {exit_code}) is not a counter-example")
    if (port, port) not in pairs:
        found = ", ".join(f"{golden}/{candidate}" for golden, candidate in pairs) or "no port"
        sys.exit(f"FAIL {path}: the differences are at {found}, not at {port}")
    print(f"counter-example at {port}")


if __name__ == "__main__":
    main()
