#!/usr/bin/env python3
"""Reads a scan chain definition, checks it against the netlist and writes the
simulation arguments of the scan shift bench.

A definition has one header line a chain, followed by the chain's stages in
shift order, the stage next to scan_in first. A stage is a scan cell with the
clock root it hangs on, or a lockup latch with the root it launches on and the
root of the cell after it:

    chain 1 scan_in[1] scan_out[1] length 812 lockups 1 inversions 812
    cell u_loader.beat_reg_0_ SDFHx1_ASAP7_75t_R root clk
    lockup scan_lockup_4 DLLx1_ASAP7_75t_R from clk to u_xform.u_lane0_gate.u_icg
    cell u_vector.slot_reg_0_ SDFHx1_ASAP7_75t_R root u_xform.u_lane0_gate.u_icg
    ...

A root is the clock port, or the cell (a clock gate) that drives the clock net
reached back through buffers and inverters, or that net when nothing drives it.
length counts the scan cells, lockups the lockup latches, which add no shift
cycle, and inversions the inverting stages between the two pins (every SDFH
cell, which has only QN, and any inverter on the path). Blank lines and text
after # are ignored.

Every chain is traced back from its scan output through the netlist, so each
listed cell and lockup must be found in its place, with the listed master and
roots, and every lockup of the netlist must be listed. Lengths and inversions
are left to the simulation.
"""

import argparse
import re
import sys

SCAN_CELL = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
LOCKUP_CELL = re.compile(r"^DLLx\w+_ASAP7_75t_\w+$")
THROUGH_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
HEADER = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*(.*)$")
PORT = re.compile(r"^(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"wire", "reg", "logic", "supply0", "supply1", "tri", "parameter", "localparam", "endmodule", "module"}


class ChainError(Exception):
    pass


def plain(name):
    # Netlist and database escapes dropped, so that u_a/q_reg\[3\] and \u_a/q_reg[3] match
    return name.replace("\\", "").strip()


def parse_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            words = line.split()
            if words[0] == "chain":
                match = HEADER.match(line)
                if not match:
                    raise ChainError(f"{where}: malformed chain line: {line}")
                index, scan_in, scan_out = (int(match.group(k)) for k in (1, 2, 3))
                if scan_in != index or scan_out != index:
                    raise ChainError(f"{where}: chain {index} names scan_in[{scan_in}] and scan_out[{scan_out}]")
                if index in chains:
                    raise ChainError(f"{where}: chain {index} defined twice")
                current = {"index": index, "stages": [], "where": where}
                fields = match.group(4).split()
                if len(fields) % 2:
                    raise ChainError(f"{where}: fields must be name and value pairs: {' '.join(fields)}")
                for key, value in zip(fields[0::2], fields[1::2]):
                    if key not in ("length", "lockups", "inversions") or not value.isdigit():
                        raise ChainError(f"{where}: unknown field {key} {value}")
                    current[key] = int(value)
                for key in ("length", "lockups", "inversions"):
                    if key not in current:
                        raise ChainError(f"{where}: chain {index} has no {key}")
                chains[index] = current
            elif current is None:
                raise ChainError(f"{where}: stage before the first chain line")
            elif words[0] == "cell" and len(words) == 5 and words[3] == "root":
                current["stages"].append({"kind": "cell", "name": plain(words[1]), "master": words[2],
                                          "root": plain(words[4]), "where": where})
            elif words[0] == "lockup" and len(words) == 7 and words[3] == "from" and words[5] == "to":
                current["stages"].append({"kind": "lockup", "name": plain(words[1]), "master": words[2],
                                          "root": plain(words[4]), "to": plain(words[6]), "where": where})
            else:
                raise ChainError(f"{where}: neither a cell nor a lockup line: {line}")
    for chain in chains.values():
        chain["cells"] = [stage["name"] for stage in chain["stages"] if stage["kind"] == "cell"]
        chain["lockup_names"] = [stage["name"] for stage in chain["stages"] if stage["kind"] == "lockup"]
    return chains


class Netlist:
    """Instances, ports and drivers of one flat module"""

    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ChainError(f"{path}: module {top} not found")
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.alias = {}
        body = match.group(1)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            port = PORT.match(statement)
            if port:
                if port.group(1) != "input":
                    continue
                names = [plain(name) for name in port.group(4).split(",")]
                if port.group(2) is not None:
                    high, low = int(port.group(2)), int(port.group(3))
                    for name in names:
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.update(names)
            elif first == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                self.join(plain(left), plain(right))
            elif first in KEYWORDS:
                continue
            else:
                instance = INSTANCE.match(statement)
                if not instance:
                    raise ChainError(f"{path}: statement not understood: {statement[:80]}")
                name = plain(instance.group(2))
                self.masters[name] = instance.group(1)
                self.pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(instance.group(3))}
        self.drivers = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[self.find(net)] = (name, pin)
        self.port_of = {self.find(port): port for port in self.inputs}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return self.find(net) if net else None

    def scan_cells(self):
        return {name: master for name, master in self.masters.items() if SCAN_CELL.match(master)}

    def shift_source(self, net):
        """The stage that drives a shift net through buffers and inverters: ("cell", name),
        ("lockup", name), ("port", name) or ("none", description)"""
        for _ in range(len(self.masters) + 1):
            if net is None:
                return ("none", "an open pin")
            if net in self.port_of:
                return ("port", self.port_of[net])
            if net not in self.drivers:
                return ("none", f"undriven net {net}")
            name, pin = self.drivers[net]
            master = self.masters[name]
            if SCAN_CELL.match(master) and pin == "QN":
                return ("cell", name)
            if LOCKUP_CELL.match(master) and pin == "Q":
                return ("lockup", name)
            if not THROUGH_CELL.match(master):
                return ("none", f"{name} ({master}) pin {pin}")
            net = self.net(name, "A")
        return ("none", "a loop of buffers")

    def clock_root(self, instance):
        """The clock port, or the cell that drives the root net, or the root net itself"""
        net = self.net(instance, "CLK")
        for _ in range(len(self.masters) + 1):
            if net is None:
                return "none"
            if net in self.port_of:
                return self.port_of[net]
            if net not in self.drivers:
                return net
            name, _ = self.drivers[net]
            if not THROUGH_CELL.match(self.masters[name]):
                return name
            net = self.net(name, "A")
        return "none"

    def traced_chain(self, index, limit):
        """Stages of a chain in shift order, traced back from its scan output, and the fault
        that stopped the trace short of scan_in (None if it arrived)"""
        stages = []
        net = self.find(f"scan_out[{index}]")
        while len(stages) <= limit:
            kind, name = self.shift_source(net)
            if kind == "port":
                if name == f"scan_in[{index}]":
                    return list(reversed(stages)), None
                return list(reversed(stages)), f"reaches port {name}"
            if kind == "none":
                return list(reversed(stages)), f"stops at {name}"
            stages.append((kind, name))
            net = self.net(name, "SI" if kind == "cell" else "D")
        return list(reversed(stages)), "loops"


