#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

LEVELS = ("mpa_part", "mpa_top")
SKY130 = "mpa_top_sky130"

# A read-back slack that is this far from the sign-off run's figure means
# that the views do not describe the layout that was signed off.
SIGNOFF_DIFFERENCE_NS = 0.05

NOTICE = re.compile(r"^\s*(warning|error)\b|\[(warning|error)[ \]]", re.I)
SCRIPT = Path(__file__).with_name("read_views.tcl")


class Failure(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    return str(path)


def session(command, name, out, variables):
    results = out / f"{name}.txt"
    log = out / f"{name}.log"
    results.unlink(missing_ok=True)
    environment = dict(os.environ, READ_RESULTS=str(results), **variables)
    with open(log, "w") as stream:
        code = subprocess.run(f"{command} {SCRIPT}", shell=True, stdout=stream, stderr=subprocess.STDOUT,
                              env=environment).returncode
    text = log.read_text()
    notices = [line for line in text.splitlines() if NOTICE.search(line) or "READ-ERROR" in line]
    if code or notices:
        raise Failure(f"{name}: exit {code}, see {log}" + "".join(f"\n  {line}" for line in notices[:8]))
    if not results.is_file():
        raise Failure(f"{name}: no results in {results}")
    lines = [line.split() for line in results.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise Failure(f"{name}: {results} is cut short")
    return lines[:-1]


def listing(faults):
    more = f" and {len(faults) - 8} more" if len(faults) > 8 else ""
    return "; ".join(faults[:8]) + more


def unreadable(name, words):
    return Failure(f"{name}: cannot read the result line '{' '.join(words)}'")


def read_abstract(args, out, level):
    name = f"abstract_{level}"
    lines = session(args.openroad, name, out, {
        "READ_STEP": "abstract", "READ_TECH_LEF": need(args.tech_lef),
        "READ_LEF": need(args.handoff / level / f"{level}.lef"), "READ_CELL": level})
    abstract = {"ports": {}}
    for words in lines:
        if words[0] in ("origin", "size") and len(words) == 3:
            abstract[words[0]] = (float(words[1]), float(words[2]))
        elif words[0] == "port" and len(words) == 4:
            abstract["ports"][words[1]] = (words[2], words[3])
        else:
            raise unreadable(name, words)
    signals = [port for port, (_, use) in abstract["ports"].items() if use not in ("POWER", "GROUND")]
    if "size" not in abstract or "origin" not in abstract or not signals:
        raise Failure(f"{name}: no outline or no signal ports")
    abstract["results"] = out / f"{name}.txt"
    return abstract, f"{len(signals)} signal ports, {abstract['size'][0]:.2f} x {abstract['size'][1]:.2f} um"


def read_layout(args, level, abstract):
    path = need(args.handoff / level / f"{level}.gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Failure(f"{path}: top cells {tops}, not {level} alone")
    box = layout.top_cell().bbox()
    dbu = layout.dbu
    origin = [round(value / dbu) for value in abstract["origin"]]
    size = [round(value / dbu) for value in abstract["size"]]
    found = [box.left, box.bottom, box.width(), box.height()]
    if found != origin + size:
        raise Failure(f"{path}: outline {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                      f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, the abstract has "
                      f"{abstract['origin'][0]:.3f} {abstract['origin'][1]:.3f} "
                      f"{abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um")
    return f"top cell {level}, {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um as in the abstract"


def read_timing_view(args, out, corner, abstract):
    name = f"view_mpa_top_{corner}"
    lines = session(args.sta, name, out, {
        "READ_STEP": "view", "READ_CELL": "mpa_top", "READ_PORTS": str(abstract["results"]),
        "READ_LIBERTY": need(args.handoff / "mpa_top" / f"mpa_top_{corner}.lib")})
    faults, counts, clocks, checked = [], None, [], {}
    for words in lines:
        if words[0] == "ports" and len(words) == 4:
            counts = (int(words[1]), int(words[3]))
        elif words[0] == "clocks":
            clocks = words[1:]
        elif words[0] == "checked":
            checked = dict(zip(words[1::2], words[2::2]))
        elif words[0] in ("missing", "extra") and len(words) == 2:
            side = "abstract" if words[0] == "missing" else "Liberty"
            faults.append(f"{words[1]} is in the {side} only")
        elif words[0] == "direction" and len(words) == 4:
            faults.append(f"{words[1]} is {words[2]} in the abstract and {words[3]} in the Liberty")
        elif words[0] == "arcs" and len(words) == 6:
            faults.append(f"{words[1]} has arcs {words[5]}, expected {words[3]}")
        else:
            raise unreadable(name, words)
    if counts is None or not clocks:
        raise Failure(f"{name}: no pin count or no clock")
    if faults:
        raise Failure(f"{name}: " + listing(faults))
    arcs = ", ".join(f"{count} {kind}" for kind, count in sorted(checked.items()))
    return f"{counts[1]} pins for {counts[0]} ports, clocks {' '.join(clocks)}, arcs {arcs}"


def read_timing(args, out, name, variables):
    lines = session(args.sta, name, out, dict(variables, READ_STEP="timing"))
    timing = {"faults": [], "accepted": []}
    for words in lines:
        if words[0] in ("setup", "hold") and len(words) == 4:
            timing[words[0]] = (float(words[1]), words[2], words[3])
        elif words[0] in ("setup", "hold") and words[1:] == ["none"]:
            timing["faults"].append(f"no {words[0]} path")
        elif words[0] == "unannotated" and len(words) == 2:
            timing["faults"].append(f"driver {words[1]} has no parasitics")
        elif words[0] == "unchecked" and len(words) == 3:
            timing["faults"].append(f"{words[1]}: {words[2]}")
        elif words[0] in ("dangling", "bounded", "tied") and len(words) in (2, 3):
            timing["accepted"].append(" ".join(words))
        else:
            raise unreadable(name, words)
    for kind in ("setup", "hold"):
        if kind not in timing and not any(fault == f"no {kind} path" for fault in timing["faults"]):
            raise Failure(f"{name}: no {kind} result")
    if timing["faults"]:
        raise Failure(f"{name}: " + listing(timing["faults"]))
    return timing


def read_constraints(path):
    text = Path(need(path)).read_text()
    outside = [line for line in text.splitlines() if re.match(r"\s*source\s", line) or "/opt/signoff" in line]
    if outside:
        raise Failure(f"{path} depends on files outside it: {outside[0]}")
    if not re.search(r"^create_clock ", text, re.M):
        raise Failure(f"{path} creates no clock")


def signoff_figures(args, level):
    folder, key = args.runs[level]
    report = folder / "report.json"
    data = json.loads(Path(need(report)).read_text())
    handed = hashlib.sha256((args.handoff / level / f"{level}.gds").read_bytes()).hexdigest()
    if data.get("inputs", {}).get(key) != handed:
        raise Failure(f"{report} was run on another layout than {args.handoff / level / f'{level}.gds'}")
    return data.get("figures", {})


def compare(level, mode, corner, kinds, timing, figures, rows):
    misses = []
    for kind in kinds:
        key = f"{kind}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise Failure(f"the sign-off run of {level} has no figure {key}")
        slack = timing[kind][0]
        difference = slack - figures[key]
        rows.append(f"{level:9} {mode:6} {corner:16} {kind:6} {slack:9.4f} {figures[key]:9.4f} {difference:+9.4f}")
        if abs(difference) > SIGNOFF_DIFFERENCE_NS:
            misses.append(f"{kind} slack {slack:.4f} ns is {difference * 1000:+.0f} ps from sign-off's "
                          f"{figures[key]:.4f} ns ({timing[kind][1]} to {timing[kind][2]})")
    if misses:
        raise Failure("; ".join(misses))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar="NAME LIBERTY")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sky130-libs", nargs="+", required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("LEVEL", "FOLDER", "LAYOUT"),
                        help="a level's sign-off run and the GDS its configuration names, in place of those of "
                        "--signoff")
    parser.add_argument("--sky130-handoff", type=Path, help="hand-off folder of the sky130 reference, if not --handoff")
    args = parser.parse_args()
    args.runs = {level: (args.signoff / level, f"build/{level}/final.gds") for level in LEVELS}
    for level, folder, layout in args.run:
        if level not in LEVELS:
            parser.error(f"--run names {level}, not one of {' '.join(LEVELS)}")
        args.runs[level] = (Path(folder), layout)
    sky130 = args.sky130_handoff or args.handoff
    corners = {words[0]: words[1:] for words in args.corner}
    for corner in (args.setup_corner, args.hold_corner):
        if corner not in corners or not corners[corner]:
            parser.error(f"no Liberty given for {corner}")

    args.out.mkdir(parents=True, exist_ok=True)
    lines, rows, failed = [], [], False

    def check(label, work):
        nonlocal failed
        try:
            detail = work()
            lines.append(f"views-readback: PASS {label}" + (f": {detail}" if detail else ""))
        except Failure as error:
            failed = True
            lines.append(f"views-readback: FAIL {label}: {error}")
        except (OSError, RuntimeError, ValueError, json.JSONDecodeError) as error:
            failed = True
            lines.append(f"views-readback: FAIL {label}: {type(error).__name__}: {error}")
        print(lines[-1], flush=True)

    # constraints are self-contained
    for level in LEVELS:
        for mode in args.modes:
            path = args.handoff / level / f"{level}_{mode}.sdc"
            check(f"{path.name} is self-contained", lambda path=path: read_constraints(path))
    path = sky130 / SKY130 / f"{SKY130}_func.sdc"
    check(f"{path.name} is self-contained", lambda: read_constraints(path))

    # abstracts and layouts
    abstracts = {}

    def abstract_of(level):
        if level not in abstracts:
            raise Failure(f"no abstract of {level} to compare with")
        return abstracts[level]

    for level in LEVELS:
        def abstract(level=level):
            abstracts[level], detail = read_abstract(args, args.out, level)
            return detail
        check(f"{level}.lef read by OpenROAD", abstract)
        check(f"{level}.gds read by KLayout", lambda level=level: read_layout(args, level, abstract_of(level)))

    # the top's timing views against its abstract
    for corner in corners:
        check(f"mpa_top_{corner}.lib against mpa_top.lef",
              lambda corner=corner: read_timing_view(args, args.out, corner, abstract_of("mpa_top")))

    # netlists, parasitics and constraints of each mode
    for level in LEVELS:
        figures = {}

        def signoff(level=level, figures=figures):
            figures.update(signoff_figures(args, level))
            return f"{args.runs[level][0] / 'report.json'}, run on the handed-off GDS"
        check(f"sign-off figures of {level}", signoff)
        level_corners = (args.setup_corner, args.hold_corner) if level == "mpa_top" else (args.setup_corner,)
        for mode in args.modes:
            for corner in level_corners:
                def timing(level=level, mode=mode, corner=corner, figures=figures):
                    libs = [need(lib) for lib in corners[corner]]
                    if level == "mpa_top":
                        libs.append(need(args.handoff / "mpa_part" / f"mpa_part_{corner}.lib"))
                    result = read_timing(args, args.out, f"timing_{level}_{mode}_{corner}", {
                        "READ_LIBS": " ".join(libs),
                        "READ_NETLISTS": need(args.handoff / level / f"{level}.v"), "READ_TOP": level,
                        "READ_SPEF": need(args.handoff / level / f"{level}_{corner}.spef"),
                        "READ_SDC": need(args.handoff / level / f"{level}_{mode}.sdc")})
                    if not figures:
                        raise Failure(f"no sign-off figures of {level} to compare with")
                    kinds = ("setup", "hold") if level == "mpa_part" else \
                        ("setup",) if corner == args.setup_corner else ("hold",)
                    compare(level, mode, corner, kinds, result, figures, rows)
                    return (f"setup {result['setup'][0]:.4f} ns, hold {result['hold'][0]:.4f} ns, "
                            f"every driver annotated and every endpoint constrained"
                            + (f" ({len(result['accepted'])} accepted: see the results)" if result["accepted"] else ""))
                check(f"{level}.v with {level}_{corner}.spef and {level}_{mode}.sdc", timing)

    # the sky130 reference, on its netlist before layout
    def reference():
        result = read_timing(args, args.out, f"timing_{SKY130}_func", {
            "READ_LIBS": " ".join(need(lib) for lib in args.sky130_libs),
            "READ_NETLISTS": need(sky130 / SKY130 / f"{SKY130}.v"), "READ_TOP": "mpa_top",
            "READ_SDC": need(sky130 / SKY130 / f"{SKY130}_func.sdc")})
        return (f"no unconstrained endpoint; setup {result['setup'][0]:.4f} ns and hold {result['hold'][0]:.4f} ns "
                "with ideal clocks, not judged")
    check(f"{SKY130}.v with {SKY130}_func.sdc", reference)

    table = [f"{'level':9} {'mode':6} {'corner':16} {'check':6} {'views':>9} {'sign-off':>9} {'diff':>9}  (ns)"] + rows
    print("\n".join(table))
    verdict = f"views-readback: {'FAIL' if failed else 'PASS'}"
    print(verdict)
    (args.out / "summary.txt").write_text("\n".join(lines + [""] + table + ["", verdict]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
