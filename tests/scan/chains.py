#!/usr/bin/env python3
"""Reads a scan chain definition, checks it against the netlist and writes the
simulation arguments of the scan shift bench.

A definition has one header line a chain, followed by the chain's scan cells in
shift order, the cell next to scan_in first:

    chain 3 scan_in[3] scan_out[3] length 812 lockups 1 inversions 813
    u_xform/row_q_reg_5_
    ...

The length may also stand bare as the fifth word. inversions is the number of
inverting stages between the two pins (every SDFH cell, which has only QN, and
any inverter on the path), and lockups counts the lockup latches, which add no
shift cycle. Blank lines and text after # are ignored.
"""

import argparse
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?\(", re.M)
HEADER = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*(.*)$")


class ChainError(Exception):
    pass


def plain(name):
    # Netlist and database escapes dropped, so that u_a/q_reg\[3\] and \\u_a/q_reg[3] match
    return name.replace("\\", "")


def parse_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            if line.startswith("chain"):
                match = HEADER.match(line)
                if not match:
                    raise ChainError(f"{where}: malformed chain line: {line}")
                index, scan_in, scan_out = (int(match.group(k)) for k in (1, 2, 3))
                if scan_in != index or scan_out != index:
                    raise ChainError(f"{where}: chain {index} names scan_in[{scan_in}] and scan_out[{scan_out}]")
                if index in chains:
                    raise ChainError(f"{where}: chain {index} defined twice")
                current = {"index": index, "cells": [], "lockups": 0, "where": where}
                words = match.group(4).split()
                if words and words[0].isdigit():
                    words.insert(0, "length")
                if len(words) % 2:
                    raise ChainError(f"{where}: fields must be name and value pairs: {' '.join(words)}")
                for key, value in zip(words[0::2], words[1::2]):
                    if key not in ("length", "lockups", "inversions") or not value.isdigit():
                        raise ChainError(f"{where}: unknown field {key} {value}")
                    current[key] = int(value)
                for key in ("length", "inversions"):
                    if key not in current:
                        raise ChainError(f"{where}: chain {index} has no {key}")
                chains[index] = current
            elif current is None:
                raise ChainError(f"{where}: scan cell before the first chain line")
            elif len(line.split()) != 1:
                raise ChainError(f"{where}: one instance name a line expected: {line}")
            else:
                current["cells"].append(plain(line))
    return chains


def netlist_scan_cells(path, top):
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise ChainError(f"{path}: module {top} not found")
    cells = {}
    for master, name, _ in INSTANCE.findall(match.group(1)):
        if SCAN_CELL.match(master):
            cells[plain(name)] = master
    return cells


def check(chains, count, cells):
    problems = []
    missing = [i for i in range(count) if i not in chains]
    if missing:
        problems.append(f"chains {missing} not defined")
    extra = [i for i in chains if i >= count]
    if extra:
        problems.append(f"chains {extra} beyond the {count} scan ports")
    owner = {}
    for index in sorted(chains):
        chain = chains[index]
        if len(chain["cells"]) != chain["length"]:
            problems.append(f"chain {index}: length {chain['length']} but {len(chain['cells'])} cells listed")
        if chain["length"] < 1:
            problems.append(f"chain {index}: empty")
        for name in chain["cells"]:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
            if cells is not None and name not in cells:
                problems.append(f"chain {index}: {name} is not a scan cell of the netlist")
    if cells is not None:
        left = sorted(set(cells) - set(owner))
        for name in left[:10]:
            problems.append(f"scan cell {name} ({cells[name]}) is on no chain")
        if len(left) > 10:
            problems.append(f"{len(left) - 10} more scan cells on no chain")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains", help="scan chain definition")
    parser.add_argument("--netlist", help="netlist whose scan cells the chains must cover")
    parser.add_argument("--top", default="mikkeli_me")
    parser.add_argument("--count", type=int, default=16, help="number of scan ports")
    parser.add_argument("--args", required=True, help="simulation arguments to write")
    options = parser.parse_args()

    try:
        chains = parse_chains(options.chains)
        cells = netlist_scan_cells(options.netlist, options.top) if options.netlist else None
    except (ChainError, OSError) as error:
        print(f"SCAN CHAINS ERROR: {error}")
        return 1

    problems = check(chains, options.count, cells)
    for problem in problems:
        print(f"SCAN CHAINS ERROR: {problem}")
    if problems:
        return 1

    lengths = [chains[i]["length"] for i in range(options.count)]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    lockups = sum(chains[i]["lockups"] for i in range(options.count))
    print(f"SCAN CHAINS {options.count} chains, {sum(lengths)} cells, lengths {min(lengths)} to {max(lengths)}"
          f" ({spread:.1f}% spread), {lockups} lockup latches")

    with open(options.args, "w") as handle:
        for index in range(options.count):
            handle.write(f"+chain{index}_length={chains[index]['length']}\n")
            handle.write(f"+chain{index}_inversions={chains[index]['inversions']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
