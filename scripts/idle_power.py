#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from unit_table import InputError, Netlist, read_liberty

# release 2.0's targets at the judged corner for the standard grade; the
# requirement's share is 15%. The fast grade scales the powers by 160/137.5
# (--max-idle-mw, --max-workload-mw).
MAX_RATIO = 0.125
MAX_IDLE_MW = 10.9
MAX_WORKLOAD_MW = 88.6
MIN_ANNOTATED = 0.95
TESTS = ("workload", "idle")
GROUP_TOLERANCE = 0.005
GROUPS = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
SCAN_PINS = ("SCD", "SCE")
OWN = "own"
CLOCK_TREE = "clock tree"
SCAN = "scan"
OTHER = "other"


class Failure(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Failure(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))
    return Path(log).read_text()


def need(path):
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    return str(path)


def cell_models(args, out):
    # read_liberty gives the function of every cell but the clock gates,
    # whose model is the project's own
    models = out / "cells.v"
    fresh = out / "cells.new.v"
    script = f"read_liberty -ignore_miss_func {need(args.cell_lib)}; write_verilog -noattr {fresh}"
    run(["yosys", "-q", "-p", script], out / "cells.log", env=dict(os.environ, TMPDIR="/tmp"))
    text = fresh.read_text()
    if not models.is_file() or models.read_text() != text:
        fresh.replace(models)
    for own in args.own_models:
        name = Path(own).stem
        if re.search(rf"^module {name}\b", text, re.M):
            raise Failure(f"{models} already has a model of {name}")
    return models


def build(args, out, models):
    objects = out / "obj"
    sources = ([str(models)] + [need(path) for path in args.own_models] + [need(path) for path in args.memory_models]
               + [need(path) for path in args.netlists] + [need(path) for path in args.bench]
               + [need(args.window)])
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "--trace-saif", "--trace-underscore", "-j", str(args.threads),
               "--top-module", Path(args.window).stem, "--Mdir", str(objects), "-o", "bench"] + sources
    binary = objects / "bench"
    log = out / "build.log"
    line = " ".join(shlex.quote(word) for word in command)
    if (binary.is_file() and log.is_file() and log.read_text().split("\n", 1)[0] == line
            and all(Path(path).stat().st_mtime < binary.stat().st_mtime for path in sources)):
        return binary
    run(command, log)
    return binary


def simulate(args, out, binary, test):
    # whole run, which must pass and prints the window
    common = [str(binary), "+verilator+seed+1", f"+test={test}",
              f"+period_ns={args.period_ns}"]
    log = run(common, out / f"{test}.log")
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"BENCH FAIL", log):
        raise Failure(f"+test={test} does not pass on the netlist, see {out / f'{test}.log'}")
    start = re.findall(r"^FIGURE window_start_ns (\d+)$", log, re.M)
    end = re.findall(r"^FIGURE window_end_ns (\d+)$", log, re.M)
    if len(start) != 1 or len(end) != 1 or int(end[0]) <= int(start[0]):
        raise Failure(f"+test={test} prints no single window ({start}, {end})")
    start, end = int(start[0]), int(end[0])

    # activity over the window alone
    raw = out / f"{test}.raw.saif"
    log = run(common + [f"+power_start_ns={start}", f"+power_end_ns={end}", f"+power_file={raw}"],
              out / f"{test}.window.log")
    if not re.search(rf"^POWER window {start} {end}$", log, re.M):
        raise Failure(f"the window run of +test={test} did not stop at {end} ns")
    return trim(raw, out / f"{test}.saif", start, end), end - start


def trim(raw, saif, start_ns, end_ns):
    # The simulator counts the time before the dump as T0 and gives the whole
    # run as the duration, so both are cut back to the window.
    scale = {"1ps": 1000, "1ns": 1, "10ps": 100, "100ps": 10}
    text = Path(raw).read_text()
    unit = re.search(r"\(TIMESCALE (\S+)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not unit or unit.group(1) not in scale or not duration:
        raise Failure(f"{raw}: no time scale or duration")
    before = start_ns * scale[unit.group(1)]
    window = (end_ns - start_ns) * scale[unit.group(1)]
    if int(duration.group(1)) != end_ns * scale[unit.group(1)]:
        raise Failure(f"{raw}: duration {duration.group(1)} does not end at {end_ns} ns")
    bad = []

    def cut(match):
        low, high = int(match.group(1)) - before, int(match.group(2))
        if low < 0 or low + high != window:
            bad.append(match.group(0))
        return f"(T0 {low}) (T1 {high})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\)", cut, text)
    text = text.replace(duration.group(0), f"(DURATION {window})", 1)
    if bad:
        raise Failure(f"{raw}: {len(bad)} nets do not fill the window, such as {bad[0]}")
    Path(saif).write_text(text)
    return saif


