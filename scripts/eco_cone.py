#!/usr/bin/env python3
"""Write the fan-in cones of an ECO's changed registers, from a synthesized netlist, as Tcl data.

eco_cone.py --netlist NETLIST --lef LEF.. --register PATTERN.. --out cone.tcl

A cone runs from a register's D pin back to register and memory outputs,
clock gates, input ports and tie cells' inputs (none), and is written as
three Tcl lists: the gates with their pins' nets, the leaves (nets that
the database already has, with the pin that drives them there) and the
registers with the net of their D pin. Names are written as the database
stores them, with the brackets of escaped identifiers escaped.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)?\s*\)")
SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdf", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    return "{" + text + "}"


def read_directions(lefs):
    directions = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            directions[macro] = pins
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("eco_cone.py: the netlist has assign statements, which this reader does not follow")
    module = re.search(r"^module (\S+)\((.*?)\);", text, re.M | re.S)
    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\]\s+)?(.*?);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(name)
    cells, drivers = {}, {}
    body = text[module.end():]
    for master, name, pins_text in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        if master not in directions:
            sys.exit(f"eco_cone.py: no LEF view of {master}")
        pins = {}
        for pin, net in PIN.findall(pins_text):
            if net:
                pins[pin] = plain(net)
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"eco_cone.py: net {net} has two drivers")
                drivers[net] = (name, pin)
    return cells, drivers, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, drivers, inputs = read_netlist(args.netlist, directions)

    registers = sorted(name for name in cells
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.register))
    if not registers:
        sys.exit(f"eco_cone.py: no register matches {' '.join(args.register)}")
    gates, leaves, pending = {}, {}, []
    for register in registers:
        master, pins = cells[register]
        if not master.startswith(SEQUENTIAL) or "D" not in pins:
            sys.exit(f"eco_cone.py: {register} ({master}) is not a register with a D pin")
        pending.append(pins["D"])

    while pending:
        net = pending.pop()
        if net in leaves:
            continue
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit(f"eco_cone.py: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if master.startswith(SEQUENTIAL):
            leaves[net] = ("instance", driver, pin)
            continue
        if driver in gates:
            continue
        gates[driver] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) != "OUTPUT":
                pending.append(input_net)

    with open(args.out, "w") as out:
        out.write(f"# cones of {len(registers)} registers from {args.netlist}, written by scripts/eco_cone.py\n")
        out.write("set eco_gates {\n")
        for name, (master, pins) in sorted(gates.items()):
            pairs = " ".join(f"{pin} {tcl_word(database_name(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(database_name(name))} {master} {{{pairs}}}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net, (kind, owner, pin) in sorted(leaves.items()):
            out.write(f"  {{{tcl_word(database_name(net))} {kind} {tcl_word(database_name(owner))} {pin or '-'}}}\n")
        out.write("}\nset eco_registers {\n")
        for register in registers:
            out.write(f"  {{{tcl_word(database_name(register))} {tcl_word(database_name(cells[register][1]['D']))}}}\n")
        out.write("}\n")
    print(f"eco_cone.py: {len(registers)} registers, {len(gates)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
