#!/usr/bin/env python3
import argparse
import json
import math
import re
import shlex
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"(spare_\d+_\d+)_(.+)_\d+")
TOOL_MESSAGE = re.compile(r"\[(INFO|WARNING) [A-Z]+-\d+\]")
WIRE_RC = re.compile(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
DRIVERS = ("sg13g2_nand2_1", "sg13g2_buf_4")
# a spare flop's clock and reset join the nets of its own domain
FLOP_NETS = ("CLK", "RESET_B")
# input slew of the drivers, as in the estimates of run spare-est-1
INPUT_SLEW_NS = 0.2


class Failure(Exception):
    pass


def read_level(out, build, level):
    path = out / f"{level}.json"
    database = build / level / "route.odb"
    if not database.is_file():
        raise Failure(f"{level}: no routed database {database}")
    if not path.is_file():
        raise Failure(f"{level}: {database} was not read, see {out / level}.log")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{level}: {path} line {error.lineno} not parsed: {error.msg}")
    rest = [line for line in data["power"].splitlines() if not TOOL_MESSAGE.match(line)]
    try:
        power = {entry["name"]: entry for entry in json.loads("\n".join(rest))}
    except (json.JSONDecodeError, TypeError, KeyError) as error:
        bad = rest[error.lineno - 1] if isinstance(error, json.JSONDecodeError) and rest else ""
        raise Failure(f"{level}: power report not parsed at '{bad}'")
    return data, power


def judge(data, power, planned, tie_cell, tie_fanout, constant_cell, clock_gate):
    failures = []
    nets = data["nets"]
    clusters = defaultdict(list)
    used = []
    tie_nets = {}
    # A cluster's clock gate is shut while its enable is the Q of a spare
    # flop of the same cluster; that flop's only load is then the gate.
    hold_nets = {}
    for spare in data["spares"]:
        if spare["master"] != clock_gate:
            continue
        pins = {pin["pin"]: pin for pin in spare["pins"]}
        hold = pins.get("GATE", {}).get("net")
        cluster = SPARE_NAME.fullmatch(spare["name"])
        holders = [inst for inst, master in (nets[hold]["drivers"] if hold else [])
                   if cluster and inst.startswith(cluster[1] + "_")]
        if hold and holders and nets[hold]["loads"] == 1:
            hold_nets[hold] = spare["name"]
    for spare in data["spares"]:
        name = spare["name"]
        match = SPARE_NAME.fullmatch(name)
        if not match:
            failures.append(f"{name}: name not of the form spare_<column>_<row>_<kind>_<index>")
            continue
        clusters[match[1]].append(spare)
        if name not in power:
            failures.append(f"{name}: no power reported")
        pins = {pin["pin"]: pin for pin in spare["pins"]}
        outputs = [pin["net"] for pin in spare["pins"] if pin["direction"] == "OUTPUT"]
        flop = "CLK" in pins
        if spare["master"] in (tie_cell, constant_cell):
            for net in outputs:
                if net:
                    tie_nets[net] = name
            if not spare["dont_touch"]:
                failures.append(f"{name}: tie cell without dont_touch")
            continue
        if not spare["dont_touch"]:
            failures.append(f"{name}: spare {'flop' if flop else 'gate'} without dont_touch")
        for pin in FLOP_NETS if flop else ():
            if pin in pins and not pins[pin]["net"]:
                failures.append(f"{name}: spare flop with {pin} on no net")
        if spare["master"] == clock_gate:
            for pin in ("CLK", "SCE", "GCLK"):
                if not pins.get(pin, {}).get("net"):
                    failures.append(f"{name}: spare clock gate with {pin} on no net")
            if pins.get("GATE", {}).get("net") not in hold_nets:
                used.append(spare)
            continue
        if any(net and nets[net]["loads"] and net not in hold_nets for net in outputs):
            used.append(spare)
            continue
        for pin in spare["pins"]:
            if pin["direction"] != "INPUT" or (flop and pin["pin"] in FLOP_NETS):
                continue
            net = pin["net"]
            drivers = nets[net]["drivers"] if net else []
            if [master for inst, master in drivers] not in ([tie_cell], [constant_cell]):
                failures.append(f"{name}: input {pin['pin']} on {net or 'no net'}, which no tie cell drives")

    for net, tie in sorted(tie_nets.items()):
        if nets[net]["loads"] > tie_fanout:
            failures.append(f"{tie}: tie net {net} holds {nets[net]['loads']} inputs, more than {tie_fanout}")
        if not nets[net]["dont_touch"]:
            failures.append(f"{tie}: tie net {net} without dont_touch")

    full = {}
    for cluster, spares in sorted(clusters.items()):
        held = Counter(spare["master"] for spare in spares)
        short = [f"{held[master]} of {count} {master}" for master, count in planned if held[master] < count]
        if short:
            failures.append(f"{cluster}: short of its plan, holds " + ", ".join(short))
        else:
            full[cluster] = (statistics.fmean(spare["x"] for spare in spares),
                             statistics.fmean(spare["y"] for spare in spares))
    if not data["spares"]:
        failures.append(f"{data['level']}: no spare cell found")
    return clusters, full, used, failures


def kind_table(data, power, planned, tie_cell):
    order = [master for master, count in planned] + [tie_cell]
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for spare in data["spares"]:
        row = rows[spare["master"]]
        parts = power.get(spare["name"], {})
        row[0] += 1
        row[1] += spare["area"]
        row[2] += parts.get("internal", 0.0) * 1e6
        row[3] += parts.get("switching", 0.0) * 1e6
        row[4] += parts.get("leakage", 0.0) * 1e9
    masters = [master for master in order if master in rows] + sorted(set(rows) - set(order))
    lines = [f"{'kind':<18} {'count':>6} {'area um2':>10} {'internal uW':>12} {'switching uW':>13} {'leakage nW':>11}"]
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for master in masters + ["total"]:
        row = total if master == "total" else rows[master]
        lines.append(f"{master:<18} {row[0]:>6} {row[1]:>10.1f} {row[2]:>12.3f} {row[3]:>13.3f} {row[4]:>11.2f}")
        if master != "total":
            total = [a + b for a, b in zip(total, row)]
    ties = rows[tie_cell][0] if tie_cell in rows else 0
    lines.append(f"spares: {total[0] - ties} gates and flops with {ties} tie cells, "
                 f"{100 * total[0] / data['cells']:.2f}% of the level's {data['cells']} cells "
                 f"and {100 * total[1] / data['cell_area']:.2f}% of its {data['cell_area']:.0f} um2")
    return lines


def level_report(out, build, level, planned, tie_cell, tie_fanout, constant_cell, clock_gate):
    data, power = read_level(out, build, level)
    clusters, full, used, failures = judge(data, power, planned, tie_cell, tie_fanout, constant_cell, clock_gate)
    lines = kind_table(data, power, planned, tie_cell)
    lines.append(f"clusters: {len(clusters)}, full: {len(full)}")
    farthest = None
    if full and data["others"]:
        farthest, found = distances(data, full)
        lines += found
    else:
        failures.append(f"{level}: no full cluster, or no logic cell, to measure distances")
    lines.append(f"spares in use: {len(used)}")
    for spare in used:
        pins = " ".join(f"{pin['pin']}={pin['net'] or '-'}" for pin in spare["pins"])
        lines.append(f"  {spare['name']} ({spare['master']}): {pins}")
    return lines, failures, farthest, min(data["periods"].values())


def distances(data, full):
    found = []
    for name, x, y in data["others"]:
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in full.items())
        found.append((distance, name, cluster))
    found.sort()
    rank95 = found[math.ceil(0.95 * len(found)) - 1][0]
    median = statistics.median(distance for distance, name, cluster in found)
    farthest = found[-1]
    lines = [f"distance of {len(found)} logic cells to the centre of the nearest full cluster (um): "
             f"largest {farthest[0]:.1f}, 95th percentile {rank95:.1f}, median {median:.1f}",
             f"farthest cell: {farthest[1]}, {farthest[0]:.1f} um from {farthest[2]}"]
    return farthest[0], lines