class Corner:
    def __init__(self, words):
        if len(words) < 4:
            raise Failure(f"--corner {' '.join(words)}: give a name, the top's SPEF, the partition's SPEF "
                          "and the Liberty files")
        self.name = words[0]
        self.top_spef, self.partition_spef = need(words[1]), need(words[2])
        self.libs = [need(path) for path in words[3:]]

        # the standard cells' Liberty comes first and names the corner's operating point
        head = Path(self.libs[0]).read_text(errors="replace")[:20000]
        voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", head, re.M)
        temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", head, re.M)
        if not voltage or not temperature:
            raise Failure(f"{self.libs[0]}: no nominal voltage or temperature")
        self.point = f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def power(args, out, corner, saif):
    env = dict(os.environ, SIGNOFF_MODE="func", CORE_PERIOD=args.period_ns, POWER_LIBS=" ".join(corner.libs),
               POWER_NETLISTS=" ".join(args.netlists), POWER_TOP=args.top, POWER_PARTITION=args.partition,
               POWER_TOP_SPEF=corner.top_spef, POWER_PARTITION_SPEF=corner.partition_spef,
               POWER_SDC=need(args.sdc), POWER_SAIF=str(saif), POWER_SCOPE=f"{Path(args.window).stem}/bench/dut",
               POWER_OUT=str(out))
    out.mkdir(parents=True, exist_ok=True)
    run(shlex.split(args.sta) + ["scripts/idle_power.tcl"], out / "session.log", env=env)

    # pins by the source of their activity
    activity = (out / "activity.rpt").read_text()
    sources = {name: int(count) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", activity, re.M)}
    if "saif" not in sources or "unannotated" not in sources:
        raise Failure(f"{out / 'activity.rpt'}: no pin counts")
    pins = sum(sources.values())
    annotated = sources["saif"]

    report = (out / "power.rpt").read_text()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            raise Failure(f"{out / 'power.rpt'}: no {name} row")
        groups[name] = [float(value) for value in match.groups()]
    return groups, annotated, pins


# units of the flat reading

def cell_kinds(paths):
    # registers, clock gates and the clock pins of every cell
    kinds = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)', block).group(1)
            if "clock_gating_integrated_cell" in block:
                kind = "gate"
            elif re.search(r"\b(?:ff|latch|ff_bank|latch_bank)\s*\(", block):
                kind = "register"
            else:
                kind = "logic"
            clocks = {pin for pin, body in re.findall(r"\bpin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)",
                                                      block, re.S)
                      if re.search(r"\bclock\s*:\s*\"?true", body)}
            kinds[name] = (kind, clocks)
    return kinds


