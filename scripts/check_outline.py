#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import combinations

UTILIZATION = (52.0, 53.0)
MAX_CHANNEL_UM = 30.0

# name prefixes of the cells that the flow adds, for the breakdown only
ADDED = ("rebuffer", "remap", "fanout", "max_length", "load_slew", "hold", "clkbuf", "clkload", "clone",
         "split", "wire", "input", "output", "antenna", "ANTENNA")


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {name} has no size or class")
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1)}
    return masters


def read_def(path):
    # die, rows and components; the nets after them are not read
    design = {"die": None, "rows": [], "components": {}}
    scale = None
    section = None
    statement = ""
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: the die is not a rectangle: {line.strip()}")
                    design["die"] = tuple(v / scale for v in numbers)
                elif line.startswith("ROW "):
                    words = line.split()
                    design["rows"].append({
                        "site": words[2], "x": float(words[3]) / scale, "y": float(words[4]) / scale,
                        "count": int(words[7]) * int(words[9]), "step": float(words[11]) / scale})
                elif line.startswith("COMPONENTS "):
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                raise Unreadable(f"{path}: cannot read component '{' '.join(words)}'")
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
            design["components"][words[1].replace("\\", "")] = {
                "master": words[2],
                "origin": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
                "orient": place.group(4) if place else None,
            }
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")
    if scale is None or design["die"] is None or not design["components"]:
        raise Unreadable(f"{path} has no units, die or components")
    return design


def outline(master, component):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def placed(design, masters, misses):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            misses.append(f"{name}: no LEF for {component['master']}")
        elif component["origin"] is None:
            misses.append(f"{name} is not placed")
        else:
            boxes[name] = (component["master"], master["class"], outline(master, component))
    return boxes


def core_of(design, misses):
    # The flow keeps one margin on every side. Rows are cut under the memory
    # strip at the north edge, so only their south-west corner marks the core.
    die = design["die"]
    if not design["rows"]:
        misses.append("the DEF has no rows")
        return None
    left = min(row["x"] for row in design["rows"])
    bottom = min(row["y"] for row in design["rows"])
    core = (left, bottom, die[2] - (left - die[0]), die[3] - (bottom - die[1]))
    for row in design["rows"]:
        right = row["x"] + row["count"] * row["step"]
        if right > core[2] + 1e-3 or row["y"] > core[3]:
            misses.append(f"a row reaches past the core at ({right:.2f}, {row['y']:.2f}), "
                          "so the margins are not equal")
            break
    return core


def utilization(path, masters, misses):
    design = read_def(path)
    boxes = placed(design, masters, misses)
    core = core_of(design, misses)
    if core is None:
        return
    blocks = sum(area(box) for _, kind, box in boxes.values() if kind.startswith("BLOCK"))
    cells = {name: area(box) for name, (_, kind, box) in boxes.items()
             if kind.startswith("CORE") and kind != "CORE SPACER"}
    added = sum(value for name, value in cells.items() if name.startswith(ADDED))
    other = [name for name, (_, kind, _) in boxes.items()
             if not kind.startswith(("BLOCK", "CORE"))]
    if other:
        misses.append(f"{len(other)} instances are neither cells nor macros, such as {other[0]}")
    percent = 100.0 * (blocks + sum(cells.values())) / area(core)
    print(f"partition core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area(core):,.0f} um2")
    print(f"  macros {blocks:,.0f} um2, cells {sum(cells.values()):,.0f} um2 in {len(cells):,} instances "
          "(fill and decap left out)")
    print(f"  of which added by the flow, by name: {added:,.0f} um2; without them "
          f"{100.0 * (blocks + sum(cells.values()) - added) / area(core):.1f}%")
    print(f"partition utilization {percent:.2f}% (window {UTILIZATION[0]}% to {UTILIZATION[1]}%)")
    print(f"partition die {design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um, "
          f"{area(design['die']):,.0f} um2")
    if not UTILIZATION[0] <= round(percent, 2) <= UTILIZATION[1]:
        misses.append(f"partition utilization {percent:.2f}%, outside {UTILIZATION[0]}% to {UTILIZATION[1]}%")


def channels(path, masters, partition, misses):
    design = read_def(path)
    boxes = placed(design, masters, misses)
    parts = sorted((name, box) for name, (master, _, box) in boxes.items() if master == partition)
    if len(parts) != 4:
        misses.append(f"the top holds {len(parts)} instances of {partition}, not 4")
        return
    found = []
    for (first, a), (second, b) in combinations(parts, 2):
        if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
            misses.append(f"{first} overlaps {second}")
            continue
        if a[0] < b[2] and b[0] < a[2]:
            low, high = (a, b) if a[1] < b[1] else (b, a)
            gap, span = high[1] - low[3], (low[3], high[1])
            between = [c for _, c in parts if c[0] < a[2] and a[0] < c[2] and c[1] >= span[0] and c[3] <= span[1]]
        elif a[1] < b[3] and b[1] < a[3]:
            low, high = (a, b) if a[0] < b[0] else (b, a)
            gap, span = high[0] - low[2], (low[2], high[0])
            between = [c for _, c in parts if c[1] < a[3] and a[1] < c[3] and c[0] >= span[0] and c[2] <= span[1]]
        else:
            continue
        if not between:
            found.append((first, second, gap))
    print(f"top die {design['die'][2] - design['die'][0]:.2f} x {design['die'][3] - design['die'][1]:.2f} um, "
          f"{area(design['die']):,.0f} um2")
    if len(found) < 3:
        misses.append(f"only {len(found)} channels between the four partitions")
    for first, second, gap in found:
        print(f"channel {first} to {second}: {gap:.2f} um (limit {MAX_CHANNEL_UM})")
        if gap > MAX_CHANNEL_UM:
            misses.append(f"channel between {first} and {second} is {gap:.2f} um, over {MAX_CHANNEL_UM}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", default="mpa_part")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    misses = []
    try:
        masters = read_lef(args.lef)
        utilization(args.partition_def, masters, misses)
        channels(args.top_def, masters, args.partition, misses)
    except (Unreadable, ValueError, IndexError) as error:
        misses.append(str(error))
    for miss in misses[:20]:
        print(f"MISS: {miss}")
    print(f"outline: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
