#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

check_floorplan.py --def PLACED.def --level partition|top --lef FILE.. [settings]

Exits with 1 and lists every miss.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

# targets
UTILIZATION = 52.5
UTILIZATION_WINDOW = (52.0, 53.0)
PARTITION_CHAINS = 8
TOP_CHAINS = {"clk": (32, 4), "pclk": (36, 1)}
MAX_CHANNEL = 30.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SIGNAL_LAYER = {"partition": "Metal5", "top": "TopMetal1"}
SUPPLY_LAYER = {"partition": "TopMetal1", "top": "TopMetal2"}
SIDES = {
    "partition": [
        ("west", r"clk|rst_n|test_mode|scan_.*|mix_.*|dwell_.*|monitor_.*|cfg_.*"),
        ("east", r"drive_valid|drive_data\[\d+\]"),
    ],
    "top": [
        ("west", r"beam_.*|clk|rst_n"),
        ("east", r"drive_.*"),
        ("south", r"monitor_.*|dwell_.*|test_mode|scan_.*"),
        ("north", r"apb_.*|pclk|presetn"),
    ],
}


def read_lef(paths):
    macros, layers, sites = {}, [], {}
    for path in paths:
        text = open(path).read()
        for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if kind == "ROUTING" and name not in layers:
                layers.append(name)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = {
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros, layers, sites


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for s in statements(section(text, "COMPONENTS")):
        words = s.split()
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", s)
        halo = re.search(r"\+\s*HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", s)
        components[unescape(words[1])] = {
            "master": words[2],
            "origin": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / scale for v in halo.groups()] if halo else None,
        }
    pins = {}
    for s in statements(section(text, "PINS")):
        name = unescape(s.split()[1])
        use = re.search(r"\+\s*USE\s+(\w+)", s)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", s)
        points = re.findall(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "points": [(float(x) / scale, float(y) / scale) for x, y in points],
        }
    nets = {}
    for s in statements(section(text, "NETS")):
        name = unescape(s.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", s)]
        nets[name + " layers"] = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", s)
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "SPECIALNETS")))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def transformed_box(macro, origin, orient):
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