class Level:
    def __init__(self, netlist, cells, kinds, blocks):
        self.module = netlist.module
        self.instances = netlist.instances
        self.kinds = kinds
        count = len(self.instances)
        self.kind = [None] * count
        self.drivers = {}
        self.loads = [[] for _ in range(count)]
        self.inputs = [[] for _ in range(count)]
        sinks = defaultdict(list)
        for number, instance in enumerate(self.instances):
            if instance.master in blocks:
                self.kind[number] = "block"
                directions = {pin: "input" if pin in blocks[instance.master] else "output" for pin in instance.pins}
            else:
                if instance.master not in cells:
                    raise Failure(f"{netlist.path}:{instance.line}: {instance.master} is in no Liberty")
                cell = cells[instance.master]
                self.kind[number] = "macro" if cell.macro else kinds.get(instance.master, ("logic", set()))[0]
                directions = cell.directions
            for pin, nets in instance.pins.items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    raise Failure(f"{netlist.path}:{instance.line}: pin {pin} of {instance.master} "
                                  f"has direction {direction}")
                for net in nets:
                    if direction == "output":
                        self.drivers[net] = (number, pin)
                    else:
                        sinks[net].append((number, pin))
                        self.inputs[number].append((pin, net))
        for net, (number, _) in self.drivers.items():
            self.loads[number].extend(sinks.get(net, ()))

        self.units = [None] * count
        self.chains = [()] * count
        self.clock_cells = set()
        self.name_units()
        self.trace_clocks()
        self.spread()

    def clock_pins(self, number):
        master = self.instances[number].master
        if self.kind[number] == "block":
            return {"clk"}
        return self.kinds.get(master, ("logic", set()))[1]

    def name_units(self):
        # Synthesis keeps the hierarchy in the names of registers and of the
        # cells that the RTL places, such as u_path0.u_gate.u_cell.
        for number, instance in enumerate(self.instances):
            if self.kind[number] == "block":
                continue
            prefix = re.match(r"(u_\w+?)(?:\[[^\]]*\])*\.", instance.name)
            if prefix:
                self.units[number] = prefix.group(1)
            elif self.kind[number] in ("register", "macro"):
                self.units[number] = OWN
            elif not any(self.drivers.get(net, (None,))[0] == number
                         for nets in instance.pins.values() for net in nets):
                self.units[number] = OTHER

    def trace_clocks(self):
        # gates between each clock pin and its port, nearest first
        memo = {}

        def trace(net):
            path = []
            while net not in memo:
                path.append(net)
                driver = self.drivers.get(net)
                if driver is None:
                    memo[net] = ()
                    break
                number = driver[0]
                if self.kind[number] == "gate":
                    self.clock_cells.add(number)
                    sources = [source for pin, source in self.inputs[number] if pin in self.clock_pins(number)]
                    memo[net] = (number,) + (trace(sources[0]) if sources else ())
                    break
                if self.kind[number] != "logic" or len(self.inputs[number]) != 1:
                    memo[net] = ()
                    break
                self.clock_cells.add(number)
                net = self.inputs[number][0][1]
            for step in path:
                memo[step] = memo[net]
            return memo[net]

        for number in range(len(self.instances)):
            clocks = self.clock_pins(number)
            for pin, net in self.inputs[number]:
                if pin in clocks:
                    self.chains[number] = trace(net)

        # an inferred gate takes the unit of the registers behind it
        votes = defaultdict(Counter)
        for number, chain in enumerate(self.chains):
            if self.kind[number] in ("register", "macro"):
                for gate in chain:
                    votes[gate][self.units[number]] += 1
        for gate in self.clock_cells:
            if self.kind[gate] == "gate" and self.units[gate] is None:
                self.units[gate] = best(votes[gate]) or CLOCK_TREE

        # a clock buffer belongs to the unit of the nearest gate above it, or to the tree
        for number in self.clock_cells:
            if self.kind[number] == "gate":
                continue
            output = [net for nets in self.instances[number].pins.values() for net in nets
                      if self.drivers.get(net, (None,))[0] == number]
            chain = memo.get(output[0], ()) if output else ()
            self.units[number] = self.units[chain[0]] if chain else CLOCK_TREE

    def spread(self):
        # other cells take the units of the registers, gates and memories that
        # their output cones reach, weighted by pin, scan pins left out
        open_ = [number for number in range(len(self.instances))
                 if self.units[number] is None and self.kind[number] != "block"]
        reach = {}
        for start in open_:
            stack = [(start, False)]
            while stack:
                number, expanded = stack.pop()
                if not expanded:
                    if number in reach:
                        continue
                    reach[number] = None
                    stack.append((number, True))
                    stack.extend((load, False) for load, _ in self.loads[number]
                                 if self.units[load] is None and self.kind[load] != "block" and load not in reach)
                    continue
                votes = Counter()
                scan = False
                for load, pin in self.loads[number]:
                    if self.kind[load] == "block":
                        continue
                    if pin in SCAN_PINS and self.kind[load] in ("register", "gate"):
                        scan = True
                    elif self.units[load] is not None:
                        votes[self.units[load]] += 1
                    elif reach.get(load):
                        shares, below = reach[load]
                        votes.update(shares)
                        scan = scan or below
                total = sum(votes.values())
                reach[number] = ({unit: weight / total for unit, weight in votes.items()} if total else {}, scan)
        for number in open_:
            shares, scan = reach[number] or ({}, False)
            self.units[number] = best(shares) or (SCAN if scan else None)

        # failing that, the units of the cells that drive them
        while True:
            assigned = []
            for number in range(len(self.instances)):
                if self.units[number] is None and self.kind[number] != "block":
                    votes = Counter(self.units[driver] for driver in
                                    (self.drivers.get(net, (None,))[0] for _, net in self.inputs[number])
                                    if driver is not None and self.units[driver] not in (None, SCAN, OTHER))
                    if votes:
                        assigned.append((number, best(votes)))
            if not assigned:
                break
            for number, unit in assigned:
                self.units[number] = unit
        for number in range(len(self.instances)):
            if self.units[number] is None and self.kind[number] != "block":
                self.units[number] = OTHER

    def counts(self):
        # registers, those clocked in every cycle, and clock gates, by unit
        table = defaultdict(lambda: [0, 0, 0])
        for number in range(len(self.instances)):
            if self.kind[number] == "register":
                table[self.units[number]][0] += 1
                table[self.units[number]][1] += not self.chains[number]
            elif self.kind[number] == "gate":
                table[self.units[number]][2] += 1
        return table


