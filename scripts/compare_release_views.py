#!/usr/bin/env python3
"""Pin table and abstract PIN sections of two hand-off folders, compared byte for byte."""

import argparse
import os
import re
import sys

PIN_TABLE = "mikkeli_me_pins.csv"
ABSTRACT = "mikkeli_me.lef"
EXAMPLES = 5

PIN_START = re.compile(rb"^[ \t]*PIN[ \t]+(\S+)[ \t]*\r?$")


class ViewError(Exception):
    pass


def read_bytes(path):
    try:
        with open(path, "rb") as file:
            return file.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")


def pin_sections(path):
    """PIN blocks of the abstract in file order, as (name, bytes from the PIN line to its END line)"""
    lines = read_bytes(path).splitlines(keepends=True)
    sections = []
    number = 0
    while number < len(lines):
        match = PIN_START.match(lines[number])
        if not match:
            number += 1
            continue
        name = match.group(1)
        end = re.compile(rb"^[ \t]*END[ \t]+" + re.escape(name) + rb"[ \t]*\r?$")
        last = next((index for index in range(number + 1, len(lines)) if end.match(lines[index])), None)
        if last is None:
            raise ViewError(f"{path}: PIN {name.decode()} at line {number + 1} has no END {name.decode()}")
        sections.append((name.decode(), b"".join(lines[number:last + 1])))
        number = last + 1
    if not sections:
        raise ViewError(f"{path}: no PIN section")
    return sections


def first_difference(old, new, place="line {}"):
    old_lines = old.splitlines()
    new_lines = new.splitlines()
    for index in range(max(len(old_lines), len(new_lines))):
        old_line = old_lines[index] if index < len(old_lines) else b"(none)"
        new_line = new_lines[index] if index < len(new_lines) else b"(none)"
        if old_line != new_line:
            return (f"at {place.format(index + 1)}: '{old_line.decode(errors='replace')}' became "
                    f"'{new_line.decode(errors='replace')}'")
    return "in line endings only"


def compare_pin_table(old_dir, new_dir):
    old_path = os.path.join(old_dir, PIN_TABLE)
    new_path = os.path.join(new_dir, PIN_TABLE)
    old = read_bytes(old_path)
    new = read_bytes(new_path)
    if not old.strip() or not new.strip():
        raise ViewError(f"{old_path if not old.strip() else new_path} is empty")
    if old == new:
        rows = len(old.splitlines())
        return True, f"pin table: {new_path} equals {old_path} ({rows} lines, {len(old)} bytes)"
    return False, f"pin table: {new_path} differs from {old_path} first {first_difference(old, new)}"


def compare_abstract_pins(old_dir, new_dir):
    old_path = os.path.join(old_dir, ABSTRACT)
    new_path = os.path.join(new_dir, ABSTRACT)
    old = pin_sections(old_path)
    new = pin_sections(new_path)
    for path, sections in ((old_path, old), (new_path, new)):
        names = [name for name, _ in sections]
        twice = sorted({name for name in names if names.count(name) > 1})
        if twice:
            raise ViewError(f"{path}: PIN {', '.join(twice)} given more than once")
    old_text = dict(old)
    new_text = dict(new)
    problems = []
    missing = [name for name in old_text if name not in new_text]
    extra = [name for name in new_text if name not in old_text]
    if missing:
        problems.append(f"{len(missing)} missing from the new abstract, such as {' '.join(missing[:EXAMPLES])}")
    if extra:
        problems.append(f"{len(extra)} not in the old abstract, such as {' '.join(extra[:EXAMPLES])}")
    changed = [name for name in old_text if name in new_text and old_text[name] != new_text[name]]
    for name in changed[:EXAMPLES]:
        difference = first_difference(old_text[name], new_text[name], "line {} of its section")
        problems.append(f"{name} differs {difference}")
    if len(changed) > EXAMPLES:
        problems.append(f"{len(changed) - EXAMPLES} more PIN sections differ")
    common = [name for name, _ in old if name in new_text]
    if not problems and common != [name for name, _ in new if name in old_text]:
        problems.append("the PIN sections are equal but in another order")
    if problems:
        return False, (f"abstract pins: {len(changed)} of {len(old)} PIN sections of {old_path} differ in "
                       f"{new_path}; " + "; ".join(problems))
    size = sum(len(text) for _, text in old)
    return True, f"abstract pins: {len(old)} PIN sections of {new_path} equal those of {old_path} ({size} bytes)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the later release")
    options = parser.parse_args()

    status = 0
    for compare in (compare_pin_table, compare_abstract_pins):
        try:
            equal, text = compare(options.old, options.new)
        except ViewError as error:
            equal, text = False, f"{compare.__name__.replace('compare_', '').replace('_', ' ')}: {error}"
        print(f"{'PASS' if equal else 'FAIL'} release_views {text}")
        if not equal:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
