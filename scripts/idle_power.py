#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MAX_RATIO = 0.15
MIN_ANNOTATED = 0.95
TESTS = ("workload", "idle")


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
    env = dict(os.environ, SIGNOFF_MODE="func", POWER_LIBS=" ".join(corner.libs),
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
        binary = build(args, out, cell_models(args, out))
        saifs = {}
        for test in TESTS:
            saifs[test], window = simulate(args, out, binary, test)
            print(f"{test}: window {window} ns")

        for corner in corners:
            print(f"{corner.name} ({corner.point}):")
            for test in TESTS:
                groups, annotated, pins = power(args, out / corner.name / test, corner, saifs[test])
                if annotated < MIN_ANNOTATED * pins:
                    raise Failure(f"+test={test} at {corner.name}: activity for {annotated} of {pins} pins only")
                cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
                results[corner.name, test] = cells
                print(f"  {test}: activity on {annotated} of {pins} pins, standard cells {1e3 * cells:.3f} mW "
                      f"(clock {1e3 * groups['Clock'][3]:.3f}, sequential {1e3 * groups['Sequential'][3]:.3f}, "
                      f"combinational {1e3 * groups['Combinational'][3]:.3f}, leakage "
                      f"{1e3 * (groups['Total'][2] - groups['Macro'][2]):.3f}), "
                      f"memories {1e3 * groups['Macro'][3]:.3f} mW left out")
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
    if ratios[judged] > MAX_RATIO:
        print(f"MISS: idle standard-cell power at {judged} is {100 * ratios[judged]:.2f}% of full load")
        print("idle power: FAIL")
        return 1
    print("idle power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
