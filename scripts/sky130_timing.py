#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_suffix(".tcl")
NOTICE = re.compile(r"^\s*(warning|error)\b", re.I)
SESSION_SECONDS = 1800

# Both clocks of the reference clock registers with asynchronous resets, so
# each must show recovery and removal beside setup and hold.
KINDS = {"max": ("setup", "recovery"), "min": ("hold", "removal")}


class Failure(Exception):
    pass


def session(args):
    for path in [*args.libs, args.netlist, args.sdc]:
        if not Path(path).is_file():
            raise Failure(f"{path} does not exist")
    results = args.out / "paths.txt"
    log = args.out / "session.log"
    results.unlink(missing_ok=True)
    environment = dict(os.environ, SKY130_TIMING_LIBS=" ".join(args.libs), SKY130_TIMING_NETLIST=args.netlist,
                       SKY130_TIMING_SDC=args.sdc, SKY130_TIMING_TOP=args.top, SKY130_TIMING_RESULTS=str(results))
    with open(log, "w") as stream:
        try:
            code = subprocess.run(f"{args.sta} {SCRIPT}", shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                  env=environment, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"the timing session ran over {SESSION_SECONDS} s, see {log}")
    notices = [line for line in log.read_text().splitlines() if NOTICE.search(line)]
    if code or notices:
        raise Failure(f"the timing session ended with exit {code}, see {log}"
                      + "".join(f"\n  {line}" for line in notices[:8]))
    lines = results.read_text().splitlines() if results.is_file() else []
    if not lines or lines[-1] != "end":
        raise Failure(f"{results} is missing or cut short")

    clocks, paths = {}, []
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "clock" and len(words) == 3:
            clocks[words[1]] = float(words[2])
        elif words[0] == "path" and len(words) == 7:
            paths.append({"side": words[1], "clock": words[2], "kind": words[3], "slack": float(words[4]),
                          "from": words[5], "to": words[6]})
        elif words[0] == "wired" and len(words) == 2:
            raise Failure(f"net {words[1]} carries wire capacitance, and the estimate is to have none")
        else:
            raise Failure(f"{results}: cannot read '{line}'")
    return clocks, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    lines, misses = [], []
    try:
        clocks, paths = session(args)
    except (Failure, OSError, ValueError) as error:
        clocks, paths = {}, []
        misses.append(str(error))

    lines.append(f"{'clock':6} {'check':10} {'slack':>8}  path (ns)")
    for path in sorted(paths, key=lambda path: (path["clock"], path["side"], path["slack"])):
        lines.append(f"{path['clock']:6} {path['kind']:10} {path['slack']:8.3f}  {path['from']} to {path['to']}")

    worst = {}
    if clocks:
        for clock in clocks:
            for side, kinds in KINDS.items():
                found = [path for path in paths if path["clock"] == clock and path["side"] == side]
                for kind in kinds:
                    if not any(path["kind"] == kind for path in found):
                        misses.append(f"no {kind} path ends at {clock}")
                if found:
                    slack = min(path["slack"] for path in found)
                    worst[side] = min(worst.get(side, slack), slack)
    elif not misses:
        misses.append("the constraints create no clock")

    if "max" in worst and "min" in worst:
        rates = ", ".join(f"{clock} {1000 / period:.1f} MHz" for clock, period in clocks.items())
        lines.append(f"setup estimate {worst['max']:.3f} ns, hold estimate {worst['min']:.3f} ns "
                     f"({rates}; ideal clocks, no wires; {', '.join(Path(lib).name for lib in args.libs)})")
        for side, check in (("max", "setup"), ("min", "hold")):
            if worst[side] < 0:
                misses.append(f"the {check} estimate is {worst[side]:.3f} ns")
    lines += [f"MISS: {miss}" for miss in misses]
    lines.append(f"sky130 timing: {'FAIL' if misses else 'PASS'} on {args.netlist}")
    print("\n".join(lines))
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