def wire_delays(args, out, lengths):
    text = Path(args.wire_rc).read_text()
    match = WIRE_RC.search(text)
    if not match:
        raise Failure(f"no set_wire_rc -signal line in {args.wire_rc}")
    # the platform gives them in the Liberty's units, kilohm and picofarad per micron
    ohm_per_um, ff_per_um = (float(value) * 1e3 for value in match.groups())

    netlist = out / "wire.v"
    netlist.write_text("module wire_drivers(input a, input b, output y_nand, output y_buf);\n"
                       f"  {DRIVERS[0]} u_nand(.A(a), .B(b), .Y(y_nand));\n"
                       f"  {DRIVERS[1]} u_buf(.A(a), .X(y_buf));\n"
                       "endmodule\n")
    lines = [f"read_liberty {args.liberty}", f"read_verilog {netlist}", "link_design wire_drivers",
             f"set_input_transition {INPUT_SLEW_NS} [get_ports {{a b}}]"]
    for length in lengths:
        lines.append(f"set_load {length * ff_per_um * 1e-3:.6f} [get_ports {{y_nand y_buf}}]")
        for master, port in zip(DRIVERS, ("y_nand", "y_buf")):
            lines.append(f"set path [find_timing_paths -from [get_ports a] -to [get_ports {port}] -unconstrained]")
            lines.append(f'puts "delay {master} {length:.3f} [get_property [lindex [get_property $path points] end] arrival]"')
    script = out / "wire.tcl"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(shlex.split(args.sta) + [str(script)], capture_output=True, text=True)
    (out / "wire.log").write_text(result.stdout + result.stderr)
    delays = {(master, length): float(delay)
              for master, length, delay in re.findall(r"^delay (\S+) (\S+) (\S+)$", result.stdout, re.M)}
    if result.returncode or len(delays) != len(DRIVERS) * len({f"{length:.3f}" for length in lengths}):
        raise Failure(f"the timing analyzer gave no wire delays, see {out / 'wire.log'}")

    # the wire's own Elmore delay, half its resistance times its capacitance
    def delay(master, length):
        elmore = 0.5 * ohm_per_um * length * ff_per_um * length * 1e-15
        return delays[master, f"{length:.3f}"], elmore * 1e9

    return delay, (ohm_per_um, ff_per_um)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--constant-cell", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--wire-rc", required=True)
    parser.add_argument("--sta", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    planned = [(master, int(count)) for master, count in zip(args.cells[::2], args.cells[1::2])]

    report = []
    failures = []
    farthest = {}
    periods = {}
    for level in args.levels:
        report += ["", f"== {level}"]
        try:
            lines, found, length, period = level_report(out, Path(args.build), level, planned, args.tie_cell,
                                                        args.tie_fanout, args.constant_cell, args.clock_gate)
        except Failure as error:
            lines, found, length = [], [str(error)], None
        except (KeyError, TypeError, ValueError) as error:
            lines, found, length = [], [f"{level}: {out / level}.json not as expected ({error!r})"], None
        if length is not None:
            farthest[level] = length
            periods[level] = period
        report += lines + [f"FAIL {failure}" for failure in found]
        failures += found

    if farthest:
        try:
            delay, (ohm_per_um, ff_per_um) = wire_delays(args, out, list(farthest.values()))
        except Failure as error:
            failures.append(str(error))
            report.append(f"FAIL {error}")
        else:
            report += ["", f"== delay over the largest distance, slow corner, {ohm_per_um:.2f} ohm/um and {ff_per_um:.3f} fF/um"]
            report.append(f"{'level':<14} {'wire um':>8} {'load fF':>8} {'driver':<16} {'cell ns':>8} {'wire ns':>8} "
                          f"{'total ns':>9} {'of period':>10}")
            for level, length in farthest.items():
                for master in DRIVERS:
                    cell, wire = delay(master, length)
                    share = 100 * (cell + wire) / periods[level]
                    report.append(f"{level:<14} {length:>8.1f} {length * ff_per_um:>8.1f} {master:<16} {cell:>8.3f} "
                                  f"{wire:>8.3f} {cell + wire:>9.3f} {share:>6.1f}% of {periods[level]:g} ns")

    report.append("")
    count = len(failures)
    report.append(f"spare report: {count} failure{'s' if count > 1 else ''}" if count else "spare report: pass")
    text = "\n".join(report[1:]) + "\n"
    print(text, end="")
    (out / "report.txt").write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
