#!/usr/bin/env python3
"""Run release 1.0's testbench and cases on a partition netlist of ECO 1.

eco1_release_bench.py --sim "SIM" --design DESIGN.json --out DIR FILE..

ECO 1 drives -2047 where release 1.0 drove -2048. A run whose expected drives
hold 0x800 must therefore fail with every such field seen as 0x801 and nothing
else changed, and every other run must pass.
"""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

RELEASED = 0x800
CLAMPED = 0x801
OP_DRIVE_DONE = 0x07
TIME_LIMIT = 900


def hex_words(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def expected_drives(folder):
    """The expected drive words of a run, as many as its commands announce."""
    done = [word for word in hex_words(folder / "commands.hex") if word >> 120 == OP_DRIVE_DONE]
    if len(done) != 1:
        raise ValueError(f"{folder / 'commands.hex'} has {len(done)} drive counts")
    count = (done[0] >> 72) & 0xFFFFFFFF
    drives = hex_words(folder / "drive.hex")[:count]
    if len(drives) != count:
        raise ValueError(f"{folder / 'drive.hex'} holds {len(drives)} of {count} drive samples")
    return drives, count


def simulate(command, log):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = f"time-out after {TIME_LIMIT} s"
    return code, log.read_text()


def judge(name, folder, code, text):
    row = {"run": name, "expected": "-", "bench": "none", "mismatches": "-", "clamped": "-", "others": "-"}
    problems = []
    if code != 0:
        problems.append(f"simulator exit {code}")

    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", text, re.M)
    if verdicts:
        row["bench"] = verdicts[-1][0]
    bench_errors = re.fullmatch(r" (\d+) errors", verdicts[-1][1]) if verdicts else None
    if row["bench"] == "none":
        problems.append("the testbench gave no verdict")

    try:
        drives, count = expected_drives(folder)
    except (OSError, ValueError) as error:
        return row, problems + [str(error)]
    seen = [[], [], [], []]
    for partition, word in re.findall(r"^DRIVE (\d) (\S+)$", text, re.M):
        seen[int(partition)].append(word)

    released = mismatches = clamped = others = differing = 0
    for partition in range(4):
        if len(seen[partition]) != count:
            problems.append(f"partition {partition} drove {len(seen[partition])} samples of {count}")
        for index, expected_word in enumerate(drives):
            expected = (expected_word >> (48 * partition)) & ((1 << 48) - 1)
            fields = [(expected >> (12 * field)) & 0xFFF for field in range(4)]
            released += fields.count(RELEASED)
            if index >= len(seen[partition]):
                continue
            word = seen[partition][index]
            if not re.fullmatch(r"[0-9a-fA-F]{12}", word):
                mismatches += 4
                others += 4
                differing += 1
                continue
            actual = int(word, 16)
            differ = False
            for field, value in enumerate(fields):
                got = (actual >> (12 * field)) & 0xFFF
                if got != value:
                    differ = True
                    mismatches += 1
                    if value == RELEASED and got == CLAMPED:
                        clamped += 1
                    else:
                        others += 1
            differing += int(differ)
    row.update(expected=released, mismatches=mismatches, clamped=clamped, others=others)

    if others:
        problems.append(f"{others} fields differ other than 0x800 seen as 0x801")
    if clamped != released:
        problems.append(f"{released - clamped} expected 0x800 fields were not seen as 0x801")
    if released and row["bench"] != "FAIL":
        problems.append("the run passed although its expected drives hold 0x800")
    if not released and row["bench"] != "PASS":
        problems.append("the run failed although its expected drives hold no 0x800")
    if row["bench"] == "FAIL" and (not bench_errors or int(bench_errors.group(1)) != differing):
        problems.append(f"the testbench's errors are not the {differing} drive samples that differ")
    return row, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, from the make include")
    parser.add_argument("--design", required=True, type=Path, help="design file whose runs are made")
    parser.add_argument("--cases", default="tests/cases", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    missing = [str(path) for path in [args.design] + args.files if not path.is_file()]
    if missing:
        sys.exit("eco1-bench-r10: missing " + " ".join(missing))
    design = json.loads(args.design.read_text())
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]

    args.out.mkdir(parents=True, exist_ok=True)
    defines = args.out / "defines.v"
    defines.write_text("`define FUNCTIONAL\n")

    rows = []
    failed = []
    for plusargs in runs:
        test = re.search(r"\+test=(\S+)", plusargs).group(1)
        name = plusargs.lstrip("+").replace(" +", ",")
        command = shlex.split(args.sim) + [str(defines)] + [str(path) for path in args.files]
        command += shlex.split(plusargs) + [f"+period_ns={period}"]
        code, text = simulate(command, args.out / f"{name}.log")
        row, problems = judge(name, args.cases / test, code, text)
        rows.append(row)
        for problem in problems:
            failed.append(f"{name}: {problem}")

    columns = [("run", "run"), ("expected", "expected 0x800"), ("bench", "bench"), ("mismatches", "mismatches"),
               ("clamped", "0x800->0x801"), ("others", "others")]
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for key, title in columns]
    print("  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)))
    for row in rows:
        print("  ".join(str(row[key]).ljust(width) for (key, _), width in zip(columns, widths)))
    for line in failed:
        print(f"eco1-bench-r10: {line}")
    print(f"eco1-bench-r10: {'FAIL' if failed else 'PASS'}, {len(rows)} runs, logs in {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