def describe(stage):
    return f"{stage[0]} {stage[1]}" if stage else "the chain end"


def check_netlist(chains, netlist):
    """Order, masters and roots of every listed stage against the netlist"""
    problems = []
    total = len(netlist.masters)
    roots = {}
    for index in sorted(chains):
        chain = chains[index]
        listed = chain["stages"]
        traced, fault = netlist.traced_chain(index, total)
        if fault:
            problems.append(f"chain {index}: the netlist chain {fault} after tracing back {len(traced)} stages")
            continue

        # Stage by stage, so that a missing or extra lockup is named at its place
        for position in range(max(len(listed), len(traced))):
            have = (listed[position]["kind"], listed[position]["name"]) if position < len(listed) else None
            want = traced[position] if position < len(traced) else None
            if have == want:
                continue
            if want and want[0] == "lockup" and want[1] not in chain["lockup_names"]:
                problems.append(f"chain {index}: lockup {want[1]} of the netlist is missing from the file"
                                f" (before {describe(traced[position + 1] if position + 1 < len(traced) else None)})")
            elif have and have[0] == "lockup" and have not in traced:
                problems.append(f"chain {index}: lockup {have[1]} ({listed[position]['where']}) is not on the"
                                f" netlist chain")
            else:
                problems.append(f"chain {index}: stage {position} is {describe(have)} in the file but"
                                f" {describe(want)} in the netlist")
            break

        for position, stage in enumerate(listed):
            name = stage["name"]
            if name not in netlist.masters:
                continue
            if netlist.masters[name] != stage["master"]:
                problems.append(f"{stage['where']}: {name} is {netlist.masters[name]} in the netlist,"
                                f" not {stage['master']}")
            root = roots.setdefault(name, netlist.clock_root(name))
            if root != stage["root"]:
                problems.append(f"{stage['where']}: {name} hangs on {root} in the netlist, not {stage['root']}")
            if stage["kind"] == "lockup":
                following = [later for later in listed[position + 1:] if later["kind"] == "cell"]
                if not following or following[0]["root"] != stage["to"]:
                    next_root = following[0]["root"] if following else "the chain end"
                    problems.append(f"{stage['where']}: lockup {name} leads to {stage['to']}, but the next cell"
                                    f" hangs on {next_root}")
    return problems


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
        if len(chain["lockup_names"]) != chain["lockups"]:
            problems.append(f"chain {index}: lockups {chain['lockups']} but {len(chain['lockup_names'])} listed")
        if chain["length"] < 1:
            problems.append(f"chain {index}: empty")
        for name in chain["cells"] + chain["lockup_names"]:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
        for name in chain["cells"]:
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
    parser.add_argument("--netlist", help="netlist whose scan cells and lockups the chains must match")
    parser.add_argument("--top", default="mikkeli_me")
    parser.add_argument("--count", type=int, default=16, help="number of scan ports")
    parser.add_argument("--args", required=True, help="simulation arguments to write")
    options = parser.parse_args()

    try:
        chains = parse_chains(options.chains)
        netlist = Netlist(options.netlist, options.top) if options.netlist else None
    except (ChainError, OSError) as error:
        print(f"SCAN CHAINS ERROR: {error}")
        return 1

    problems = check(chains, options.count, netlist.scan_cells() if netlist else None)
    if netlist:
        problems += check_netlist(chains, netlist)
    for problem in problems:
        print(f"SCAN CHAINS ERROR: {problem}")
    if problems:
        return 1

    lengths = [chains[i]["length"] for i in range(options.count)]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    lockups = sum(chains[i]["lockups"] for i in range(options.count))
    roots = {stage["root"] for chain in chains.values() for stage in chain["stages"]}
    print(f"SCAN CHAINS {options.count} chains, {sum(lengths)} cells, lengths {min(lengths)} to {max(lengths)}"
          f" ({spread:.1f}% spread), {lockups} lockup latches, {len(roots)} clock roots"
          + (", order, masters and roots match the netlist" if netlist else ", no netlist compared"))

    with open(options.args, "w") as handle:
        for index in range(options.count):
            handle.write(f"+chain{index}_length={chains[index]['length']}\n")
            handle.write(f"+chain{index}_inversions={chains[index]['inversions']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
