#!/usr/bin/env python3
"""Power-up check: the testbench's power_up run, played from random start
states of every register and memory of the design, one start state per seed.

The power-up reset alone must decide every output, so a register that the
reset leaves at its start value shows at the ports in the starts where that
value differs from the reset value and the reset does not flush it. A run
passes when the simulator exits 0, a line reads BENCH PASS and none reads
BENCH FAIL; the check passes when every seed's run passes."""

import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys

from design_sources import design_sources

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST = "power_up"


def seeds_of(text):
    """'1-64' or '3 7 9'."""
    seeds = []
    for part in text.replace(",", " ").split():
        if "-" in part:
            low, high = part.split("-", 1)
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    if not seeds:
        raise SystemExit("power-up: no seeds in %r" % text)
    return seeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, from the make include")
    parser.add_argument("--start", required=True,
                        help="simulator options of a random start state, {seed} standing for the seed")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--defines", default="", help="design defines, space-separated")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for a modified copy")
    parser.add_argument("--models", default="", help="kit models, space-separated")
    parser.add_argument("--seeds", default="1-64")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/power-up")
    args = parser.parse_args()

    if "{seed}" not in args.start:
        raise SystemExit("power-up: --start has no {seed}")
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    rtl = os.path.abspath(os.path.join(ROOT, args.rtl))
    sources = design_sources(design, rtl)
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    models = args.models.split()
    missing = [path for path in models + sources + bench if not os.path.isfile(path)]
    if missing:
        raise SystemExit("power-up: missing files: " + " ".join(missing))
    if not os.path.isfile(os.path.join(ROOT, "tests", "cases", TEST, "commands.hex")):
        raise SystemExit("power-up: tests/cases/%s is missing; run python3 tests/gen_cases.py %s" % (TEST, TEST))

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    defines = os.path.join(out, "defines.v")
    with open(defines, "w") as handle:
        handle.write("`define FUNCTIONAL\n")
        for name in args.defines.split():
            handle.write("`define %s\n" % name)

    def run(seed):
        command = (shlex.split(args.sim) + shlex.split(args.start.replace("{seed}", str(seed)))
                   + [defines] + models + sources + bench
                   + ["+test=%s" % TEST, "+period_ns=%s" % period])
        log = os.path.join(out, "seed_%d.log" % seed)
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdin=subprocess.DEVNULL,
                                    stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            lines = handle.read().splitlines()
        failures = [line for line in lines if "BENCH FAIL" in line]
        passed = result.returncode == 0 and "BENCH PASS" in lines and not failures
        return seed, passed, result.returncode, failures, os.path.relpath(log, ROOT)

    seeds = seeds_of(args.seeds)
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for seed, passed, code, failures, log in pool.map(run, seeds):
            if passed:
                print("power-up: seed %d passed" % seed)
            else:
                failed.append(seed)
                for line in failures[:4]:
                    print("  " + line)
                print("power-up: seed %d FAILED (exit %d), log in %s" % (seed, code, log))
    print("power-up: %d of %d start states passed (%s, RTL in %s)"
          % (len(seeds) - len(failed), len(seeds), args.design, os.path.relpath(rtl, ROOT)))
    if failed:
        print("power-up: FAIL at seeds " + " ".join(str(seed) for seed in failed))
        return 1
    print("power-up: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
