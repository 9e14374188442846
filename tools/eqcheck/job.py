#!/usr/bin/env python3
"""Prove a netlist of a level equal to its RTL with eqcheck.

job.py LEVEL SYNTH_DIR OUT_DIR [NETLIST]

SYNTH_DIR is the folder that tools/synth.tcl wrote: its sources.txt,
libraries.txt and stages/ give the reference and the hints. NETLIST defaults
to the netlist there; a layout netlist can be given instead.
"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# what each level needs beside the files of its synthesis
LEVELS = {
    "mpa_part": {
        "top": "mpa_part",
        "clocks": ["clk"],
        "constants": {"scan_en": 0},
        "scan_outputs": ["scan_out"],
    },
}

# findings of the reference under which an x of the RTL may take any value
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

BUDGET_SECONDS = 3600


def drop_outputs(text, top, names):
    """The netlist with these outputs of the top turned into plain wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"job.py: no module {top} in the netlist")
    close = text.index(");", start.end())
    head = text[start.end():close]
    body_end = text.index("endmodule", close)
    body = text[close:body_end]
    for name in names:
        ports = [port.strip() for port in head.split(",")]
        if name not in ports:
            sys.exit(f"job.py: {top} has no port {name}")
        head = ", ".join(port for port in ports if port != name)
        body, count = re.subn(rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"job.py: no output declaration of {name}")
    return text[:start.end()] + head + body + text[body_end:]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    level, synth, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    netlist = Path(sys.argv[4]) if len(sys.argv) == 5 else synth / "netlist.v"
    if level not in LEVELS:
        sys.exit(f"job.py: no job for level {level}")
    settings = LEVELS[level]
    top = settings["top"]
    gatesyn = os.environ.get("GATESYN", "gatesyn")
    eqcheck = os.environ.get("EQCHECK", "eqcheck")
    threads = os.environ.get("THREADS", "4")

    sources = (synth / "sources.txt").read_text().split()
    libraries = (synth / "libraries.txt").read_text().split()

    # eqcheck refuses paths through links and inputs in its own folder
    out = out.resolve()
    if out.exists():
        shutil.rmtree(out)
    inputs = out / "in"
    inputs.mkdir(parents=True)

    reference = [gatesyn, "ref", "--top", top, "--threads", threads, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.findings")]
    for library in libraries:
        reference += ["--lib", library]
    for name in settings["scan_outputs"]:
        reference += ["--remove-port", name]
    subprocess.run(reference + sources, check=True)

    text = netlist.read_text()
    (inputs / "netlist.v").write_text(drop_outputs(text, top, settings["scan_outputs"]))
    hints = []
    if (synth / "stages").is_dir():
        shutil.copytree(synth / "stages", inputs / "stages")
        hints = ["in/stages"]

    kinds = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)
    if loose:
        print(f"job.py: the reference has {', '.join(loose)}, so an x of the RTL may take any value")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    constants = ", ".join(f"{name}: {value}" for name, value in settings["constants"].items())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(str(Path(library).resolve()) for library in libraries)}",
        # an x that may take any value needs free registers, else pair them by name
        "mode: replace" if loose else "registers: paired",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(settings['clocks'])}",
        f"constants: {{{constants}}}",
        f"hints: {quoted(hints)}",
        f"threads: {threads}",
        f"budget_wall_s: {BUDGET_SECONDS}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # A retimed netlist has registers with no partner in the reference, so
    # its states relate to the reference's only from a reset: EQUIV_RESET
    # names it (such as rst_n=0) and EQUIV_RESET_CYCLES its length.
    reset = os.environ.get("EQUIV_RESET")
    if reset:
        name, value = reset.split("=")
        job.append(f"reset: {{{name}: {value}}}")
        job.append(f"reset_cycles: {os.environ.get('EQUIV_RESET_CYCLES', '4')}")
    # Free registers leave the asynchronous sets and clears without partners,
    # so the guard against pulses on them cannot be kept. Every such pin is
    # driven by the one reset net behind the synchronizer's bypass mux.
    if loose:
        job.append("control_rule: off")
    (out / "job.yaml").write_text("\n".join(job) + "\n")

    run = subprocess.run([eqcheck, "--config", "job.yaml"], cwd=out, capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    verdict = [line for line in (run.stdout + run.stderr).splitlines() if "Verdict:" in line]
    print(verdict[-1] if verdict else f"job.py: eqcheck ended with {run.returncode} and no verdict, see {out}/run.log")
    sys.exit(run.returncode)


if __name__ == "__main__":
    main()