def best(votes):
    if not votes:
        return None
    top = max(votes.values())
    return min(unit for unit, weight in votes.items() if weight == top)


def read_levels(args, libs):
    try:
        cells = read_liberty(libs[0])
        for path in libs[1:]:
            cells.update(read_liberty(path, macro=True))
        kinds = cell_kinds(libs)
        netlists = {}
        for path in args.netlists:
            netlist = Netlist(need(path))
            netlists[netlist.module] = netlist
    except InputError as error:
        raise Failure(str(error))
    if set(netlists) != {args.top, args.partition}:
        raise Failure(f"the netlists hold {sorted(netlists)}, not {args.top} and {args.partition}")

    # the partition has no inout ports
    partition = netlists[args.partition]
    inputs = {re.sub(r"\[\d+\]$", "", bit) for bit in partition.inputs}
    levels = {args.partition: Level(partition, cells, kinds, {}),
              args.top: Level(netlists[args.top], cells, kinds, {args.partition: inputs})}
    instances = [instance.name for instance in netlists[args.top].instances
                 if instance.master == args.partition]
    return levels, instances


def write_units(path, levels):
    with open(path, "w") as stream:
        stream.write("level\tinstance\tunit\tkind\tgates above\n")
        for module, level in levels.items():
            for number, instance in enumerate(level.instances):
                if level.kind[number] != "block":
                    stream.write(f"{module}\t{instance.name}\t{level.units[number]}\t{level.kind[number]}\t"
                                 f"{len(level.chains[number])}\n")


def milliwatts(watts):
    return round(1e3 * watts, 3) or 0.0


def unit_order(unit):
    return ({OWN: 1, CLOCK_TREE: 2, SCAN: 3, OTHER: 4}.get(unit, 0), unit)


