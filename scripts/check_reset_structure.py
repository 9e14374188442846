#!/usr/bin/env python3
"""Reset structure of a synthesized or placed netlist.

check_reset_structure.py NETLIST --level mpa_part|mpa_top

Every memory pin must be driven by registers, through buffers, inverters
and logic gates whose every input comes from a register or a tie cell, and
none of those registers may take an asynchronous reset. At the top neither
may the APB request's address, data and direction registers. A register's
asynchronous reset is its RESET_B pin; a tie-high cell on that pin means it
has none. Release 2.0 drives A_REN from the A_MEN and A_WEN registers
through a gate (specification, section Quiet dumps), so a gate is allowed,
but a port, an undriven net or a net from a memory or a partition anywhere
in the cone is a miss, as a reset could then reach the pin without a
register.
"""

import argparse
import re
import sys

MEMORY_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
REQUEST = re.compile(r"u_bridge\.u_apb_slave\.request_(addr|wdata|write)\b")


def parse(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        if kind in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                for bit, part in enumerate(reversed(net.strip("{} ").split(","))):
                    pins[f"{pin}[{bit}]"] = part.strip()
            else:
                pins[pin] = net
        cells.append((kind, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--level", required=True, choices=("mpa_part", "mpa_top"))
    args = parser.parse_args()

    cells = parse(args.netlist)
    if not cells:
        sys.exit(f"check_reset_structure: no cells read from {args.netlist}")
    driver = {}
    for kind, name, pins in cells:
        for pin in ("Q", "X", "Y", "L_HI", "L_LO"):
            if pin in pins:
                driver[pins[pin]] = (kind, name, pins)

    def constant(net):
        # value of a net that a tie cell drives through buffers and inverters
        inverted = False
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            kind, name, pins = driver[net]
            if "L_HI" in pins:
                return not inverted
            if "L_LO" in pins:
                return inverted
            if set(pins) == {"A", "X"}:
                net = pins["A"]
            elif set(pins) == {"A", "Y"}:
                inverted = not inverted
                net = pins["A"]
            else:
                return None
        return None

    outputs = ("X", "Y", "L_HI", "L_LO")

    def source_registers(net):
        # the registers in the fan-in cone of a net, back through
        # combinational cells; None if the cone reaches anything else
        found = {}
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            if net not in driver:
                return None
            kind, name, pins = driver[net]
            if "Q" in pins:
                found[name] = (kind, name, pins)
                continue
            if "L_HI" in pins or "L_LO" in pins:
                continue
            inputs = [value for pin, value in pins.items() if pin not in outputs]
            if not inputs:
                return None
            stack.extend(inputs)
        return list(found.values()) or None

    misses = []
    checked = 0

    def judge(kind, name, pins, why):
        nonlocal checked
        checked += 1
        reset = pins.get("RESET_B")
        if reset is not None and constant(reset) is not True and reset != "1'b1":
            misses.append(f"MISS: {name} ({kind}) {why} has an asynchronous reset on {reset}")

    memories = [(name, pins) for kind, name, pins in cells if kind.startswith("RM_IHPSG13")]
    if args.level == "mpa_part" and len(memories) != 3:
        misses.append(f"MISS: {len(memories)} memories found, 3 expected")
    registers = {}
    for memory, pins in memories:
        for pin, net in pins.items():
            if not pin.startswith(MEMORY_PINS) or net.startswith(("1'b", "0'b")):
                continue
            if constant(net) is not None or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            found = source_registers(net)
            if found is None:
                misses.append(f"MISS: {memory}/{pin} is not driven by registers through logic alone")
                continue
            for register in found:
                registers.setdefault(register[1], (register, f"drives {memory}/{pin}"))
    if args.level == "mpa_top":
        for kind, name, pins in cells:
            if "Q" in pins and REQUEST.search(name):
                registers[name] = ((kind, name, pins), "holds the APB request")
        if not any(why == "holds the APB request" for _, why in registers.values()):
            misses.append("MISS: no APB request register found")
    for (kind, name, pins), why in registers.values():
        judge(kind, name, pins, why)

    for line in misses:
        print(line)
    print(f"reset structure: {checked} registers checked, {len(misses)} misses")
    sys.exit(1 if misses or not checked else 0)


main()
