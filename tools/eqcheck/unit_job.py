#!/usr/bin/env python3
"""Prove one unit equal to another with eqcheck.

unit_job.py OUT --golden-top T --golden FILE.. --candidate-top T --candidate FILE..
            [--mode MODE] [--reset NAME=VALUE --reset-cycles N] [--constant NAME=VALUE]..
            [--budget SECONDS]

The golden is written as a reference by gatesyn ref, and the candidate is
synthesized by unit_synth.tcl, whose stages guide the search. The exit code is
eqcheck's: 0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def pair(text):
    name, value = text.split("=")
    return name, int(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("--golden-top", required=True)
    parser.add_argument("--golden", nargs="+", required=True)
    parser.add_argument("--candidate-top", required=True)
    parser.add_argument("--candidate", nargs="+", required=True)
    parser.add_argument("--mode", default="replace")
    parser.add_argument("--reset", type=pair)
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--constant", type=pair, action="append", default=[])
    parser.add_argument("--budget", type=int, default=1200)
    args = parser.parse_args()

    gatesyn = os.environ.get("GATESYN", "gatesyn")
    eqcheck = os.environ.get("EQCHECK", "eqcheck")
    threads = os.environ.get("THREADS", "4")
    liberty = str(Path(os.environ["PDK_ROOT"]) / LIBERTY)

    # eqcheck refuses paths through links and inputs in its own folder
    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    reference = [gatesyn, "ref", "--top", args.golden_top, "--lib", liberty, "--threads", threads,
                 "-o", str(inputs / "golden.v"), "--findings", str(inputs / "golden.findings")]
    subprocess.run(reference + args.golden, check=True, stdout=subprocess.DEVNULL)

    synthesis = [gatesyn, str(HERE / "unit_synth.tcl"), args.candidate_top, str(inputs / "candidate"), liberty]
    with open(out / "synth.log", "w") as log:
        subprocess.run(synthesis + args.candidate, check=True, stdout=log, stderr=subprocess.STDOUT,
                       env=dict(os.environ, THREADS=threads))

    # the candidate's netlist lies one folder below, beside its stages
    job = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate/netlist.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{args.golden_top}'",
        f"verilog_design2_top: '{args.candidate_top}'",
        f"liberty_files: ['{liberty}']",
        f"mode: {args.mode}",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/candidate/stages']",
        f"threads: {threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.constant:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in args.constant) + "}")
    if args.reset:
        job.append(f"reset: {{{args.reset[0]}: {args.reset[1]}}}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    start = time.monotonic()
    run = subprocess.run([eqcheck, "--config", "job.yaml"], cwd=out, capture_output=True, text=True)
    seconds = time.monotonic() - start
    (out / "run.log").write_text(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    verdict = [line.split("[eqcheck] ", 1)[-1] for line in lines if "Verdict:" in line]
    diagnosis = [line.split("[eqcheck] ", 1)[-1] for line in lines if "diagnosis:" in line]
    summary = {
        "golden": args.golden_top,
        "candidate": args.candidate_top,
        "mode": args.mode,
        "exit": run.returncode,
        "seconds": round(seconds, 1),
        "verdict": verdict[-1] if verdict else None,
        "diagnosis": diagnosis,
    }
    (out / "result.json").write_text(json.dumps(summary, indent=2) + "\n")
    for line in diagnosis:
        print(line)
    print(verdict[-1] if verdict else f"unit_job.py: eqcheck ended with {run.returncode} and no verdict, see {out}/run.log")
    print(f"unit_job.py: {args.golden_top} against {args.candidate_top}, exit {run.returncode}, {seconds:.1f} s")
    sys.exit(run.returncode)


if __name__ == "__main__":
    main()
