#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 20.0
TOLERANCE = 0.0006
VIA_SEARCH = 10.0
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_KEYWORDS = {"END", "LIBRARY", "LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS",
                "PROPERTYDEFINITIONS", "SPACING", "TYPE", "ROUTING", "CUT", "DCCURRENTDENSITY", "AVERAGE",
                "WIDTH", "CUTAREA", "TABLEENTRIES", "RECT", "MASK", "SIZE", "BY", "ORIGIN", "OBS", "PIN"}


class Failure(Exception):
    pass


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise Failure(f"{where}: '{word}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{word}' is not finite")
    return value


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def narrow(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_box(rect, orient, dx=0.0, dy=0.0):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return box(x0 + dx, y0 + dy, x1 + dx, y1 + dy)


def place_box(rect, orient, x, y, size):
    # a placed master keeps the lower-left corner of its outline at the placement point
    turned = turn_box(rect, orient)
    outline = turn_box((0.0, 0.0) + size, orient)
    return box(turned[0] - outline[0] + x, turned[1] - outline[1] + y,
               turned[2] - outline[0] + x, turned[3] - outline[1] + y)


# kit limits and master shapes from LEF

class Limit:
    def __init__(self, kind, keys, values):
        self.kind = kind
        self.keys = keys
        self.values = values

    def milliamps(self, size):
        if not self.keys or size <= self.keys[0]:
            return self.values[0]
        for index in range(1, len(self.keys)):
            if size < self.keys[index]:
                # between two entries the smaller limit is taken, which is never looser than interpolation
                return min(self.values[index - 1], self.values[index])
        return self.values[-1]

    def text(self):
        unit = "mA/um" if self.kind == "ROUTING" else "mA/cut"
        if not self.keys:
            return f"{self.values[0]:g} {unit}"
        key = "width" if self.kind == "ROUTING" else "cut area"
        pairs = ", ".join(f"{k:g}: {v:g}" for k, v in zip(self.keys, self.values))
        return f"{unit} by {key} ({pairs})"


def lef_words(path):
    # LEF keywords take any case (the kit writes Via and ViaRULE)
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return [word.upper() if word.upper() in LEF_KEYWORDS else word for word in text.replace(";", " ; ").split()]


def block_end(words, start, name):
    end = start
    while not (words[end] == "END" and words[end + 1] == name):
        end += 1
    return end


def read_lef(path, layers, vias, macros):
    words = lef_words(path)
    position = 0
    try:
        while position < len(words):
            word = words[position]
            if word == "END" and words[position + 1] == "LIBRARY":
                break
            if word in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
                name = words[position + 1]
                end = block_end(words, position + 2, name)
                body = words[position + 2:end]
                if word == "LAYER":
                    layers[name] = lef_layer(name, body, path)
                elif word == "VIA":
                    vias[name] = lef_via(body, path)
                elif word == "MACRO":
                    macros[name] = lef_macro(body, path)
                position = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = block_end(words, position + 1, word) + 2
            else:
                position = words.index(";", position) + 1
    except (IndexError, ValueError):
        raise Failure(f"{path}: LEF is cut short near word {position}")


def lef_layer(name, body, where):
    kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
    if "DCCURRENTDENSITY" not in body:
        return {"kind": kind, "limit": None}
    start = body.index("DCCURRENTDENSITY")
    end = body.index(";", start)
    statement = body[start + 1:end]
    if not statement or statement[0] != "AVERAGE" or len(statement) < 2:
        raise Failure(f"{where}: DCCURRENTDENSITY of {name} is not read: {' '.join(statement)}")
    if statement[1] not in ("WIDTH", "CUTAREA"):
        if len(statement) != 2:
            raise Failure(f"{where}: DCCURRENTDENSITY of {name} is not read: {' '.join(statement)}")
        return {"kind": kind, "limit": Limit(kind, [], [number(statement[1], where)])}
    keys = [number(word, where) for word in statement[2:]]
    if body[end + 1:end + 2] != ["TABLEENTRIES"]:
        raise Failure(f"{where}: DCCURRENTDENSITY table of {name} has no TABLEENTRIES")
    values = [number(word, where) for word in body[end + 2:body.index(";", end + 1)]]
    if not keys or len(values) != len(keys) or keys != sorted(keys):
        raise Failure(f"{where}: DCCURRENTDENSITY table of {name} is not read")
    return {"kind": kind, "limit": Limit(kind, keys, values)}


def rect_at(body, index, where):
    end = body.index(";", index)
    values = [number(word, where) for word in body[index + 1:end] if word != "MASK"][-4:]
    if len(values) != 4:
        raise Failure(f"{where}: RECT {' '.join(body[index + 1:end])} is not read")
    return box(*values), end + 1


def lef_via(body, where):
    shapes = defaultdict(list)
    layer = None
    index = 0
    while index < len(body):
        if body[index] == "LAYER":
            layer = body[index + 1]
        elif body[index] == "RECT":
            rect, index = rect_at(body, index, where)
            shapes[layer].append(rect)
            continue
        index += 1
    return dict(shapes)


def lef_macro(body, where):
    size = (0.0, 0.0)
    origin = (0.0, 0.0)
    pins = {}
    index = 0
    while index < len(body):
        word = body[index]
        if word == "SIZE":
            size = (number(body[index + 1], where), number(body[index + 3], where))
        elif word == "ORIGIN":
            origin = (number(body[index + 1], where), number(body[index + 2], where))
        elif word == "OBS":
            index = body.index("END", index) + 1
            continue
        elif word == "PIN":
            name = body[index + 1]
            end = block_end(body, index + 2, name)
            shapes = []
            layer = None
            inner = index + 2
            while inner < end:
                if body[inner] == "LAYER":
                    layer = body[inner + 1]
                elif body[inner] == "RECT":
                    rect, inner = rect_at(body, inner, where)
                    shapes.append((layer, (rect[0] + origin[0], rect[1] + origin[1],
                                           rect[2] + origin[0], rect[3] + origin[1])))
                    continue
                inner += 1
            pins[name] = shapes
            index = end + 2
            continue
        index += 1
    return {"size": size, "pins": pins}


# routed DEF

def section(text, name, where):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{where}: no {name} section")
    return match.group(1)


def statements(body):
    return [part.replace(";", " ; ").split() for part in re.split(r"(?m)^\s*- ", body)[1:]]


def read_def(path, nets, cut_layers, lef_vias, macros):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    vias = dict(lef_vias)
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for words in statements(section(text, "VIAS", path)):
            vias[words[0]] = def_via(words, scale, path)

    found = {net: {"shapes": defaultdict(list), "vias": defaultdict(list)} for net in nets}
    members = {}
    for words in statements(section(text, "SPECIALNETS", path)):
        if words[0] in nets:
            members[words[0]] = special_net(words, scale, vias, cut_layers, found[words[0]], path)
    for net in nets:
        if net not in members or not found[net]["vias"]:
            raise Failure(f"{path}: special net {net} has no wires or vias")

    # the sign-off run turns the block pins into wires, so they carry current too
    for words in statements(section(text, "PINS", path)):
        if "NET" in words and words[words.index("NET") + 1] in nets:
            block_pin(words, scale, found[words[words.index("NET") + 1]]["shapes"], path)

    missing = set()
    for words in statements(section(text, "COMPONENTS", path)):
        name, master = words[0], words[1]
        placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not placed:
            continue
        if master not in macros:
            missing.add(master)
            continue
        index = placed[0]
        x = number(words[index + 2], path) * scale
        y = number(words[index + 3], path) * scale
        orient = words[index + 5]
        cell = macros[master]
        for net in nets:
            for pin in members[net]["all"] | members[net]["instances"].get(name, set()):
                for layer, rect in cell["pins"].get(pin, []):
                    found[net]["shapes"][layer].append(
                        (place_box(rect, orient, x, y, cell["size"]), f"pin {name}/{pin}"))
    if missing:
        raise Failure(f"{path}: no LEF for the masters {', '.join(sorted(missing)[:5])}")
    return found


def def_via(words, scale, where):
    shapes = defaultdict(list)
    options = {}
    index = 1
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "RECT":
            values = [number(word, where) * scale for word in words[index + 3:index + 9] if word not in ("(", ")")]
            shapes[words[index + 2]].append(box(*values[:4]))
            index += 9
            continue
        if words[index] == "+":
            options[words[index + 1]] = words[index + 2:index + 8]
        index += 1
    if "VIARULE" not in options:
        if not shapes:
            raise Failure(f"{where}: via {words[0]} is not read")
        return dict(shapes)
    if "PATTERN" in options:
        raise Failure(f"{where}: via {words[0]} has a cut pattern, which is not read")
    bottom, cut, top = options["LAYERS"][:3]
    cut_x, cut_y = (number(word, where) * scale for word in options["CUTSIZE"][:2])
    space_x, space_y = (number(word, where) * scale for word in options["CUTSPACING"][:2])
    enclosure = [number(word, where) * scale for word in options["ENCLOSURE"][:4]]
    rows, columns = (int(word) for word in options.get("ROWCOL", ["1", "1"])[:2])
    offset = [number(word, where) * scale for word in options.get("OFFSET", ["0"] * 4)[:4]]
    origin = [number(word, where) * scale for word in options.get("ORIGIN", ["0", "0"])[:2]]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    for column in range(columns):
        for row in range(rows):
            x = origin[0] - width / 2 + column * (cut_x + space_x)
            y = origin[1] - height / 2 + row * (cut_y + space_y)
            shapes[cut].append((x, y, x + cut_x, y + cut_y))
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        x = origin[0] + ox - width / 2 - ex
        y = origin[1] + oy - height / 2 - ey
        shapes[layer].append((x, y, x + width + 2 * ex, y + height + 2 * ey))
    return dict(shapes)


def special_net(words, scale, vias, cut_layers, found, where):
    members = {"all": set(), "instances": defaultdict(set)}
    index = 1
    while index < len(words) and words[index] == "(":
        owner, pin = words[index + 1], words[index + 2]
        if owner == "*":
            members["all"].add(pin)
        elif owner != "PIN":
            members["instances"][owner].add(pin)
        index += 4

    routing = False
    layer = None
    width = 0.0
    last = None
    while index < len(words) and words[index] != ";":
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ";"
        if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD") or word == "NEW":
            index += 3 if following == "SHIELD" else 2 if word == "+" else 1
            layer = words[index]
            width = number(words[index + 1], where) * scale
            routing = True
            last = None
            index += 2
        elif word == "+" and following in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word == "+" and following in ("RECT", "POLYGON", "VIA"):
            raise Failure(f"{where}: special wiring with + {following} is not read")
        elif word == "+":
            routing = False
            index += 2
        elif not routing:
            index += 1
        elif word == "(":
            close = words.index(")", index)
            point = words[index + 1:close]
            x = last[0] if point[0] == "*" else number(point[0], where) * scale
            y = last[1] if point[1] == "*" else number(point[1], where) * scale
            extension = number(point[2], where) * scale if len(point) > 2 else 0.0
            if last is not None:
                found["shapes"][layer].append((path_box(last, (x, y), width, extension, where),
                                               f"{layer} wire {width:g} um"))
            last = (x, y)
            index = close + 1
        elif word in vias and last is not None:
            if following in ORIENTS or following == "DO":
                raise Failure(f"{where}: via {word} with an orientation or array is not read")
            shapes = vias[word]
            for name, rects in shapes.items():
                for rect in rects:
                    placed = (rect[0] + last[0], rect[1] + last[1], rect[2] + last[0], rect[3] + last[1])
                    found["shapes"][name].append((placed, f"{name} of via {word}"))
            cuts = [name for name in shapes if name in cut_layers]
            if len(cuts) != 1:
                raise Failure(f"{where}: via {word} has no single cut layer")
            cut = shapes[cuts[0]]
            area = (cut[0][2] - cut[0][0]) * (cut[0][3] - cut[0][1])
            found["vias"][cuts[0]].append((last[0], last[1], word, len(cut), area))
            index += 1
        else:
            raise Failure(f"{where}: special wiring word '{word}' is not read")
    return members


def path_box(start, end, width, extension, where):
    half = width / 2
    if start[1] == end[1]:
        return box(min(start[0], end[0]) - extension, end[1] - half, max(start[0], end[0]) + extension, end[1] + half)
    if start[0] == end[0]:
        return box(end[0] - half, min(start[1], end[1]) - extension, end[0] + half, max(start[1], end[1]) + extension)
    raise Failure(f"{where}: diagonal special wire at ({end[0]:.3f}, {end[1]:.3f}) is not read")


def block_pin(words, scale, shapes, where):
    ports = [([], None)]
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "PORT" and (ports[-1][0] or ports[-1][1]):
            ports.append(([], None))
        elif words[index] == "+" and words[index + 1] == "LAYER":
            start = words.index("(", index)
            values = [number(word, where) * scale for word in words[start:start + 8] if word not in ("(", ")")]
            ports[-1][0].append((words[index + 2], box(*values[:4])))
        elif words[index] == "+" and words[index + 1] in ("POLYGON", "VIA"):
            raise Failure(f"{where}: pin {words[0]} with + {words[index + 1]} is not read")
        elif words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            placement = (number(words[index + 3], where) * scale, number(words[index + 4], where) * scale,
                         words[index + 6])
            ports[-1] = (ports[-1][0], placement)
        index += 1
    for rects, placement in ports:
        if rects and placement is None:
            raise Failure(f"{where}: pin {words[0]} has shapes but no placement")
        for layer, rect in rects:
            shapes[layer].append((turn_box(rect, placement[2], placement[0], placement[1]), f"block pin {words[0]}"))


# lookups

class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)
        self.items = []

    def add(self, rect, item):
        self.items.append((rect, item))
        slot = len(self.items) - 1
        for i in range(int((rect[0] - TOLERANCE) // self.step), int((rect[2] + TOLERANCE) // self.step) + 1):
            for j in range(int((rect[1] - TOLERANCE) // self.step), int((rect[3] + TOLERANCE) // self.step) + 1):
                self.cells[(i, j)].append(slot)

    def near(self, x, y, reach=0):
        i, j = int(x // self.step), int(y // self.step)
        for di in range(-reach, reach + 1):
            for dj in range(-reach, reach + 1):
                yield from self.cells.get((i + di, j + dj), ())

    def holding(self, x, y):
        held = set()
        for slot in self.near(x, y):
            rect = self.items[slot][0]
            if rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE:
                held.add(slot)
        return held


def segment_width(grid, x0, y0, x1, y1):
    # The width is the narrow side of a shape of the net. A shape that holds both ends carries
    # the whole segment, so the widest of them is still a lower bound on the metal. Ends on two
    # shapes count only where those shapes touch, and then the narrower of the two is taken.
    first = grid.holding(x0, y0)
    second = grid.holding(x1, y1)
    common = first & second
    if common:
        pairs = [(slot, slot) for slot in common]
    else:
        pairs = [(one, two) for one in first for two in second if touching(grid.items[one][0], grid.items[two][0])]
    if not pairs:
        return None
    chosen = max((min(pair, key=lambda slot: narrow(grid.items[slot][0])) for pair in pairs),
                 key=lambda slot: narrow(grid.items[slot][0]))
    rect, source = grid.items[chosen]
    return narrow(rect), source


def touching(one, two):
    return one[0] <= two[2] + TOLERANCE and two[0] <= one[2] + TOLERANCE and \
        one[1] <= two[3] + TOLERANCE and two[1] <= one[3] + TOLERANCE


def nearest_via(grid, x0, y0, x1, y1):
    best = None
    seen = set()
    for x, y in ((x0, y0), (x1, y1)):
        for slot in grid.near(x, y, 1):
            if slot in seen:
                continue
            seen.add(slot)
            site = grid.items[slot][1]
            distance = min(math.hypot(site[0] - x0, site[1] - y0), math.hypot(site[0] - x1, site[1] - y1))
            # of two vias at one distance the one with fewer cuts is taken
            if best is None or distance < best[0] - TOLERANCE or \
                    abs(distance - best[0]) <= TOLERANCE and site[3] < best[1][3]:
                best = (distance, site, slot)
    return best


def cut_between(lower, upper, layers):
    names = list(layers)
    first, second = sorted((names.index(lower), names.index(upper)))
    between = [name for name in names[first + 1:second] if layers[name]["kind"] == "CUT"]
    return between[0] if len(between) == 1 else None


# one level and net

def check_net(table, found, layers):
    if not table.is_file():
        raise Failure(f"{table} does not exist")
    grids = defaultdict(lambda: Grid(BUCKET))
    for layer, entries in found["shapes"].items():
        for rect, source in entries:
            grids[layer].add(rect, source)
    via_grids = defaultdict(lambda: Grid(VIA_SEARCH))
    for cut, sites in found["vias"].items():
        for site in sites:
            via_grids[cut].add((site[0], site[1], site[0], site[1]), site)

    worst = {}
    claimed = defaultdict(int)
    unresolved = []
    rows = 0
    total = 0.0
    with open(table, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            raise Failure(f"{table}: the columns are {header}, expected {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            where = f"{table}:{line}"
            if len(row) != len(COLUMNS):
                raise Failure(f"{where}: {len(row)} fields, expected {len(COLUMNS)}")
            lower, upper = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = (number(row[column], where) for column in (1, 2, 4, 5))
            current = abs(number(row[6], where))
            for layer in (lower, upper):
                if layer not in layers:
                    raise Failure(f"{where}: layer {layer} is not in the technology LEF")
            rows += 1
            total += current

            if lower == upper:
                layer = lower
                width = segment_width(grids[layer], x0, y0, x1, y1)
                if width is None:
                    unresolved.append(f"{where} ({layer} {x0} {y0} to {x1} {y1})")
                    continue
                size, source = width
                place = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
                detail = f"width {size:.3f} um, {source}"
                part = "pin" if source.startswith("pin ") else "wire"
                count = 1
            else:
                layer = cut_between(lower, upper, layers)
                if layer is None:
                    raise Failure(f"{where}: {lower} and {upper} are not joined by one cut layer")
                best = nearest_via(via_grids[layer], x0, y0, x1, y1)
                if best is None:
                    unresolved.append(f"{where} ({layer} {x0} {y0} to {x1} {y1})")
                    continue
                _, (vx, vy, name, count, size), slot = best
                claimed[(layer, slot)] += 1
                place = f"({vx:.3f}, {vy:.3f})"
                detail = f"{name}, {count} cuts"
                part = "via"
            if part != "via" and layers[layer]["kind"] != "ROUTING":
                raise Failure(f"{where}: {layer} is not a routing layer")
            limit = layers[layer]["limit"]
            if limit is None:
                raise Failure(f"{where}: {layer} has no DCCURRENTDENSITY in the technology LEF")
            # wires take the limit by width; the cuts of a via array are taken to share its current evenly
            allowed = limit.milliamps(size) * (count if part == "via" else size) * 1e-3
            if allowed <= 0:
                raise Failure(f"{where}: the limit of {layer} is {allowed} A")
            ratio = current / allowed
            if (layer, part) not in worst or ratio > worst[(layer, part)][0]:
                worst[(layer, part)] = (ratio, current, allowed, layer, place, detail)

    if rows == 0:
        raise Failure(f"{table}: no segments")
    if total == 0:
        raise Failure(f"{table}: no current in any segment")
    if unresolved:
        raise Failure(f"{len(unresolved)} segments lie on no shape or via of the net in the routed "
                      "DEF, first " + ", ".join(unresolved[:3]))
    doubled = sum(1 for count in claimed.values() if count > 1)
    if doubled:
        raise Failure(f"{doubled} vias of the routed DEF are matched by two segments of {table}, "
                      "so their cut counts are not known")
    grid = [entry for (layer, part), entry in worst.items() if part != "pin"]
    if not grid:
        raise Failure(f"{table}: no segment on the level's own wires or vias")
    return {"worst": max(worst.values()), "grid": max(grid), "layers": worst, "rows": rows, "table": table}


def report(arguments, layers, results, errors):
    lines = ["limits (DCCURRENTDENSITY AVERAGE): "
             + ", ".join(f"{name} {info['limit'].text()}" for name, info in layers.items() if info["limit"]), ""]
    lines += [f"{level} {net}: {result['rows']} segments and vias from {result['table']}"
              for (level, net), result in results.items()]

    def table(key):
        rows = [f"{'level':10} {'net':4} {'ratio':>6} {'current':>10} {'limit':>10}  {'layer':9}  where"]
        for (level, net), result in results.items():
            ratio, current, allowed, layer, place, detail = result[key]
            rows.append(f"{level:10} {net:4} {ratio:6.3f} {current * 1e3:7.4f} mA {allowed * 1e3:7.3f} mA  "
                        f"{layer:9}  {place}, {detail}")
        return rows

    lines += ["", "worst of each level and net"] + table("worst")
    lines += ["", "worst on the level's own wires and vias, with the pins of cells and macros left out"]
    lines += table("grid")
    lines += ["", "worst of each layer"]
    for (level, net), result in results.items():
        for (layer, part), (ratio, current, allowed, _, place, detail) in sorted(
                result["layers"].items(), key=lambda item: list(layers).index(item[0][0])):
            lines.append(f"{level:10} {net:4} {layer:9} {part:4} {ratio:6.3f} {current * 1e3:7.4f} mA "
                         f"{allowed * 1e3:7.3f} mA  {place}, {detail}")
    lines.append("")

    failed = bool(errors) or len(results) != len(arguments.levels) * len(arguments.nets)
    if results:
        level, net = max(results, key=lambda key: results[key]["worst"][0])
        ratio, _, _, layer, place, detail = results[(level, net)]["worst"]
        lines.append(f"worst overall: {ratio:.3f} at {level} {net} {layer} {place}, {detail}")
        failed = failed or ratio > 1
    lines += [f"error: {error}" for error in errors]
    lines.append("current density: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True, help="sign-off output folders")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers, vias, macros = {}, {}, {}
    results = {}
    errors = []
    try:
        read_lef(arguments.tech_lef, layers, vias, macros)
        for path in arguments.lef:
            read_lef(path, {}, vias, macros)
        if not any(info["limit"] for info in layers.values()):
            raise Failure(f"{arguments.tech_lef}: no DCCURRENTDENSITY")
    except (Failure, OSError) as error:
        errors.append(str(error))
    cut_layers = {name for name, info in layers.items() if info["kind"] == "CUT"}

    for folder in arguments.levels if not errors else []:
        level = Path(folder).name
        try:
            found = read_def(Path(folder) / "layout" / "final.def", arguments.nets, cut_layers, vias, macros)
        except (Failure, OSError, LookupError, ValueError) as error:
            errors.append(f"{level}: {error}")
            continue
        for net in arguments.nets:
            try:
                results[(level, net)] = check_net(Path(folder) / "ir" / f"{net}.current.csv", found[net], layers)
            except (Failure, OSError, LookupError, ValueError) as error:
                errors.append(f"{level} {net}: {error}")
    return report(arguments, layers, results, errors)


if __name__ == "__main__":
    sys.exit(main())
