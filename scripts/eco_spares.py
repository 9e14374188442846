#!/usr/bin/env python3
"""Map a synthesized ECO patch onto the spare cells of a routed layout.

eco_spares.py --netlist PATCH.v --pins PINS.txt --def ROUTE.def --lef LEF.. --prefix P --out edits.tcl
              --report R.txt --registers REGISTERS.txt

The patch's ports are nets of the layout, named in the pins file. Every
patch gate goes to a free spare that can do its function, where needed with
an input held at 0 by the spare's own tie cell or at 1 by its cluster's
spare constant 1, and every patch flop to a spare flop. Gates are placed
near the middle of what they connect, the most anchored first. The edits
are written as Tcl lists of pin connections and register D pins, and each
patch flop's register of the RTL beside the spare that takes it.
"""

import argparse
import re
import sys
from pathlib import Path


SPARE = re.compile(r"^spare_(\d+)_(\d+)_(.+)_(\d+)$")

# function of a patch cell -> spare masters that can do it:
# (master, patch pin -> spare pin or pins, spare pins held at 1)
# Spare pins that the patch leaves out stay on their tie cell, at 0; a
# patch pin on two spare pins drives both (A21OI with A1 = A2 is a NOR2).
CHOICES = {
    "nand2": [("nand2", {"A": "A", "B": "B", "Y": "Y"}, []),
              ("a21oi", {"A": "A1", "B": "A2", "Y": "Y"}, []),
              ("o21ai", {"A": "A1", "B": "B1", "Y": "Y"}, [])],
    "nor2": [("nor2", {"A": "A", "B": "B", "Y": "Y"}, []),
             ("a21oi", {"A": ("A1", "A2"), "B": "B1", "Y": "Y"}, []),
             ("a21oi", {"A": "A1", "B": "B1", "Y": "Y"}, ["A2"]),
             ("o21ai", {"A": "A1", "B": "A2", "Y": "Y"}, ["B1"])],
    "inv": [("inv", {"A": "A", "Y": "Y"}, []),
            ("nor2", {"A": "A", "Y": "Y"}, []),
            ("nand2", {"A": ("A", "B"), "Y": "Y"}, []),
            ("xnor2", {"A": "A", "Y": "Y"}, []),
            ("nand2", {"A": "A", "Y": "Y"}, ["B"])],
    "and2": [("and2", {"A": "A", "B": "B", "X": "X"}, [])],
    "or2": [("or2", {"A": "A", "B": "B", "X": "X"}, [])],
    "xor2": [("xor2", {"A": "A", "B": "B", "X": "X"}, [])],
    "xnor2": [("xnor2", {"A": "A", "B": "B", "Y": "Y"}, [])],
    "mux2": [("mux2", {"A0": "A0", "A1": "A1", "S": "S", "X": "X"}, [])],
    "a21oi": [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"}, [])],
    "o21ai": [("o21ai", {"A1": "A1", "A2": "A2", "B1": "B1", "Y": "Y"}, [])],
    "buf": [("buf", {"A": "A", "X": "X"}, []),
            ("and2", {"A": "A", "X": "X"}, ["B"])],
    "dfrbpq": [("dfrbpq", {"D": "D", "Q": "Q"}, [])],
}
# a substitute costs this many micrometres of distance, so that a spare of
# the patch's own kind wins unless it is much further away
SUBSTITUTE_COST = 60.0


def function(master):
    kind = master.removeprefix("sg13g2_")
    return re.sub(r"_\d+$", "", kind)


def bits(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def def_name(name):
    return name.replace("\\", "")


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


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section, re.M):
        components[def_name(name)] = (master, int(x) / units, int(y) / units)
    pins = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        head = block.split("+", 1)[0]
        net = def_name(head.split()[0])
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins[(def_name(inst), pin)] = net
    return components, pins


def read_patch(path, directions):
    text = Path(path).read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("eco_spares.py: the patch netlist has assign statements, which this reader does not follow")
    cells = []
    for master, name, pins_text in re.findall(r"^\s+(sg13g2_\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", pins_text)}
        if master not in directions:
            sys.exit(f"eco_spares.py: no LEF view of {master}")
        cells.append((name.strip().lstrip("\\"), master, pins))
    return cells


