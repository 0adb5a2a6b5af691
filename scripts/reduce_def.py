#!/usr/bin/env python3
"""Outline, rows and pins of a DEF, kept as a frozen start for later layouts."""

import argparse
import hashlib
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def reduce(lines):
    kept = {word: None for word in HEADER}
    rows = []
    pins = []
    in_pins = False
    for line in lines:
        words = line.split()
        if in_pins:
            pins.append(line)
            in_pins = words[:2] != ["END", "PINS"]
        elif words and words[0] == "PINS":
            if pins:
                raise ValueError("second PINS section")
            pins.append(line)
            in_pins = True
        elif words and words[0] == "ROW":
            rows.append(line)
        elif words and words[0] in kept and kept[words[0]] is None:
            kept[words[0]] = line
        if words and words[0] in HEADER + ("ROW",) and not in_pins and not line.rstrip().endswith(";"):
            raise ValueError(f"statement over more than one line: {line.strip()}")

    missing = [word for word, line in kept.items() if line is None]
    if missing or not rows or not pins or in_pins:
        raise ValueError("no " + ", ".join(missing + [name for name, found in (
            ("ROW", rows), ("PINS", pins), ("END PINS", pins and not in_pins)) if not found]))
    return list(kept.values()) + rows + pins + ["END DESIGN\n"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in", help="routed DEF of the release")
    parser.add_argument("def_out", help="reduced DEF")
    parser.add_argument("--release", required=True, help="release the DEF belongs to (1.2)")
    args = parser.parse_args()

    try:
        with open(args.def_in, "rb") as handle:
            data = handle.read()
        body = reduce(data.decode().splitlines(keepends=True))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL reduce_def: {args.def_in}: {error}")
        return 1

    # Only the file name goes in the header, so the output does not depend on where the release was built
    name = args.def_in.rsplit("/", 1)[-1]
    digest = hashlib.sha256(data).hexdigest()
    header = [
        "# Generated file, written by scripts/reduce_def.py. Do not edit.\n",
        f"# Reduced from release {args.release}'s {name}, SHA-256 {digest}\n",
        "# Kept: header, DIEAREA, every ROW and the PINS section.\n",
    ]
    with open(args.def_out, "w") as handle:
        handle.writelines(header + body)
    print(f"{args.def_out}: {len(body)} lines from release {args.release}'s {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
