#!/usr/bin/env python3
"""Copies of a hand-off folder with one timing model changed, for the model comparison's self-test."""

import argparse
import os
import re
import sys

MODEL = "mikkeli_me_func_ss.lib"


def pin_block(text, name):
    """Start and end of a pin group, braces included"""
    match = re.search(r'pin \("' + re.escape(name) + r'"\) \{', text)
    if not match:
        sys.exit(f"model_faults: no pin {name} in the model")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), position + 1
    sys.exit(f"model_faults: pin {name} does not end")


def scale_group(text, name, group, factor):
    start, end = pin_block(text, name)
    block = text[start:end]
    head = block.index(group + " (")
    close = block.index(");", head)
    values = re.sub(r"\d+\.\d+", lambda number: f"{float(number.group(0)) * factor:.4f}", block[head:close])
    return text[:start] + block[:head] + values + block[close:] + text[end:]


def changed(text):
    """tile_ready 10% slower on its rising arc, and vec_ready 1 fF heavier"""
    text = scale_group(text, "tile_ready", "cell_rise", 1.1)
    start, end = pin_block(text, "vec_ready")
    block = re.sub(r"capacitance : ([\d.]+);", lambda found: f"capacitance : {float(found.group(1)) + 1:.4f};",
                   text[start:end], count=1)
    return text[:start] + block + text[end:]


def missing_pin(text):
    start, end = pin_block(text, "vec_data[5]")
    return text[:start] + text[end:]


def missing_table(text):
    start, end = pin_block(text, "reg_ack")
    block = text[start:end]
    head = block.index("rise_transition (")
    close = block.index("}", head) + 1
    return text[:start] + block[:head] + block[close:] + text[end:]


def short_tables(text):
    """Tables that stop at 25 fF: the last load dropped from the template and from every row"""
    template = r'(lu_table_template \(clock_to_output\) \{.*?index_2 \("[^"]*?), [\d.]+("\);)'
    text, count = re.subn(template, r"\1\2", text, count=1, flags=re.S)
    if count != 1:
        sys.exit("model_faults: no clock_to_output template with a load index")

    def cut_rows(match):
        return re.sub(r', [\d.]+"', '"', match.group(0))

    return re.sub(r"\((clock_to_output)\) \{\s*values \(.*?\);", cut_rows, text, flags=re.S)


CASES = {"changed": changed, "missing_pin": missing_pin, "missing_table": missing_table,
         "short_tables": short_tables}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("output")
    parser.add_argument("case", choices=sorted(CASES))
    args = parser.parse_args()

    source = os.path.join(args.handoff, MODEL)
    with open(source) as file:
        text = file.read()
    altered = CASES[args.case](text)
    if altered == text:
        sys.exit(f"model_faults: {args.case} left {source} as it was")

    os.makedirs(args.output, exist_ok=True)
    for name in os.listdir(args.handoff):
        if name.endswith(".lib") and name != MODEL:
            link = os.path.join(args.output, name)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(os.path.join(args.handoff, name)), link)
    with open(os.path.join(args.output, MODEL), "w") as file:
        file.write(altered)
    print(f"model_faults: {args.case} in {os.path.join(args.output, MODEL)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