def read_pins(path, components, pins):
    by_prefix = {}
    for name in components:
        by_prefix.setdefault(name.split("$")[0], []).append(name)
    ports = {}
    registers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[1] in ("clock", "reset"):
            ports[words[0]] = (words[1], None, None, None)
            continue
        if words[1] == "register" and len(words) == 3:
            registers[words[0]] = words[2]
            continue
        if len(words) != 4:
            sys.exit(f"eco_spares.py: unparsed line in {path}: {line}")
        port, role, instance, pin = words
        port_bits, instance_bits = bits(port), bits(instance)
        if len(port_bits) != len(instance_bits):
            sys.exit(f"eco_spares.py: {port} and {instance} differ in width")
        for port_bit, instance_bit in zip(port_bits, instance_bits):
            found = by_prefix.get(instance_bit, [])
            if len(found) != 1:
                sys.exit(f"eco_spares.py: {len(found)} instances named {instance_bit}$... in the layout")
            net = pins.get((found[0], pin))
            if role in ("q", "d-old") and net is None:
                sys.exit(f"eco_spares.py: {found[0]}/{pin} is on no net")
            ports[port_bit] = (role, found[0], pin, net)
    return ports, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--registers", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    components, pins = read_def(args.def_file)
    cells = read_patch(args.netlist, directions)
    ports, register_names = read_pins(args.pins, components, pins)

    # spares by cluster; a spare is free while its output is on no net
    spares = {}
    constant_one = {}
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if not match or "_tie_" in name:
            continue
        cluster = (int(match.group(1)), int(match.group(2)))
        kind = function(master)
        # A constant 1 whose output is on no net is left out of the netlist
        # that sign-off reads from the start layout, so taking it into use
        # would count as an added cell; it serves only once it has a net.
        if kind == "tiehi":
            if (name, "L_HI") in pins:
                constant_one[cluster] = name
            continue
        output = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
        if any((name, pin) in pins for pin in output):
            continue
        spares[name] = (kind, cluster, x, y)

    # nets of the patch: a port bit is a layout net, the rest are new
    anchors = {}
    layout_net = {}
    for port, (role, instance, pin, net) in ports.items():
        if role in ("q", "d-old", "d-new"):
            anchors[port] = components[instance][1:]
        if role in ("q", "d-old"):
            layout_net[port] = net
    unknown = [cell for cell in cells if function(cell[1]) not in CHOICES]
    if unknown:
        sys.exit(f"eco_spares.py: no spare can do {unknown[0][1]}")
    for name, master, cell_pins in cells:
        for pin, net in cell_pins.items():
            if net in ports and ports[net][0] in ("clock", "reset"):
                if function(master) != "dfrbpq" or pin not in ("CLK", "RESET_B"):
                    sys.exit(f"eco_spares.py: {ports[net][0]} port {net} drives {name}/{pin}")

    # first places: each cell at the mean of what it connects, anchors fixed
    members = {}
    for index, (name, master, cell_pins) in enumerate(cells):
        for pin, net in cell_pins.items():
            if pin not in ("CLK", "RESET_B"):
                members.setdefault(net, []).append(index)
    place = [None] * len(cells)
    fixed = set()

    def settle(rounds):
        for _ in range(rounds):
            for index, (name, master, cell_pins) in enumerate(cells):
                if index in fixed:
                    continue
                xs, ys = [], []
                for pin, net in cell_pins.items():
                    if net in anchors:
                        xs.append(anchors[net][0])
                        ys.append(anchors[net][1])
                    for other in members.get(net, []):
                        if other != index and place[other] is not None:
                            xs.append(place[other][0])
                            ys.append(place[other][1])
                if xs:
                    place[index] = (sum(xs) / len(xs), sum(ys) / len(ys))

    settle(40)

    # spares, the most anchored cells first
    def anchored(index):
        return -sum(1 for net in cells[index][2].values() if net in anchors)

    used_one = {}
    chosen = {}
    reach = {}
    mapping = {}
    for index in sorted(range(len(cells)), key=lambda index: (anchored(index), cells[index][0])):
        name, master, cell_pins = cells[index]
        settle(4)
        if place[index] is None:
            sys.exit(f"eco_spares.py: {name} connects to nothing placed")
        x, y = place[index]
        best = None
        for rank, (kind, pin_map, held) in enumerate(CHOICES[function(master)]):
            for spare, (spare_kind, cluster, spare_x, spare_y) in spares.items():
                if spare_kind != kind or spare in chosen.values():
                    continue
                if held and (cluster not in constant_one or used_one.get(cluster, 0) + len(held) > 8):
                    continue
                cost = abs(spare_x - x) + abs(spare_y - y) + (SUBSTITUTE_COST if rank else 0.0)
                if best is None or (cost, spare) < best[0]:
                    best = ((cost, spare), spare, pin_map, held, cluster)
        if best is None:
            sys.exit(f"eco_spares.py: no free spare can do {name} ({master})")
        _, spare, pin_map, held, cluster = best
        chosen[index] = spare
        if held:
            used_one[cluster] = used_one.get(cluster, 0) + len(held)
        spare_x, spare_y = spares[spare][2:]
        reach[index] = abs(spare_x - x) + abs(spare_y - y)
        place[index] = (spare_x, spare_y)
        fixed.add(index)
        mapping[index] = (pin_map, held)

    # edits
    def net_of(net):
        if net in layout_net:
            return layout_net[net]
        return args.prefix + re.sub(r"[^\w.\[\]]", "_", net)

    connections = []
    for index, (name, master, cell_pins) in enumerate(cells):
        pin_map, held = mapping[index]
        spare = chosen[index]
        for pin, net in sorted(cell_pins.items()):
            if pin in ("CLK", "RESET_B"):
                continue
            targets = pin_map[pin] if isinstance(pin_map[pin], tuple) else (pin_map[pin],)
            for target in targets:
                connections.append((spare, target, net_of(net)))
        for pin in held:
            cluster = spares[spare][1]
            connections.append((spare, pin, pins[(constant_one[cluster], "L_HI")]))
    registers = []
    for port, (role, instance, pin, net) in sorted(ports.items()):
        if role != "d-new":
            continue
        drivers = [cell for cell in cells if port in cell[2].values()]
        if not drivers:
            sys.exit(f"eco_spares.py: nothing in the patch drives {port}")
        registers.append((instance, pin, net_of(port)))

    def word(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# spare connections of {args.netlist}, written by scripts/eco_spares.py\n")
        out.write("set eco_connections {\n")
        for spare, pin, net in connections:
            out.write(f"  {{{word(spare)} {pin} {word(net)}}}\n")
        out.write("}\nset eco_registers {\n")
        for instance, pin, net in registers:
            out.write(f"  {{{word(instance)} {pin} {word(net)}}}\n")
        out.write("}\nset eco_constants {\n")
        for cluster in sorted(used_one):
            name = constant_one[cluster]
            out.write(f"  {{{word(name)} {word(pins[(name, 'L_HI')])}}}\n")
        out.write("}\n")

    # the RTL's register that each patch flop stands for, under its spare's name
    names = []
    for index, (name, master, cell_pins) in enumerate(cells):
        if function(master) != "dfrbpq":
            continue
        patch_register = name.split("$")[0]
        if patch_register not in register_names:
            sys.exit(f"eco_spares.py: the pins file names no register of the RTL for {patch_register}")
        names.append(f"{register_names[patch_register]} {chosen[index]}\n")
    Path(args.registers).write_text("".join(names))

    lines = ["patch cell  function  spare  distance from its first place (um)"]
    kinds = {}
    for index, (name, master, cell_pins) in enumerate(cells):
        held = mapping[index][1]
        spare = chosen[index]
        kinds[spares[spare][0]] = kinds.get(spares[spare][0], 0) + 1
        lines.append(f"{name}  {function(master)}  {spare}  {reach[index]:.0f}"
                     + (f"  held at 1: {' '.join(held)}" if held else ""))
    clusters = sorted({spares[spare][1] for spare in chosen.values()})
    lines.append(f"{len(cells)} patch cells on {len(clusters)} clusters: "
                 + " ".join(f"spare_{column}_{row}" for column, row in clusters))
    lines.append("spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    lines.append(f"spare constants 1 used: {len(used_one)}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(lines[-3])
    print(lines[-2])


if __name__ == "__main__":
    main()
