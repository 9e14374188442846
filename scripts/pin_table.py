#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# table order of the edges; west and east are read from north to south,
# north and south from west to east
EDGES = ("west", "north", "east", "south")
PIN = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", re.S)
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Unreadable(Exception):
    pass


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise Unreadable(f"{path}: no design name, units, rectangular die or PINS section")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = []
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    for statement in statements:
        found = PIN.match(statement)
        if not found:
            raise Unreadable(f"{path}: cannot read pin '{statement[:80]}'")
        name, rest = found.group(1), found.group(3)
        shapes = [(layer, *(int(value) / scale for value in box)) for layer, *box in SHAPE.findall(rest)]
        places = PLACE.findall(rest)
        if not shapes or len(places) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} placements")
        x, y, orientation = int(places[0][0]) / scale, int(places[0][1]) / scale, places[0][2]
        if orientation != "N":
            raise Unreadable(f"{path}: pin {name} is placed {orientation}, only N is read")
        special = "+ SPECIAL" in rest
        pins.append({"name": name, "special": special,
                     "shapes": [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes]})
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return design.group(1), die, pins


def edge_of(pin, die):
    if len(pin["shapes"]) != 1:
        raise Unreadable(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    # the sums of placement and shape offsets are compared within a
    # thousandth of a database unit, as floating point can miss the edge
    tolerance = 1e-6
    touching = []
    if x1 <= die[0] + tolerance:
        touching.append(("west", (y1 + y2) / 2))
    if x2 >= die[2] - tolerance:
        touching.append(("east", (y1 + y2) / 2))
    if y1 <= die[1] + tolerance:
        touching.append(("south", (x1 + x2) / 2))
    if y2 >= die[3] - tolerance:
        touching.append(("north", (x1 + x2) / 2))
    if len(touching) != 1:
        raise Unreadable(f"pin {pin['name']} touches {len(touching)} edges of the die")
    edge, place = touching[0]
    return edge, place, layer


def segments(indices):
    """Split a walk of bit indices into runs (step 1 either way) and pairs of interleaved runs."""
    parts = []
    start = 0
    while start < len(indices):
        best = (1, ("single", indices[start]))
        for step in (1, -1):
            end = start + 1
            while end < len(indices) and indices[end] - indices[end - 1] == step:
                end += 1
            if end - start > best[0]:
                best = (end - start, ("run", indices[start], indices[end - 1]))
            end = start + 2
            while end < len(indices) and indices[end] - indices[end - 2] == step:
                end += 1
            length = (end - start) - (end - start) % 2
            if length >= 4 and length > best[0]:
                first = indices[start:start + length:2]
                second = indices[start + 1:start + length:2]
                best = (length, ("pair", first[0], first[-1], second[0], second[-1]))
        parts.append(best)
        start += best[0]
    return parts


def order_text(indices):
    if len(indices) == 1:
        return ""
    parts = segments(indices)
    if len(parts) > 4 or any(length < min(4, len(indices)) for length, _ in parts):
        return "unordered"
    words = []
    for _, part in parts:
        if part[0] == "run":
            words.append(f"{part[1]} to {part[2]}")
        else:
            words.append(f"{part[1]} to {part[2]} interleaved with {part[3]} to {part[4]}")
    return ", then ".join(words)


def signal_rows(die, pins):
    buses = defaultdict(list)
    for pin in pins:
        if pin["special"]:
            continue
        edge, place, layer = edge_of(pin, die)
        bit = BIT.match(pin["name"])
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin["name"], None)
        buses[(edge, base)].append((place, index, layer))

    rows = []
    for (edge, base), bits in buses.items():
        descending = edge in ("west", "east")
        bits.sort(key=lambda item: -item[0] if descending else item[0])
        layers = sorted({layer for _, _, layer in bits})
        indices = [index for _, index, _ in bits]
        if None in indices and len(indices) > 1:
            raise Unreadable(f"port {base} is both a bus and a single pin on the {edge} edge")
        if None in indices:
            name = base
        else:
            name = f"{base}[{max(indices)}:{min(indices)}]"
        axis = "y" if descending else "x"
        span = f"{axis} {bits[0][0]:.2f}" if len(bits) == 1 else f"{axis} {bits[0][0]:.2f} to {bits[-1][0]:.2f}"
        order = "" if None in indices else order_text(indices)
        rows.append((EDGES.index(edge), -bits[0][0] if descending else bits[0][0],
                     [edge, f"``{name}``", ", ".join(layers), span, order]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def supply_rows(pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if len(layers) != 1:
            raise Unreadable(f"supply pin {pin['name']} has shapes on {', '.join(layers)}")
        upright = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in pin["shapes"])
        flat = all(x2 - x1 > y2 - y1 for _, x1, y1, x2, y2 in pin["shapes"])
        if upright == flat:
            raise Unreadable(f"supply pin {pin['name']} mixes upright and flat straps")
        widths = {round((x2 - x1) if upright else (y2 - y1), 3) for _, x1, y1, x2, y2 in pin["shapes"]}
        centres = sorted(((x1 + x2) / 2 if upright else (y1 + y2) / 2) for _, x1, y1, x2, y2 in pin["shapes"])
        ends = (min(y1 if upright else x1 for _, x1, y1, x2, y2 in pin["shapes"]),
                max(y2 if upright else x2 for _, x1, y1, x2, y2 in pin["shapes"]))
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        axis, along = ("x", "y") if upright else ("y", "x")
        rows.append([f"``{pin['name']}``", layers[0], str(len(centres)),
                     ", ".join(f"{width:.2f}" for width in sorted(widths)),
                     ", ".join(f"{pitch:.2f}" for pitch in pitches) if pitches else "",
                     f"{axis} {centres[0]:.2f} to {centres[-1]:.2f}",
                     f"{along} {ends[0]:.2f} to {ends[1]:.2f}"])
    return rows


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="routed DEF of each level")
    args = parser.parse_args()

    status = 0
    for path in args.defs:
        try:
            design, die, pins = read_pins(path)
            signals = signal_rows(die, pins)
            supplies = supply_rows(pins)
        except Unreadable as error:
            print(f"pin_table: {error}", file=sys.stderr)
            status = 1
            continue
        if not signals or not supplies:
            print(f"pin_table: {path} has {len(signals)} signal ports and {len(supplies)} supply pins",
                  file=sys.stderr)
            status = 1
            continue
        print(f"{design}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(pins)} pins\n")
        print(table(f"``{design}`` signal pins", ["edge", "ports", "layer", "place (um)", "bit order"],
                    signals, [8, 22, 10, 22, 38]))
        print()
        print(table(f"``{design}`` supply pins", ["net", "layer", "straps", "width (um)", "pitch (um)",
                                                  "centres (um)", "extent (um)"], supplies))
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