def breakdown(out, args, levels, partitions, groups):
    index = {module: {instance.name: number for number, instance in enumerate(level.instances)}
             for module, level in levels.items()}
    top, partition = levels[args.top], levels[args.partition]
    units = defaultdict(lambda: defaultdict(float))
    copies = defaultdict(lambda: defaultdict(float))
    memories = defaultdict(lambda: defaultdict(float))
    memory_masters = {}
    sums = defaultdict(float)
    seen = 0
    for line in Path(need(out / "instances.tsv")).read_text().splitlines():
        name, master, group, internal, switching, leakage = line.split("\t")
        dynamic, leakage = float(internal) + float(switching), float(leakage)
        copy, _, local = name.rpartition("/")
        level = partition if copy else top
        number = index[level.module].get(local)
        if number is None or (copy and copy not in partitions) or group not in GROUPS:
            raise Failure(f"{out / 'instances.tsv'}: {name} ({master}, {group}) is in no netlist or group")
        seen += 1
        sums[group] += dynamic + leakage
        if group == "macro":
            row = memories[master]
            row["count"] += 1
            memory_masters[name] = master
        else:
            row = units[level.module, level.units[number]]
            row[group] += dynamic
            if level.kind[number] == "register" and not level.chains[number]:
                row["free"] += dynamic + leakage
            if copy:
                copies[copy][group] += dynamic
                copies[copy]["leakage"] += leakage
        row["dynamic"] += dynamic
        row["leakage"] += leakage

    # the sums must match the groups of report_power
    expected = len(top.instances) - len(partitions) + len(partitions) * len(partition.instances)
    if seen != expected:
        raise Failure(f"{out / 'instances.tsv'}: {seen} leaf instances, the netlists have {expected}")
    checks = [(group, sums[group], groups[title][3]) for group, title in GROUPS.items()]
    checks.append(("total", sum(sums.values()), groups["Total"][3]))
    for group, found, reported in checks:
        if abs(found - reported) > GROUP_TOLERANCE * abs(reported) + 1e-12:
            raise Failure(f"{out.parent.name}/{out.name}: {group} instances sum to {1e3 * found:.4f} mW, "
                          f"report_power gives {1e3 * reported:.4f} mW")

    # table
    counts = {module: level.counts() for module, level in levels.items()}
    lines = ["mW over every copy; regs, free (registers clocked in every cycle) and gates count one copy",
             f"{'unit':<22}{'clock':>8}{'seq':>8}{'comb':>8}{'leak':>8}{'total':>9}"
             f"{'regs':>7}{'free':>6}{'gates':>6}{'free mW':>9}"]
    rows = []

    def add(level, label, row, count=None):
        values = [row["clock"], row["sequential"], row["combinational"], row["leakage"]]
        values.append(sum(values))
        text = f"  {label:<20}" + "".join(f"{milliwatts(value):>8.3f}" for value in values[:4])
        text += f"{milliwatts(values[4]):>9.3f}"
        if count is not None:
            text += f"{count[0]:>7}{count[1]:>6}{count[2]:>6}{1e3 * row['free']:>9.3f}"
            count = list(count) + [f"{1e3 * row['free']:.6f}"]
        lines.append(text)
        figures = [f"{1e3 * value:.6f}" for value in values]
        rows.append([level, label] + figures[:3] + [""] + figures[3:] + (count or ["", "", "", ""]))

    cells = defaultdict(float)
    for module, title in ((args.partition, f"{args.partition} x{len(partitions)}"), (args.top, args.top)):
        lines.append(title)
        level_total = defaultdict(float)
        for (owner, unit), row in sorted(units.items(), key=lambda item: unit_order(item[0][1])):
            if owner == module:
                add(module, unit, row, counts[module].get(unit, (0, 0, 0)))
                for key, value in row.items():
                    level_total[key] += value
                    cells[key] += value
        add(module, "total", level_total)
        if module == args.partition:
            for copy in partitions:
                add(module, copy, copies[copy])
    lines.append("standard cells")
    add("", "total", cells)

    lines.append(f"{'memory':<34}{'count':>6}{'dynamic':>9}{'leak':>8}{'total':>9}")
    for master, row in sorted(memories.items()):
        total = row["dynamic"] + row["leakage"]
        lines.append(f"  {master:<32}{int(row['count']):>6}{1e3 * row['dynamic']:>9.3f}{1e3 * row['leakage']:>8.3f}"
                     f"{1e3 * total:>9.3f}")
        rows.append(["memory", f"{master} x{int(row['count'])}", "", "", "", f"{1e3 * row['dynamic']:.6f}",
                     f"{1e3 * row['leakage']:.6f}", f"{1e3 * total:.6f}", "", "", "", ""])

    # memory pins, toggles a cycle and duty, averaged over the instances of a type and the bits of a bus
    pins = defaultdict(lambda: [0, 0.0, 0.0])
    for line in Path(need(out / "memory_pins.tsv")).read_text().splitlines():
        name, _, activity = line.partition("\t")
        instance, _, pin = name.rpartition("/")
        master = memory_masters.get(instance)
        if master is None or len(activity.split()) < 2:
            raise Failure(f"{out / 'memory_pins.tsv'}: no memory or no activity in {line!r}")
        density, duty = activity.split()[:2]
        row = pins[master, re.sub(r"\[\d+\]$", "", pin)]
        row[0] += 1
        row[1] += float(density) * float(args.period_ns) * 1e-9
        row[2] += float(duty)
    report = ["", "memory pins: toggles a cycle / duty"]
    for master in sorted(memories):
        shown = [f"{pin} {row[1] / row[0]:.3f}/{row[2] / row[0]:.2f}" for (owner, pin), row in sorted(pins.items())
                 if owner == master and not pin.startswith("A_BIST")]
        report.append(f"  {master}: " + ", ".join(shown))

    (out / "breakdown.txt").write_text("\n".join(lines + report) + "\n")
    with open(out / "breakdown.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "unit", "clock_mW", "sequential_mW", "combinational_mW", "memory_mW", "leakage_mW",
                         "total_mW", "registers", "free_registers", "gates", "free_registers_mW"])
        writer.writerows(rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--top", default="mpa_top")
    parser.add_argument("--partition", default="mpa_part")
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar=("NAME", "PATH"),
                        help="the first corner given is judged, the others are reported beside it")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--own-models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--period-ns", default="7.272")
    parser.add_argument("--max-idle-mw", type=float, default=MAX_IDLE_MW)
    parser.add_argument("--max-workload-mw", type=float, default=MAX_WORKLOAD_MW)
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        corners = [Corner(words) for words in args.corner]
        if len({corner.name for corner in corners}) != len(corners):
            raise Failure("a corner is given twice")
        levels, partitions = read_levels(args, corners[0].libs)
        write_units(out / "units.tsv", levels)
        binary = build(args, out, cell_models(args, out))
        saifs = {}
        for test in TESTS:
            saifs[test], window = simulate(args, out, binary, test)
            print(f"{test}: window {window} ns")

        for corner in corners:
            print(f"{corner.name} ({corner.point}):")
            for test in TESTS:
                session = out / corner.name / test
                groups, annotated, pins = power(args, session, corner, saifs[test])
                if annotated < MIN_ANNOTATED * pins:
                    raise Failure(f"+test={test} at {corner.name}: activity for {annotated} of {pins} pins only")
                cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
                results[corner.name, test] = cells
                print(f"  {test}: activity on {annotated} of {pins} pins, standard cells {1e3 * cells:.3f} mW "
                      f"(clock {1e3 * groups['Clock'][3]:.3f}, sequential {1e3 * groups['Sequential'][3]:.3f}, "
                      f"combinational {1e3 * groups['Combinational'][3]:.3f}, leakage "
                      f"{1e3 * (groups['Total'][2] - groups['Macro'][2]):.3f}), "
                      f"memories {1e3 * groups['Macro'][3]:.3f} mW left out")
                for line in breakdown(session, args, levels, partitions, groups):
                    print(f"    {line}")
            if results[corner.name, "workload"] <= 0:
                raise Failure(f"no power under the workload at {corner.name}")
    except Failure as error:
        print(f"MISS: {error}")
        print("idle power: FAIL")
        return 1

    ratios = {corner.name: results[corner.name, "idle"] / results[corner.name, "workload"] for corner in corners}
    judged = corners[0].name
    for corner in corners:
        note = f"(limit {100 * MAX_RATIO:g}%)" if corner.name == judged else "(not judged)"
        print(f"idle over workload, standard cells, {corner.name}: {100 * ratios[corner.name]:.2f}% {note}")
    misses = []
    if ratios[judged] > MAX_RATIO:
        misses.append(f"idle standard-cell power at {judged} is {100 * ratios[judged]:.2f}% of full load "
                      f"(limit {100 * MAX_RATIO:g}%)")
    for test, limit in (("idle", args.max_idle_mw), ("workload", args.max_workload_mw)):
        figure = 1e3 * results[judged, test]
        print(f"{test} standard cells, {judged}: {figure:.3f} mW (limit {limit:g} mW)")
        if figure > limit:
            misses.append(f"{test} standard-cell power at {judged} is {figure:.3f} mW (limit {limit:g} mW)")
    for miss in misses:
        print(f"MISS: {miss}")
    if misses:
        print("idle power: FAIL")
        return 1
    print("idle power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
