#!/usr/bin/env python3
"""Count the nets that cross each horizontal cut of the top's west strip.

cut_demand.py --def PLACED.def --lef TECH.lef --adjust LAYER VALUE.. [--use 0.7]

A net crosses a cut when its pins lie on both sides of it and at least one
of them lies in the strip, west of the partitions. The worst cut is held
against the vertical tracks of the strip's width on each layer, after the
global route's derating, and the strip width needed at the given use is
printed. Exits with 1 on an unreadable input.
"""

import argparse
import re
import sys
from collections import Counter

# by the net's name, then by the names of the cells and partition pins on it
CATEGORIES = [
    ("clock", r"clknet.*|clk"),
    ("scan", r".*scan.*"),
    ("mixer", r".*(u_mix|mix_).*"),
    ("cfg_ buses and bridge", r".*(cfg_|u_bridge).*"),
    ("monitor and dwell", r".*(u_monitor|u_dwell|monitor_|dwell_).*"),
]


def fail(message):
    print(f"cut_demand: {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not scale or not die:
        fail(f"{path} has no units or die")
    scale = float(scale.group(1))
    places, blocks = {}, []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        point = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if point:
            places[name] = (int(point.group(1)) / scale, int(point.group(2)) / scale)
            if master == "mpa_part":
                blocks.append(name)
    pins = {}
    for name, rest in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section(text, "PINS"), re.M | re.S):
        point = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if point:
            pins[name] = (int(point.group(1)) / scale, int(point.group(2)) / scale)
    nets = []
    for name, body in re.findall(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section(text, "NETS"), re.M):
        points, names = [], [name]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if inst == "PIN":
                points.append(pins.get(pin))
                names.append(pin)
            elif inst not in blocks:
                points.append(places.get(inst))
                names.append(inst)
            else:
                names.append(pin)
        if None in points:
            fail(f"net {name} has an unplaced pin")
        if len(points) > 1:
            nets.append(([item.replace("\\", "") for item in names], points))
    if len(blocks) != 4:
        fail(f"{path} holds {len(blocks)} partitions, not 4")
    strip_right = min(places[name][0] for name in blocks)
    bottom, top = int(die.group(2)) / scale, int(die.group(4)) / scale
    return nets, strip_right, bottom, top


def read_pitches(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pitches = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body) and re.search(r"DIRECTION\s+VERTICAL", body):
            pitch = re.search(r"PITCH\s+([\d.]+)", body)
            if not pitch:
                fail(f"layer {name} has no pitch")
            pitches[name] = float(pitch.group(1))
    return pitches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--adjust", nargs="+", required=True, help="LAYER DERATING pairs of the global route")
    parser.add_argument("--max-layer", default="TopMetal1")
    parser.add_argument("--strap", nargs=2, type=float, default=(4.4, 75.6),
                        help="width that the supply straps take on the top vertical layer in each pitch")
    parser.add_argument("--use", type=float, default=0.7)
    parser.add_argument("--step", type=float, default=5.0)
    args = parser.parse_args()

    nets, strip_right, bottom, top = read_def(args.def_file)
    pitches = read_pitches(args.lef)
    if len(args.adjust) % 2:
        fail("--adjust takes layer and derating pairs")
    try:
        adjust = {layer: float(value) for layer, value in zip(args.adjust[::2], args.adjust[1::2])}
    except ValueError:
        fail(f"cannot read the deratings {' '.join(args.adjust)}")

    worst = (0, None, None)
    y = bottom + args.step
    while y < top:
        counts = Counter()
        for names, points in nets:
            if min(x for x, _ in points) >= strip_right:
                continue
            if min(p[1] for p in points) < y < max(p[1] for p in points):
                kind = next((label for label, pattern in CATEGORIES for item in names if re.fullmatch(pattern, item)),
                            "other data and control")
                counts[kind] += 1
        total = sum(counts.values())
        if total > worst[0]:
            worst = (total, y, counts)
        y += args.step
    total, cut, counts = worst
    if cut is None:
        fail("no net crosses any cut")

    print(f"strip west of x = {strip_right:.1f} um; worst cut at y = {cut:.1f} um: {total} nets")
    for kind, count in counts.most_common():
        print(f"  {kind}: {count}")
    print("layer      pitch  derating  tracks/um")
    density = 0.0
    for layer, pitch in pitches.items():
        if layer not in adjust:
            continue
        per_um = (1.0 - adjust[layer]) / pitch
        if layer == args.max_layer:
            per_um *= 1.0 - args.strap[0] / args.strap[1]
        density += per_um
        print(f"{layer:10s} {pitch:5.2f}  {adjust[layer]:8.2f}  {per_um:9.2f}")
    need = total / args.use / density
    print(f"{density:.2f} tracks per um of strip; {total} nets at {args.use:.0%} use need {need:.0f} um of it")


if __name__ == "__main__":
    main()
