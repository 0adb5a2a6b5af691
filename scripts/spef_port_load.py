#!/usr/bin/env python3
"""Copy of a SPEF with an external load on every output port, as a capacitance to ground at the port node.

Once a SPEF was read, the timer kept the first set_load on a port and ignored later ones, so a second
load in the same session measured nothing. We put the load into the parasitics instead, time each load
in a session of its own and set the ports' own load to zero before the SPEF is read.
"""

import argparse
import re
import sys

UNITS_IN_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--load", type=float, required=True, help="load on every output port, fF")
    args = parser.parse_args()

    # Header, name map and ports
    names = {}
    outputs = set()
    unit = None
    section = None
    with open(args.spef) as file:
        for line in file:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit = float(fields[1]) * UNITS_IN_FF[fields[2].upper()]
            elif fields[0] in ("*NAME_MAP", "*PORTS"):
                section = fields[0]
            elif fields[0].startswith("*") and not re.match(r"^\*\d+$", fields[0]):
                section = None
            elif section == "*NAME_MAP" and len(fields) == 2:
                names[fields[0]] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2 and fields[1] == "O":
                outputs.add(names.get(fields[0], fields[0]))
    if unit is None:
        sys.exit(f"spef_port_load: no *C_UNIT in {args.spef}")
    if not outputs:
        sys.exit(f"spef_port_load: no output ports in {args.spef}")
    load = args.load / unit

    # Each net is held until its end, so that the *D_NET total and the *CAP list can both be changed
    loaded = set()
    net = None
    with open(args.spef) as file, open(args.output, "w") as out:
        for line in file:
            if net is None:
                if line.startswith("*D_NET"):
                    net = [line]
                else:
                    out.write(line)
                continue
            net.append(line)
            if not line.startswith("*END"):
                continue

            port = None
            for entry in net:
                fields = entry.split()
                if len(fields) >= 3 and fields[0] == "*P" and names.get(fields[1], fields[1]) in outputs:
                    port = fields[1]
            if port is not None:
                head = net[0].split()
                net[0] = f"{head[0]} {head[1]} {float(head[2]) + load:g}\n"
                start = next(number for number, entry in enumerate(net) if entry.startswith("*CAP"))
                end = next(number for number in range(start + 1, len(net)) if net[number].startswith("*"))
                net.insert(end, f"{end - start} {port} {load:g}\n")
                loaded.add(names.get(port, port))
            out.writelines(net)
            net = None
    if net is not None:
        sys.exit(f"spef_port_load: {args.spef} ends inside a net")

    missing = sorted(outputs - loaded)
    if missing:
        sys.exit(f"spef_port_load: no net with a *CAP section for output {missing[0]} "
                 f"and {len(missing) - 1} more")
    print(f"spef_port_load: {args.load:g} fF on {len(loaded)} output ports in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