def pin_face(macro, orient):
    """The edge of a macro that holds all its signal pins, once placed, or None."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK") or not pin["rects"]:
            continue
        x0, y0, x1, y1 = pin["rects"][0]
        distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
        edges.add(min(distances, key=distances.get))
    if len(edges) != 1:
        return None
    edge = edges.pop()
    flips = {"N": {}, "FS": {"south": "north", "north": "south"},
             "FN": {"west": "east", "east": "west"},
             "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}
    return flips.get(orient, {}).get(edge, edge)


def pin_side(point, die, tolerance=2.0):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


def connections(design, macros):
    loads = defaultdict(list)
    output_net = {}
    for net, terminals in design["nets"].items():
        if net.endswith(" layers"):
            continue
        for inst, pin in terminals:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
                continue
            master = macros.get(design["components"].get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                output_net[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    return loads, output_net


def trace_chain(design, macros, graph, port):
    """Flops from scan_in[port] to scan_out[port], through buffers, or an error text."""
    loads, output_net = graph
    start = next((n for n, t in design["nets"].items() if ("PIN", f"scan_in[{port}]") in t), None)
    if start is None:
        return None, f"scan_in[{port}] is on no net"
    chain, net, seen = [], start, set()
    while True:
        if net in seen:
            return None, f"chain {port} loops at {net}"
        seen.add(net)
        frontier, found, end = [net], [], False
        while frontier:
            current = frontier.pop()
            for inst, pin in loads[current]:
                if inst == "PIN":
                    end = end or pin == f"scan_out[{port}]"
                    continue
                master = macros[design["components"][inst]["master"]]
                inputs = [p for p, v in master["pins"].items()
                          if v["direction"] == "INPUT" and v["use"] == "SIGNAL"]
                outputs = [p for p, v in master["pins"].items() if v["direction"] == "OUTPUT"]
                if pin == "SCD":
                    found.append(inst)
                elif len(inputs) == 1 and len(outputs) == 1 and (inst, outputs[0]) in output_net:
                    frontier.append(output_net[(inst, outputs[0])])
        if end and not found:
            return chain, None
        if len(found) != 1:
            return None, f"chain {port} forks or stops after {len(chain)} flops"
        chain.append(found[0])
        net = output_net.get((found[0], "Q"))
        if net is None:
            return None, f"{found[0]} drives nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, help="the flow's target in percent")
    parser.add_argument("--routed-area", type=float, help="the routed cell area the core is sized from, in um2")
    parser.add_argument("--margin", type=float, required=True, help="core margin in um")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--channel", type=float)
    parser.add_argument("--aspect", type=float)
    parser.add_argument("--port-column", type=float, default=0.0, help="width of the port buffer column east of the partitions, in um")
    args = parser.parse_args()

    macros, layers, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    die = design["die"]
    misses = []

    # settings
    if args.max_layer != SIGNAL_LAYER[args.level]:
        misses.append(f"routing layers end at {args.max_layer}, not {SIGNAL_LAYER[args.level]}")
    if args.level == "partition" and args.utilization != UTILIZATION:
        misses.append(f"the flow sizes the core at {args.utilization}%, not {UTILIZATION}%")
    if args.level == "partition" and not args.routed_area:
        misses.append("no routed cell area is given for the partition")
    if args.level == "top":
        if args.aspect != ASPECT:
            misses.append(f"the flow's aspect ratio is {args.aspect}, not {ASPECT}")
        if args.channel is None or args.channel > MAX_CHANNEL:
            misses.append(f"the flow's channel is {args.channel} um, over {MAX_CHANNEL}")

    # utilization, cells and macros over the core
    site_width, row_height = sites.get("CoreSite", (0.48, 3.78))
    margin_x = math.ceil(args.margin / site_width - 1e-9) * site_width
    margin_y = math.ceil(args.margin / row_height - 1e-9) * row_height
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocks, cells = {}, {}
    for name, comp in design["components"].items():
        macro = macros.get(comp["master"])
        if macro is None:
            misses.append(f"{name}: no LEF for {comp['master']}")
            continue
        if comp["origin"] is None:
            misses.append(f"{name} is not placed")
            continue
        box = transformed_box(macro, comp["origin"], comp["orient"])
        (blocks if macro["class"] == "BLOCK" else cells)[name] = box
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in list(blocks.values()) + list(cells.values()))
    utilization = 100.0 * area / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%")

    # The placed partition lacks the tree and repair cells, so the core is
    # judged with the routed cell area that it was sized from.
    if args.level == "partition" and args.routed_area:
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in blocks.values())
        planned = 100.0 * (macro_area + args.routed_area) / core_area
        print(f"planned routed utilization {planned:.2f}%")
        if not UTILIZATION_WINDOW[0] <= round(planned, 2) <= UTILIZATION_WINDOW[1]:
            misses.append(f"the routed cells would fill {planned:.2f}% of the core, "
                          f"outside {UTILIZATION_WINDOW[0]}% to {UTILIZATION_WINDOW[1]}%")
        if utilization > UTILIZATION_WINDOW[1]:
            misses.append(f"placed utilization {utilization:.1f}% is already over {UTILIZATION_WINDOW[1]}%")

    # macros: inside the core, keep-outs clear, pins facing the logic
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    for name, box in blocks.items():
        comp = design["components"][name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            misses.append(f"macro {name} lies outside the core")
        if not comp["halo"] or min(comp["halo"]) < args.halo:
            misses.append(f"macro {name} has no keep-out of {args.halo} um")
        keep_out = (box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo)
        inside = [c for c, b in cells.items()
                  if b[0] < keep_out[2] and keep_out[0] < b[2] and b[1] < keep_out[3] and keep_out[1] < b[3]]
        if inside:
            misses.append(f"{len(inside)} cells in the keep-out of {name}, such as {inside[0]}")
        face = pin_face(macros[comp["master"]], comp["orient"])
        if face is not None:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            towards = {"north": middle[1] > centre[1], "south": middle[1] < centre[1],
                       "east": middle[0] > centre[0], "west": middle[0] < centre[0]}
            if not towards[face]:
                misses.append(f"macro {name} has its pins facing {face}, away from the logic")
        elif comp["orient"] != "N":
            misses.append(f"macro {name} is turned ({comp['orient']})")

    # pins by edge
    signal_limit = layers.index(SIGNAL_LAYER[args.level])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != SUPPLY_LAYER[args.level] for layer in pin["layers"]):
                misses.append(f"supply pin {name} is not on {SUPPLY_LAYER[args.level]}")
            continue
        if any(layers.index(layer) > signal_limit for layer in pin["layers"]):
            misses.append(f"pin {name} is above {SIGNAL_LAYER[args.level]}")
        wanted = [side for side, pattern in SIDES[args.level] if re.fullmatch(pattern, name)]
        found = {pin_side(point, die) for point in pin["points"]}
        if len(wanted) != 1:
            misses.append(f"pin {name} has no edge in the floorplan")
        elif found != {wanted[0]}:
            misses.append(f"pin {name} is on the {'/'.join(sorted(map(str, found)))} edge, not {wanted[0]}")
    clock = design["pins"].get("clk", {}).get("points", [])
    if clock and abs(clock[0][1] - (die[1] + die[3]) / 2) > 0.05 * (die[3] - die[1]):
        misses.append("clk is not at the middle of the west edge")
    drive = sorted((int(re.search(r"\d+", n).group()), p["points"][0][1])
                   for n, p in design["pins"].items() if n.startswith("drive_data[") and p["points"])
    if any(later[1] >= earlier[1] for earlier, later in zip(drive, drive[1:])):
        misses.append("drive_data does not run in bit order from the north")
    for layer in set(sum((v for k, v in design["nets"].items() if k.endswith(" layers")), [])):
        if layers.index(layer) > signal_limit:
            misses.append(f"signal wires on {layer}")
    for layer in design["special_layers"]:
        if layer in layers and layers.index(layer) > layers.index(SUPPLY_LAYER[args.level]):
            misses.append(f"supply wires on {layer}")

    # partitions stacked on the east edge, u_part0 at the north
    if args.level == "top":
        width, height = die[2] - die[0], die[3] - die[1]
        if abs(height / width - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            misses.append(f"the die is {width:.1f} x {height:.1f} um, not {ASPECT} times as tall as wide")
        parts = sorted(((n, b) for n, b in blocks.items() if design["components"][n]["master"] == "mpa_part"),
                       key=lambda item: -item[1][1])
        if [n for n, _ in parts] != [f"u_part{q}" for q in range(4)]:
            misses.append("the partitions are not u_part0 to u_part3 from the north")
        for (upper, a), (lower, b) in zip(parts, parts[1:]):
            if a[1] - b[3] > MAX_CHANNEL:
                misses.append(f"the channel between {upper} and {lower} is {a[1] - b[3]:.1f} um")
        for name, box in parts:
            if core[2] - box[2] > args.port_column + 1.0:
                misses.append(f"{name} stands {core[2] - box[2]:.1f} um from the east edge of the core")

        # APB pins over the strip, clear of the partitions
        stack_left = min((box[0] for _, box in parts), default=die[2])
        for name, pin in design["pins"].items():
            if re.fullmatch(r"apb_.*|pclk|presetn", name) and any(x > stack_left - args.halo for x, _ in pin["points"]):
                misses.append(f"pin {name} is not over the west strip")

    # scan
    chains = {"partition": {"clk": (0, PARTITION_CHAINS)}, "top": TOP_CHAINS}[args.level]
    stitched = set()
    graph = connections(design, macros)
    for clock_name, (first, count) in chains.items():
        lengths = []
        for port in range(first, first + count):
            chain, error = trace_chain(design, macros, graph, port)
            if error:
                misses.append(error)
                continue
            lengths.append(len(chain))
            stitched.update(chain)
            if any("meta_q" in inst for inst in chain[-1:]):
                misses.append(f"chain {port} ends on a synchronizer's first stage")
        print(f"scan chains on {clock_name}: {lengths}")
        if lengths and max(lengths) - min(lengths) > 1:
            misses.append(f"scan chains on {clock_name} are not balanced: {lengths}")
    for name, comp in design["components"].items():
        pins = macros.get(comp["master"], {"pins": {}})["pins"]
        if "SCD" in pins and name not in stitched:
            misses.append(f"scan flop {name} is on no chain")
        elif "CLK" in pins and "D" in pins and "SCD" not in pins and "meta_q" not in name \
                and not name.startswith("spare_"):
            # synchronizers' first stages and spare flops stay off the chains
            misses.append(f"flop {name} was not replaced by a scan flop")

    for miss in misses[:50]:
        print(f"MISS: {miss}")
    if len(misses) > 50:
        print(f"MISS: and {len(misses) - 50} more")
    print(f"{args.level} floorplan: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
